# North: AXI. East: descriptors in the upper half, completions in the lower half. West: AHB, clocks, resets, test.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set column_bottom $die_height
set column_right 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_ctx_cache.u_way* [$inst getName]]} continue
  set column_bottom [expr {min($column_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  set column_right [expr {max($column_right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
}
set_io_pin_constraint -pin_names [port_names axi_*] -region top:[expr {$column_right + 10}]-[expr {$die_width - 4}]
set_io_pin_constraint -pin_names [port_names desc_*] -region right:[expr {$die_height / 2 + 4}]-[expr {$die_height - 4}]
set_io_pin_constraint -pin_names [port_names cpl_*] -region right:4-[expr {$die_height / 2 - 4}]
# The data ways stand along the west edge, so the west pins go below them, the core clock at the top of that span
set_io_pin_constraint -pin_names clk_core -region left:[expr {$column_bottom - 6}]-[expr {$column_bottom - 2}]
set_io_pin_constraint -pin_names [port_names {ahb_* clk_fabric rst_* test_mode scan_*}] -region left:4-[expr {$column_bottom - 8}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

