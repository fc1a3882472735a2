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
set db [ord::get_db]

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

# CLOCK GATES
# Synthesis gives every gate ICGx1, whose clock input has the same load as ICGx5's. A gate drives its
# registers directly when they are few and close together, so that its branch costs one stage like a leaf
# buffer. Larger or wider groups get a subtree, and their gates are clocked from a tree of their own.
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set direct_gates {}
set tree_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[llength $xs] <= 31 && $span <= 40.0} {
    lappend direct_gates $inst
  } else {
    lappend tree_gates $inst
  }
}
puts "cts: [llength $direct_gates] clock gates drive their registers, [llength $tree_gates] get a subtree"

# TRUNK
# The clock port sits on the west edge, far from the centre of the registers. A row of BUFx24 about 100 um
# apart carries the clock there, after a small buffer at the pin, because the port's driver is a BUFx2.
proc add_buffer {master name location input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sinks [$port_net getITerms]
set xs {}
set ys {}
foreach iterm $sinks {
  lassign [pin_center $iterm] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set run_x [expr {$centre_x - $port_x}]
set run_y [expr {$centre_y - $port_y}]
set length [expr {abs($run_x) + abs($run_y)}]
set stages [expr {max(1, int(ceil($length / double([ord::microns_to_dbu 100]))))}]

set net [add_buffer BUFx6f_ASAP7_75t_SL clock_port_buffer [list [expr {$port_x + [ord::microns_to_dbu 2]}] $port_y] $port_net]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set distance [expr {$length * $stage / $stages}]
  if {$distance <= abs($run_x)} {
    set location [list [expr {$port_x + ($run_x < 0 ? -$distance : $distance)}] $port_y]
  } else {
    set rest [expr {$distance - abs($run_x)}]
    set location [list $centre_x [expr {$port_y + ($run_y < 0 ? -$rest : $rest)}]]
  }
  set net [add_buffer BUFx24_ASAP7_75t_SL clock_trunk_$stage $location $net]
}
puts "cts: trunk of $stages stages over [format %.1f [ord::dbu_to_microns $length]] um"

# One root for the registers and directly driven gates, one for the gates with a subtree
set register_net [add_buffer BUFx24_ASAP7_75t_SL clock_register_root [list $centre_x $centre_y] $net]
set gate_net [add_buffer BUFx24_ASAP7_75t_SL clock_gate_root [list $centre_x $centre_y] $net]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $register_net
}
foreach inst $tree_gates {
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $gate_net
}

# CLOCK TREE
# With the roots given by name, the builder keeps the trunk and builds a tree below each listed net only.
# Its latency balancing is off, because it would pad the whole register tree to the latest gated branch.
set clock_nets [list [$register_net getName] [$gate_net getName] clk_fabric]
foreach inst $tree_gates {
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -clk_nets [join $clock_nets " "] -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 25 -no_insertion_delay -repair_clock_nets
detailed_placement

foreach entry $sram_clocks {
  lassign $entry iterm root
  set leaf [nearest_leaf_net [$register_net getName] [pin_center $iterm]]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# Port budgets count from the mean arrival at the registers, so the SDC is read again on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $out_dir/clock_tree_unpadded.rpt

# SKEW WINDOW
# Leaf drivers whose registers arrive more than 60 ps before the latest register get a BUFx2 ahead of them,
# one a pass, unless the pad would carry their latest register past that one. The passes run again after
# legalization, which moves the new buffers and shifts the arrivals by up to 25 ps.
set pad_count 0
proc add_pad {iterm master location} {
  global pad_count
  set output [add_buffer $master clock_pad_$pad_count $location [$iterm getNet]]
  incr pad_count
  $iterm disconnect
  $iterm connect $output
}

# A driver that also feeds buffers or gates is never padded, because the pad would delay its whole subtree
# as well. Padding such drivers pass after pass carried the latest register from 579 to 689 ps.
proc drives_subtree {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set name [[[$load getInst] getMaster] getName]
      if {[string match BUF* $name] || [string match ICG* $name]} { return 1 }
    }
  }
  return 0
}

proc pad_early_drivers {passes} {
  global floor
  set block [ord::get_db_block]
  set pad_delay 42.0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers {}
    set latest 0.0
    foreach pin [all_registers -clock clk_core -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
      dict lappend drivers [[$driver getInst] getName] $arrival
    }
    if {![info exists floor]} {
      set floor [expr {$latest - 60.0}]
    }

    set padded 0
    dict for {name arrivals} $drivers {
      if {[tcl::mathfunc::min {*}$arrivals] > $floor - $pad_delay / 2} continue
      if {[tcl::mathfunc::max {*}$arrivals] + $pad_delay > $latest} continue
      set inst [$block findInst $name]
      if {[drives_subtree $inst]} continue
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      add_pad $input BUFx2_ASAP7_75t_R [$inst getLocation]
      incr padded
    }
    puts "cts: pass $pass, latest [format %.1f $latest] ps, $padded leaf drivers padded"
    estimate_parasitics -placement
  }
}

pad_early_drivers 3
detailed_placement
estimate_parasitics -placement
pad_early_drivers 2
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS BY CLOCK LEAF
source flow/scan_reorder.tcl
estimate_parasitics -placement

# The new chain order spans the die once for each band, and placement buffered none of these wires
repair_design -slew_margin 10 -cap_margin 10

write_db $out_dir/tree.odb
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
