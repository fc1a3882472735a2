proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of a built tree: nets reached from the root through buffers alone that clock at least one
# register directly. Nets behind a clock gate or an inverter are left out.
proc clock_leaf_nets {root} {
  set pending [list [[ord::get_db_block] findNet $root]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc nearest_leaf_net {root location} {
  lassign $location x y
  set best ""
  set best_distance 0
  foreach net [clock_leaf_nets $root] {
    lassign [pin_center [driver_of $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of the tree from $root"
  }
  return $best
}

proc require_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
}

# Clock arrival at every register and SRAM clock pin. With the slow and fast corners loaded, the late
# arrival is the slow corner's and the early one the fast corner's, so each spread is the skew at that corner.
proc report_clock_tree {file} {
  set stream [open $file w]
  puts $stream [format "%-12s %-6s %7s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  foreach clock {clk_core clk_fabric} {
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival]} { lappend arrivals $arrival }
      }
      if {![llength $arrivals]} {
        error "report_clock_tree: no arrival on the clock pins of $clock"
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $stream [format "%-12s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $arrivals] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  puts $stream ""
  puts $stream [format "%-44s %9s %9s" "SRAM clock pin" slow_ps fast_ps]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      puts $stream [format "%-44s %9.1f %9.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
    }
  }
  close $stream
}
