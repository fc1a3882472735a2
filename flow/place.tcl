source flow/platform.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci
read_db $::env(PDN_DB)
set_cell_choice
set_parasitics
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# LOCAL DENSITY
# Doorbell pending, port remap and moderation counter flops get six sites either side, so that their clock
# buffers do not stack up into local current peaks.
set sparse {}
foreach pattern $::env(SPARSE_REGISTERS) {
  set found [get_cells -quiet -filter "ref_name =~ SDFH*" $pattern]
  if {![llength $found]} {
    error "place: no register matches $pattern"
  }
  set sparse [concat $sparse $found]
}
set_placement_padding -instances $sparse -left 6 -right 6
puts "place: [llength $sparse] registers padded"

# GLOBAL PLACEMENT
# The target density sits five points over the average of the free core, so that cells spread evenly and the
# padded registers end below the average. A first pass without the ports places the pins by their logic, then
# the timing-driven pass runs at the slow corner, with one net reweighting late in the spreading because each
# takes about ten minutes at this size.
set cell_area 0.0
set free_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [format %.2f [expr {$cell_area / $free_area + 0.05}]]
puts "place: cells cover [format %.1f [expr {100 * $cell_area / $free_area}]]% of the free core, target density $density"
remove_buffers
global_placement -skip_io -density $density
source flow/pins.tcl
global_placement -timing_driven -density $density -timing_driven_net_reweight_overflow {40}
write_db $out_dir/global.odb

# SCAN CHAINS
source flow/scan_stitch.tcl
require_constrained

# PORT BUFFERS, REPAIR AND LEGALIZATION
# Ports get their buffers once the chains own scan_in and scan_out
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} {
  error "place: $open supply pins unconnected"
}

write_db $out_dir/$top.odb

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
