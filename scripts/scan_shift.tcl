read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_DIR)

# Scan inputs reached from a net through repair buffers and inverters, each with the inversions on the way
proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# Inversions from a net to the port, or -1 if the port is not reached
proc port_parity {net port inverted} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return $inverted }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set parity [port_parity [$output getNet] $port [expr {$inverted ^ ($kind eq "INV")}]]
    if {$parity >= 0} { return $parity }
  }
  return -1
}

# CHAIN TRACE
set failures 0
set lengths {}
set polarities {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set inverted 0
  set length 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open after $length registers"
      break
    }
    set parity [port_parity $net "scan_out\[$chain\]" $inverted]
    if {$parity >= 0} {
      set inverted $parity
      break
    }
    set next [scan_loads $net $inverted]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs on net [$net getName] after $length registers"
      break
    }
    lassign [lindex $next 0] flop inverted
    if {[incr length] > 100000} {
      set problem "loop"
      break
    }
    set inverted [expr {!$inverted}]
    set net [[$flop findITerm QN] getNet]
  }
  if {$problem ne ""} {
    puts "FAIL scan trace chain $chain: $problem"
    incr failures
    continue
  }
  lappend lengths $length
  lappend polarities $inverted
  puts [format "scan trace chain %2d: %5d registers, scan_out %s" $chain $length \
    [expr {$inverted ? "inverted" : "true"}]]
}
if {$failures} { exit 1 }

set table [open $out_dir/chains.svh w]
puts $table "localparam int LENGTH \[16\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERTED \[16\] = '{[join $polarities {, }]};"
puts $table "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $table

# NETLIST FOR SIMULATION
# Taps and fill carry no logic and are left out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/alshain_xhci.v
