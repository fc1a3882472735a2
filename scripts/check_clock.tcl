source flow/platform.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  # Clock wires are estimated at M5's resistance, as the tree was built, since it is routed on M4 to M7
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set failures 0

proc verdict {name problems} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [join $problems {; }]"
  } else {
    puts "pass $name"
  }
}

# CLK_CORE SINKS
# Register clock pins from the timer, every SRAM clock pin from the database
set problems {}
set sinks {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    incr sram_pins
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      lappend problems "$name is not clocked by clk_core"
    }
    dict set sinks $name $pin
  }
}
if {!$sram_pins} { lappend problems "no SRAM clock pin found" }

# LATENCY AT EVERY SINK
# The latest rising arrival over both corners is the slow corner's and carries the SDC's 5% late derate.
# Skew and insertion are both taken from it.
set rows {}
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival > 1e6} {
    lappend problems "$name has no clock arrival"
  } else {
    lappend rows [list $name $arrival]
  }
}
set rows [lsort -real -index 1 $rows]
if {[llength $rows] < 2} { lappend problems "[llength $rows] clocked sinks" }
verdict clk_core-sinks $problems
if {[llength $rows] < 2} { exit 1 }

set earliest [lindex $rows 0 1]
set latest [lindex $rows end 1]
set skew [expr {$latest - $earliest}]
puts [format "clk_core at the slow corner: %d sinks (%d SRAM clock pins), latency %.1f to %.1f ps, skew %.1f ps" \
  [llength $rows] $sram_pins $earliest $latest $skew]
puts "  latest sinks:"
foreach row [lreverse [lrange $rows end-4 end]] { puts [format "    %7.1f ps  %s" {*}[lreverse $row]] }
puts "  earliest sinks:"
foreach row [lrange $rows 0 4] { puts [format "    %7.1f ps  %s" {*}[lreverse $row]] }

# TARGETS
set problems {}
if {$skew > 80.0} { lappend problems [format "skew %.1f ps over 80 ps" $skew] }
verdict clk_core-skew $problems
set problems {}
if {$latest > 350.0} { lappend problems [format "insertion %.1f ps over 350 ps" $latest] }
verdict clk_core-insertion $problems

exit [expr {$failures ? 1 : 0}]
