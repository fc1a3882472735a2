read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
set checks 0

proc verdict {name problems} {
  incr ::checks
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] { puts "     $problem" }
  } else {
    puts "pass $name"
  }
}

proc um {value} { return [ord::dbu_to_microns $value] }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# OUTLINE AND UTILIZATION
# Cells with taps and macros over the core, as the specification counts it
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "outline: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" $core_width $core_height $aspect $utilization]
set problems {}
if {abs($aspect - 1.2) > 0.01} { lappend problems "aspect $aspect, not 1.2" }
if {$utilization > 56.0} { lappend problems "utilization $utilization% over 56%" }
if {[llength $macros] != 10} { lappend problems "[llength $macros] macros, not 10" }
verdict outline $problems

# KEEP-OUTS
# No standard cell within 2.16 um of a macro
set halo [ord::microns_to_dbu 2.16]
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend problems "[$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}
verdict keep-outs $problems

# MACRO ORIENTATION
# Pins on the west edge in R0, east in MY; the pin edge faces at least 8 um of free core, never a macro
set reach [ord::microns_to_dbu 8.0]
set problems {}
foreach macro $macros {
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {$orient ni {R0 MY}} {
    lappend problems "[$macro getName] in $orient"
    continue
  }
  if {$orient eq "R0"} {
    set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < [$core xMin] || $fx1 > [$core xMax]} {
    lappend problems "[$macro getName] faces the core edge"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$them xMin] < $fx1 && [$them xMax] > $fx0 && [$them yMin] < $fy1 && [$them yMax] > $fy0} {
      lappend problems "[$macro getName] faces [$other getName]"
    }
  }
}
verdict macro-orientation $problems

# PIN SIDES
set problems {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box xMax] == [$die xMax] ? "east" :
                  [$box xMin] == [$die xMin] ? "west" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  set upper [expr {[$box yMin] >= $middle}]
  switch -glob $name {
    axi_* { set wanted north }
    desc_* { set wanted east; if {!$upper} { set side "east lower half" } }
    cpl_* { set wanted east; if {$upper} { set side "east upper half" } }
    default { set wanted west }
  }
  if {$side ne $wanted} { lappend problems "$name on the $side side, wanted $wanted" }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {M4 M5}} {
        lappend problems "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
verdict pin-sides $problems

# SCAN CHAINS
# 14 chains on clk_core and 2 on clk_fabric, each from scan_in to scan_out through SI and QN, balanced within
# its domain, covering every scan flop once, never ending on a synchronizer's first stage
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach input {CLK A} {
      set pin [[$driver getInst] findITerm $input]
      if {$pin ne "NULL"} { set next $pin; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# Whether a net drives the port, directly or through repair buffers
proc reaches_port {net port} {
  if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
    }
  }
  return 0
}

# Scan inputs that a net reaches, through repair buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [scan_loads [$output getNet]]]
        }
      }
    }
  }
  return $found
}

set problems {}
set visited {}
set lengths {clk_core {} clk_fabric {}}
for {set chain 0} {$chain < 16} {incr chain} {
  set wanted [expr {$chain < 14 ? "clk_core" : "clk_fabric"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    if {[reaches_port $net "scan_out\[$chain\]"]} break
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend problems "chain $chain: [llength $next] scan inputs on net [$net getName]"
      set net NULL
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $visited [$flop getName]]} {
      lappend problems "chain $chain: [$flop getName] seen twice"
      set net NULL
      break
    }
    dict set visited [$flop getName] $chain
    set domain [clock_root [$flop findITerm CLK]]
    if {$domain ne $wanted} { lappend problems "chain $chain: [$flop getName] on '$domain', wanted $wanted" }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  if {$last eq "" } {
    lappend problems "chain $chain is empty"
  } elseif {[string match *first_stage* [$last getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }
  dict lappend lengths $wanted $length
}
dict for {domain counts} $lengths {
  if {[llength $counts] && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend problems "$domain chains unbalanced: $counts"
  }
  puts "chains on $domain: $counts"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![dict exists $visited [$inst getName]]} {
    lappend problems "[$inst getName] ($master) in no chain"
  }
}
verdict scan-chains $problems

# ROUTING LAYERS
# Signals on M7 at most in the flow's settings and in the database, M8 and M9 for supply straps only
set problems {}
foreach script [glob flow/*.tcl] {
  set stream [open $script]
  set text [read $stream]
  close $stream
  foreach {line top} [regexp -all -inline -line -- {set_routing_layers[^\n]*-signal\s+\S+-(M\d+)} $text] {
    if {[string range $top 1 end] > 7} { lappend problems "$script routes signals up to $top" }
  }
  foreach {line layer} [regexp -all -inline -line -- {-max_routing_layer\s+(M\d+)} $text] {
    if {[string range $layer 1 end] > 7} { lappend problems "$script routes up to $layer" }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
    if {[[$decoder getLayer] getRoutingLevel] > 7} {
      lappend problems "[$net getName] routed on [[$decoder getLayer] getName]"
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        lappend problems "[$net getName] has special wiring on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing-layers $problems

# LOCAL DENSITY
# Standard-cell density in 10 um bins around the padded registers stays below the average over the free core
set bin [ord::microns_to_dbu 10.0]
set density {}
set cell_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  set cell_total [expr {$cell_total + $cell_area}]
  set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
  dict set density $key [expr {([dict exists $density $key] ? [dict get $density $key] : 0) + $cell_area}]
}
set blocked {}
set free [expr {double([$core dx]) * [$core dy]}]
foreach macro $macros {
  set box [$macro getBBox]
  set free [expr {$free - double([$box xMax] - [$box xMin] + 2 * $halo) * ([$box yMax] - [$box yMin] + 2 * $halo)}]
  for {set x [expr {([$box xMin] - $halo) / $bin}]} {$x <= ([$box xMax] + $halo) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $halo) / $bin}]} {$y <= ([$box yMax] + $halo) / $bin} {incr y} {
      dict set blocked [list $x $y] 1
    }
  }
}
set problems {}
set marked {}
foreach pattern $::env(SPARSE_REGISTERS) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
      if {![dict exists $blocked $key] && [$box xMin] / $bin < ([$core xMax] / $bin) && [$box yMin] / $bin < ([$core yMax] / $bin)} {
        dict set marked $key 1
      }
      incr found
    }
  }
  if {!$found} { lappend problems "no register matches $pattern" }
}
set average [expr {$cell_total / $free}]
set sparse [lmap key [dict keys $marked] { dict get $density $key }]
if {[llength $sparse]} {
  set local [expr {[tcl::mathop::+ {*}$sparse] / double([llength $sparse]) / ($bin * $bin)}]
  puts [format "density: %.1f%% in %d bins of padded registers, %.1f%% over the free core" \
    [expr {100.0 * $local}] [llength $sparse] [expr {100.0 * $average}]]
  if {$local >= $average} { lappend problems "padded registers sit at or above the average density" }
} else {
  lappend problems "no padded register in a free bin"
}
verdict local-density $problems

# THRESHOLD MIX
# SLVT at most 32% of the cells, not counting taps, fill, decap and macros
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "threshold mix: %d of %d cells are SLVT (%.1f%%)" $slvt $cells $share]
set problems {}
if {!$cells} { lappend problems "no standard cells" }
if {$share > 32.0} { lappend problems [format "SLVT share %.1f%% over 32%%" $share] }
verdict slvt-share $problems

puts "check_floorplan: [expr {$checks - $failures}] of $checks checks pass"
exit [expr {$failures ? 1 : 0}]
