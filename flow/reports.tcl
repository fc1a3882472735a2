set report_dir $::env(STAGE_DIR)
set stage [file tail $report_dir]

# WORST PATHS AT THE SLOW CORNER
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/worst_paths.rpt
report_checks -corner slow -path_delay max -unconstrained -group_path_count 1 > $report_dir/unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Unit of a pin: the first level of its flattened name, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
  if {[string first / $name] < 0} { return port }
  return top
}

# SLACK BY CLOCK, FAILING PATHS BY UNIT
set summary [open $report_dir/slack.rpt w]
set units [open $report_dir/paths_by_unit.rpt w]
puts $summary [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
puts $units [format "%-12s %-16s %-16s %7s %9s  %s" clock from to paths worst_ps "worst start -> end"]
foreach clock {clk_core clk_fabric} {
  set ends [find_timing_paths -corner slow -path_delay max -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] : 0.0}]
  if {![llength $ends]} {
    set best [find_timing_paths -corner slow -path_delay max -path_group $clock -group_path_count 1]
    if {[llength $best]} { set worst [[lindex $best 0] slack] }
  }
  set total 0.0
  set groups {}
  foreach end $ends {
    set slack [$end slack]
    set total [expr {$total + $slack}]
    set start [[[$end path] start_path] pin]
    set key [list [unit_of $start] [unit_of [$end pin]]]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack "[get_full_name $start] -> [get_full_name [$end pin]]"]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
  puts $summary [format "%-12s %10.1f %12.1f %10d" $clock [sta::time_sta_ui $worst] \
    [sta::time_sta_ui $total] [llength $ends]]
  set rows {}
  dict for {key value} $groups { lappend rows [concat $key $value] }
  foreach row [lsort -real -index 3 $rows] {
    lassign $row from to count slack example
    puts $units [format "%-12s %-16s %-16s %7d %9.1f  %s" $clock $from $to $count [sta::time_sta_ui $slack] $example]
  }
}
close $summary
close $units

# AREA AND THRESHOLD MIX
file delete $report_dir/area.rpt
report_design_area > $report_dir/area.rpt
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set stream [open $report_dir/area.rpt a]
puts $stream [format "cells %d (no taps or macros): LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
close $stream

puts "reports ($stage):"
puts [exec cat $report_dir/slack.rpt]
puts [exec cat $report_dir/area.rpt]
