source flow/platform.tcl
source flow/common.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci
read_db $::env(PLACE_DB)
set_cell_choice
set_parasitics
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, where M5's 19 ohm/um is
# the better guess.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. Their
# clock pins are taken off the clock net here and joined to leaf nets of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock"
    }
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# CLOCK TREE
# The tree builder puts the clock gates on a tree of their own and balances the register tree against it.
# SLVT buffers of x12 and up keep the levels short, and clusters of clock gates no wider than 60 um keep
# long wires out of the gated branches.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -macro_clustering_max_diameter 60 -repair_clock_nets
detailed_placement

foreach entry $sram_clocks {
  lassign $entry iterm root
  set leaf [nearest_leaf_net $root [pin_center $iterm]]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# SCAN CHAINS BY CLOCK LEAF
source flow/scan_reorder.tcl

write_db $out_dir/tree.odb

# Port budgets count from the mean arrival at the registers, so the SDC is read again on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $out_dir/clock_tree_built.rpt
puts "cts: tree built, [clock format [clock seconds] -format %H:%M]"

# TIMING REPAIR
# Setup repair works on the worst endpoint only and is bounded in iterations, since the far misses come
# from the RTL and cannot be closed here. With 5% of the endpoints it kept going past the bound at a few
# iterations a minute.
# Hold is repaired at both corners with a margin for the extracted parasitics.
repair_timing -setup -repair_tns 0 -max_iterations 150 -skip_last_gasp -verbose
puts "cts: setup repaired, [clock format [clock seconds] -format %H:%M]"
repair_timing -hold -hold_margin 15 -verbose
puts "cts: hold repaired, [clock format [clock seconds] -format %H:%M]"
detailed_placement
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
require_supplies

write_db $out_dir/$top.odb

# REPORTS
estimate_parasitics -placement
report_clock_tree $out_dir/clock_tree.rpt
source flow/reports.tcl
