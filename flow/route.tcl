source flow/platform.tcl
source flow/common.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci
read_db $::env(GRT_DB)
set_cell_choice
set_parasitics
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# DETAILED ROUTING
# The guides come from the global routing stage's database
set_routing_layers -signal M2-M7 -clock M4-M7
# DRT_END_ITER bounds the search and repair iterations (the router's default is 64), so that a first pass
# of a congested placement still ends with a database, its violations counted in drc.rpt
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_end_iter $end_iter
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
