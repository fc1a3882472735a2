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

# The router keeps every worker of a batch (up to 1,024) in memory until the batch ends. With its stock
# workers of 7 x 7 routing cells that took the process past the machine's 47 GB within the first iteration,
# so the iterations are run one by one with workers of 3 x 3 cells, which held it near 23 GB. The schedule
# follows the stock one: a first pass over every net along the guides, then passes that rip up only around
# violations, with the worker grid shifted each time. DRT_STEPS bounds the number of passes.
set schedule {
  {3  0 3 8  0  8 0.95 1 1}
  {3 -1 8 8 32 16 0.95 0 0}
  {3 -2 8 8 32 16 0.95 0 0}
  {3  0 8 16 32 24 0.95 0 0}
  {3 -1 8 16 32 24 0.95 0 0}
  {3 -2 8 16 32 24 0.95 0 0}
}
set steps [expr {[info exists ::env(DRT_STEPS)] ? $::env(DRT_STEPS) : [llength $schedule]}]
detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -single_step_dr
foreach step [lrange $schedule 0 [expr {$steps - 1}]] {
  puts "route: pass {$step} from [clock format [clock seconds] -format %H:%M]"
  drt::step_dr {*}$step
  puts "route: [detailed_route_num_drvs] violations after the pass"
}
drt::step_end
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
