set block [ord::get_db_block]

# Clock domain of a register: follow its clock back through gates and buffers to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} { set next $pin; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# REGISTERS BY DOMAIN
set flops {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan: [$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every synchronizer's first register is named first_stage, whatever its instance is called
proc first_stage {inst} {
  return [string match *.first_stage* [$inst getName]]
}

# CHAINS
# Each domain is cut into vertical slices of equal count, one chain a slice, ordered south to north. A chain
# never ends on a synchronizer's first stage, whose output must feed nothing but the next stage.
set chains {}
foreach {domain first count} {clk_core 0 14 clk_fabric 14 2} {
  set members {}
  foreach inst [dict get $flops $domain] {
    lassign [location $inst] x y
    lappend members [list $x $y $inst]
  }
  set members [lsort -integer -index 0 $members]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $total / $count}]
    set to [expr {($index + 1) * $total / $count - 1}]
    set slice [lsort -integer -index 1 [lrange $members $from $to]]
    set order [lmap member $slice { lindex $member 2 }]
    if {[first_stage [lindex $order end]]} {
      set last [expr {[llength $order] - 2}]
      while {$last >= 0 && [first_stage [lindex $order $last]]} { incr last -1 }
      if {$last >= 0} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
      }
    }
    if {[first_stage [lindex $order end]]} {
      error "scan: chain [expr {$first + $index}] can only end on a synchronizer's first stage"
    }
    dict set chains [expr {$first + $index}] [list $domain $order]
  }
}

# STITCHING
# SDFH has only QN, so every chain inverts between neighbours.
proc net_of {bterm_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $bterm_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $bterm_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %-40s %s" chain domain length first last]
dict for {chain entry} $chains {
  lassign $entry domain order
  set previous [net_of "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan: [$inst getName] already has SI connected"
    }
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  # scan_out is tied low in the RTL: move the port from the tie net to the chain's last register
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan: no port scan_out\[$chain\]"
  }
  $port disconnect
  $port connect $previous
  puts $report [format "%-6d %-10s %7d  %-40s %s" $chain $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Tie cells left driving nothing
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $master -> level]} continue
  set net [[$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  odb::dbInst_destroy $inst
}
puts "scan: [dict size $chains] chains stitched, see $::env(STAGE_DIR)/scan_chains.rpt"
