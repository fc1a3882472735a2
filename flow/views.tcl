source flow/platform.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci
read_db $::env(FINAL_DB)

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef

# NETLIST
# Fillers and taps carry no logic and are left out of the netlist
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$top.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$top.spef
}

# CONSTRAINTS
# The functional mode as signed off, with the port budgets on the routed tree
set ::clock_tree_built 1
source constraints/func.sdc
write_sdc -no_timestamp $out_dir/$top.sdc
puts "views: written $top.lef, $top.v, $top.spef and $top.sdc"
