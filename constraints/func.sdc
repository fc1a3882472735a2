# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test inputs low
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the test inputs low
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# CLK_FABRIC: AHB-LITE SLAVE
set_input_delay {*}$fabric -max 1100 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# CLK_CORE: AXI4 MASTER
set_input_delay {*}$core -max 650 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core -max 600 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" axi_*]

# CLK_CORE: DESCRIPTOR AND COMPLETION STREAMS
set_input_delay {*}$core -max 470 [get_ports {desc_ready cpl_valid cpl_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_ready cpl_valid cpl_data*}]
set_output_delay {*}$core -max 470 [get_ports {desc_valid desc_data* cpl_ready}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data* cpl_ready}]

# RESETS AND TEST
# Chains 0 to 13 shift on clk_core, 14 and 15 on clk_fabric
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 470 [get_ports [concat rst_core_n $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat rst_core_n $core_scan_in]]
set_input_delay {*}$fabric -max 470 [get_ports {rst_fabric_n scan_in[14] scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {rst_fabric_n scan_in[14] scan_in[15]}]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 470 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 470 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric -max 470 -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {test_mode scan_en}]
