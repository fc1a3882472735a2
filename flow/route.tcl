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
pin_access
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
write_db $out_dir/global.odb

estimate_parasitics -global_routing
puts "route: slack at global routing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# DETAILED ROUTING
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# ANTENNAS
# The kit's technology LEF states no antenna rules and its library has no diode, so there is nothing to
# repair. The check still runs, so that a changed LEF cannot pass unseen.
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_nets} {
  error "route: $antenna_nets nets break the antenna rules, see antenna.rpt"
}

global_connect
require_supplies
write_db $out_dir/$top.odb

# REPORTS
# Parasitics come from extraction once the database is written, because extract_parasitics drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$top.spef
}
source flow/reports.tcl
report_clock_tree $out_dir/clock_tree.rpt
