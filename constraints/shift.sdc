# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the test inputs high
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds the test inputs high
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift. Timed as ports, each reset would also carry the
# shift budget of 2.5 ns into the one-period bound of its synchronizer and could never pass.
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# CLK_FABRIC: AHB-LITE SLAVE, RESET AND CHAINS 14 AND 15
set fabric_inputs [get_ports [concat rst_fabric_n {scan_in[14] scan_in[15]} [get_ports -filter "direction == input" ahb_*]]]
set fabric_outputs [get_ports [concat {scan_out[14] scan_out[15]} [get_ports -filter "direction == output" ahb_*]]]
set_input_delay {*}$fabric -max 2500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CLK_CORE: EVERY OTHER PORT
set core_inputs [get_ports -filter "direction == input" {rst_core_n axi_* desc_* cpl_*}]
set core_outputs [get_ports -filter "direction == output" {axi_* desc_* cpl_*}]
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_inputs [get_ports scan_in\[$chain\]]
  lappend core_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
