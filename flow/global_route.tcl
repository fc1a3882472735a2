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
write_db $out_dir/$top.odb

estimate_parasitics -global_routing
puts "grt: slack at global routing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

