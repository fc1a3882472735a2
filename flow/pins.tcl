# North: AXI. East: descriptors in the upper half, completions in the lower half. West: AHB, clocks, resets, test.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set_io_pin_constraint -pin_names [port_names axi_*] -region top:*
set_io_pin_constraint -pin_names [port_names desc_*] -region right:[expr {$die_height / 2 + 4}]-[expr {$die_height - 4}]
set_io_pin_constraint -pin_names [port_names cpl_*] -region right:4-[expr {$die_height / 2 - 4}]
# The core clock enters at the middle of the west edge, the nearest point of that edge to the centre of its
# registers, so that the trunk to the tree's root stays short
set_io_pin_constraint -pin_names clk_core -region left:[expr {$die_height / 2 - 2}]-[expr {$die_height / 2 + 2}]
set_io_pin_constraint -pin_names [port_names {ahb_* clk_fabric rst_* test_mode scan_*}] -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

