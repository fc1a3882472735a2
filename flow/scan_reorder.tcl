set block [ord::get_db_block]

# Net that scan_in reaches through its port buffers
proc head_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan reorder: no port $name"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm Y] getNet]
  }
  error "scan reorder: no end to the buffers behind $name"
}

# Pin or port that takes the chain's last output towards scan_out, found by walking back through the port
# buffers, each of which drives nothing else
proc tail_load {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan reorder: no port $name"
  }
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} { return $load }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $load }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  error "scan reorder: no end to the buffers before $name"
}

# Scan input fed by a register's output, directly or through repair buffers
proc scan_sink {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan reorder: [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc reaches {net load} {
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[$load getNet] eq $current} { return 1 }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc first_stage {inst} {
  return [string match *.first_stage* [$inst getName]]
}

# CHAINS AFTER THE TREE
# The chains were cut and ordered by placement, before the clock tree existed, so neighbours often hang on
# different leaves, and a shift path from an early leaf to a later one fails hold at the fast corner. Each chain
# keeps its registers and is ordered again here from the latest leaf to the earliest, so that every link between
# leaves runs from a later clock to an earlier one. Leaves whose fast-corner arrivals lie within one band are
# taken south to north and back in turn, to keep the chain short, and only their links see the band's spread.
set band_ps 10.0
set links_before 0
set links_after 0
set late_links 0
for {set chain 0} {$chain < 16} {incr chain} {
  set head [head_net "scan_in\[$chain\]"]
  set load [tail_load "scan_out\[$chain\]"]

  set members {}
  set net $head
  while {[set inst [scan_sink $net]] ne ""} {
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > 100000} {
      error "scan reorder: chain $chain does not end"
    }
  }
  if {![reaches $net $load]} {
    error "scan reorder: chain $chain ends on [$net getName], which does not reach scan_out\[$chain\]"
  }

  set leaves {}
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr links_before }
    set previous $leaf
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
    dict lappend leaves $leaf [list [[$inst getBBox] yMin] $arrival $inst]
  }

  set bands {}
  dict for {leaf entries} $leaves {
    set y_sum 0
    set arrival_sum 0.0
    foreach entry $entries {
      incr y_sum [lindex $entry 0]
      set arrival_sum [expr {$arrival_sum + [lindex $entry 1]}]
    }
    set arrival [expr {$arrival_sum / [llength $entries]}]
    dict lappend bands [expr {int(floor($arrival / $band_ps))}] \
      [list [expr {$y_sum / [llength $entries]}] $arrival [lsort -integer -index 0 $entries]]
  }
  set order {}
  set northward 1
  set last_arrival ""
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set groups [lsort -integer -index 0 [dict get $bands $band]]
    if {!$northward} { set groups [lreverse $groups] }
    foreach group $groups {
      set entries [lindex $group 2]
      if {!$northward} { set entries [lreverse $entries] }
      set order [concat $order [lmap entry $entries { lindex $entry 2 }]]
      if {$last_arrival ne "" && [lindex $group 1] > $last_arrival} { incr late_links }
      set last_arrival [lindex $group 1]
      incr links_after
    }
    set northward [expr {!$northward}]
  }
  incr links_after -1

  # A chain never ends on a synchronizer's first stage, whose output must feed the next stage alone
  if {[first_stage [lindex $order end]]} {
    set last [expr {[llength $order] - 2}]
    while {$last >= 0 && [first_stage [lindex $order $last]]} { incr last -1 }
    if {$last < 0} {
      error "scan reorder: chain $chain can only end on a synchronizer's first stage"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }

  # RESTITCH
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $load disconnect
  $load connect $net
}

# Repair buffers that fed only a scan input before the reorder
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
}
puts "scan reorder: links between clock leaves $links_before before, $links_after after ($late_links into a later leaf),\
  $removed idle buffers removed"
