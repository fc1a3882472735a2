source flow/platform.tcl
source flow/common.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci
read_db $::env(CTS_DB)
set_cell_choice
set_parasitics
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# GLOBAL ROUTING
# Signals stay on M2 to M7, since M8 and M9 carry power. M2 and M3 carry the pin access, so they are held
# further below capacity than the upper layers. Each congestion iteration takes minutes at this size, so
# their number is bounded, and what overflow remains is reported and left to the detailed router and to
# sign-off.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
# The tree builder gives 1,857 clock nets double spacing. Under congestion the router drops that rule on
# about 30 nets at a time and reruns all its congestion iterations, which did not end in hours, so the rule
# is taken off every clock net here.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose

proc report_stage_slack {when} {
  puts "grt: slack at global routing, $when"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators > $::out_dir/electrical_$when.rpt
  set stream [open $::out_dir/electrical_$when.rpt]
  set violations [regexp -all {\(VIOLATED\)} [read $stream]]
  close $stream
  puts "grt: $violations slew and capacitance violations, $when"
}
estimate_parasitics -global_routing
report_stage_slack before_repair

# REPAIR ON GLOBAL-ROUTING PARASITICS
# Placement judged wires by their pins' spread. The routed paths are longer where they leave the rows
# around the SRAMs, and weak gates then drove nets of 10 to 40 fF at up to 1.4 ns slew (the first full
# run's worst routed path spent 300 ps in one NAND2x1). Slew and capacitance are repaired first, then
# setup on the worst endpoints, each followed by legalization and an incremental global route of the nets
# that changed.
proc reroute_changed {what} {
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::out_dir/congestion_$what.rpt
  estimate_parasitics -global_routing
  puts "grt: $what done, [clock format [clock seconds] -format %H:%M]"
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
reroute_changed repair_design
repair_timing -setup -repair_tns 0 -max_iterations 150 -skip_last_gasp -verbose
reroute_changed repair_setup
# Hold is not repaired here: on global-routing parasitics hold repair stalled at -0.5 ps on one scan input
# (u_trb_prefetch.fetch_column[2900]/SI) for over 240 iterations in two trials, with or without a bound on its
# passes. Hold stays with the repair after the tree, with its 15 ps margin; what routing takes from it is
# left to a repair after routing, which the flow does not have yet.
check_placement -verbose
global_connect
require_supplies
write_db $out_dir/$top.odb

report_stage_slack after_repair

