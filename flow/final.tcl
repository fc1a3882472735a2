source flow/common.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires above them.
# The placer fills each gap with the threshold flavour of its neighbours, so every flavour is offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}
puts "final: $fillers fillers"

# SUPPLIES
global_connect
require_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $out_dir/grid_$net.rpt
}

write_db $out_dir/$top.odb
write_def $out_dir/$top.def
puts "final: written $out_dir/$top.odb and $top.def"
