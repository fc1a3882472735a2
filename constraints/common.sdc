# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi_*]

# CROSSINGS
# The clocks are asynchronous and every crossing ends on a synchronizer or on a FIFO word that a synchronized
# pointer selects. The delay is bounded to one core period, and hold does not apply between unrelated edges.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Unrelated edges, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Unrelated edges, see above
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# The resets are asynchronous inputs that end on the first stage of their synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# Asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
