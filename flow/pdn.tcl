source flow/platform.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "pdn: no macro $name"
  }
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# A 50 um array centred on the die, VDD and VSS in a checkerboard. Each column and each row gets a VDD and
# a VSS strap on M9 and M8, so that every bump lands on a strap of its own net.
set bump_pitch 50.0
set columns [expr {max(1, round($die_width / $bump_pitch))}]
set rows [expr {max(1, round($die_height / $bump_pitch))}]
set first_x [expr {$die_width / 2 - ($columns - 1) * $bump_pitch / 2}]
set first_y [expr {$die_height / 2 - ($rows - 1) * $bump_pitch / 2}]
set bumps {}
set stream [open $out_dir/bumps.csv w]
puts $stream "name,net,x,y"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    lappend bumps [list $net $x $y]
    puts $stream [format "B%d%d,%s,%.3f,%.3f" $column $row $net $x $y]
  }
}
close $stream
puts "pdn: $columns x $rows bumps at $bump_pitch um"

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Adds VDD and VSS strap pairs at the given pitch between two coordinates along the layer's cross direction
proc add_straps {layer width spacing pitch from to origin} {
  set count [expr {int(($to - $from) / $pitch)}]
  if {$count < 1} return
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$from - $origin}] -number_of_straps [expr {2 * $count}] -starts_with POWER
}

# M5 and M7 run north to south. Sparse over the way-select channel and the descriptor channel, which carry
# the 1,024 way read wires and the TRB read path, and dense elsewhere for the flop arrays.
lassign [macro_box u_ctx_cache.u_way0.u_macro] - - way_channel_left ways_top
lassign [macro_box u_ctx_cache.u_tags.u_macro] way_channel_right - - -
lassign [macro_box u_trb_prefetch.u_bank0.u_macro] - - bank_channel_left -
lassign [macro_box u_trb_prefetch.u_bank1.u_macro] bank_channel_right - - -
foreach {layer width spacing dense sparse} {M5 0.12 0.072 5.4 16.2 M7 0.544 0.544 10.8 21.6} {
  add_straps $layer $width $spacing $dense $core_left $way_channel_left $core_left
  add_straps $layer $width $spacing $sparse $way_channel_left $way_channel_right $core_left
  add_straps $layer $width $spacing $dense $way_channel_right $bank_channel_left $core_left
  add_straps $layer $width $spacing $sparse $bank_channel_left $bank_channel_right $core_left
  add_straps $layer $width $spacing $dense $bank_channel_right $core_right $core_left
}

# M6 runs east to west, sparse over the AXI band along the north edge
add_straps M6 0.288 0.096 5.4 $core_bottom $ways_top $core_bottom
add_straps M6 0.288 0.096 16.2 $ways_top $core_top $core_bottom

# M8 and M9: a strap pair centred under every bump row and column, and three between, a quarter of the bump
# pitch apart. With one pair midway (half the pitch) the sign-off IR map of the first run at the fixed outline
# gave a mean drop of 7.2 mV on VDD under the bumps and 10.5 mV 40 um from them, and with 15 bumps a rail
# each carries about 10 mA. M8 and M9 carry no signals, so the extra straps cost no routing tracks.
set power_width 1.6
set power_spacing 1.6
set pair [expr {$power_width + $power_spacing / 2}]
set strap_pitch [expr {$bump_pitch / 4}]
foreach {layer first origin} [list M9 $first_x $core_left M8 $first_y $core_bottom] {
  set start [expr {$first - $pair - floor(($first - $pair - $origin) / $strap_pitch) * $strap_pitch}]
  add_pdn_stripe -grid core -layer $layer -width $power_width -spacing $power_spacing -pitch $strap_pitch \
    -offset [expr {$start - $origin}] -starts_with POWER -extend_to_boundary
}

# VIAS
# The M1 and M2 rails overlap over their whole length, and by default every row would get a V1 cut at the
# minimum pitch along it (about ten million cuts). The detailed router loads each of them into the DRC engine
# of every worker that covers it, so the rails are joined by a cut every 0.54 um instead.
# V6 and V8 arrays at the cut pitches that the deck's spacing rules need
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The macros bring their rails on M4. The core's M5 straps cross them and drop vias inside a 2 um halo.
define_pdn_grid -name sram -macro -default -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Supply pins are made under the bumps below. By default pdngen pins every strap end on the die edge.
pdngen -dont_add_pins

# PIN EDGES
# Every macro has its signal pins on M4 along one edge. An M5 strap on or beside that edge leaves a pin no way
# up, and detailed routing stopped there with unroutable nets (DRT-0255). The straps are cut back along each
# pin edge, with the vias that hung from them.
set clearance 1.5
set cut_straps 0
set cut_vias 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set zone_left [expr {$edge - [ord::microns_to_dbu $clearance]}]
  set zone_right [expr {$edge + [ord::microns_to_dbu $clearance]}]
  set zone_bottom [expr {[$box yMin] - [ord::microns_to_dbu $clearance]}]
  set zone_top [expr {[$box yMax] + [ord::microns_to_dbu $clearance]}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set straps {}
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
        if {[$shape xMax] <= $zone_left || [$shape xMin] >= $zone_right} continue
        if {[$shape yMax] <= $zone_bottom || [$shape yMin] >= $zone_top} continue
        lappend straps [list [$shape xMin] [$shape xMax]]
        set layer [$shape getTechLayer]
        set type [$shape getWireShapeType]
        if {[$shape yMin] < $zone_bottom} {
          odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] $zone_bottom $type
        }
        if {[$shape yMax] > $zone_top} {
          odb::dbSBox_create $swire $layer [$shape xMin] $zone_top [$shape xMax] [$shape yMax] $type
        }
        odb::dbSBox_destroy $shape
        incr cut_straps
      }
      # Vias and landing pads that stood on a removed piece
      foreach strap $straps {
        lassign $strap strap_left strap_right
        foreach shape [$swire getWires] {
          if {[$shape xMin] < $strap_left || [$shape xMax] > $strap_right} continue
          if {[$shape yMin] < $zone_bottom || [$shape yMax] > $zone_top} continue
          if {[$shape isVia]} {
            incr cut_vias
          } elseif {[[$shape getTechLayer] getName] ni {M3 M4}} {
            continue
          }
          odb::dbSBox_destroy $shape
        }
      }
    }
  }
}
puts "pdn: $cut_straps M5 strap pieces cut back along the macro pin edges, $cut_vias vias removed"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $out_dir/grid_$net.rpt
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "pdn: [llength $open] supply pins unconnected, first [lrange $open 0 4]"
}

# M9 STRAPS FOR THE FEED POINTS
set m9_straps {}
set stream [open $out_dir/straps.csv w]
puts $stream "net,x_min,x_max,y_min,y_max"
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend m9_straps $name [list [$box xMin] [$box xMax]]
      puts $stream [format "%s,%.3f,%.3f,%.3f,%.3f" $name [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
close $stream

# SUPPLY PINS
# The bumps are the only feed, so each net gets a pin on its M9 straps inside the 20 um square under each of
# its bumps and nowhere else
set m9 [[$block getTech] findLayer M9]
set half_square [ord::microns_to_dbu 10.0]
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  set shapes 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $name} continue
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach strap [dict get $m9_straps $name] {
      lassign $strap left right
      if {abs(($left + $right) / 2 - $x) > $half_square} continue
      odb::dbBox_create $pin $m9 $left [expr {$y - $half_square}] $right [expr {$y + $half_square}]
      incr shapes
    }
  }
  puts "pdn: $name pin with $shapes M9 shapes under its bumps"
}

write_db $out_dir/$top.odb
puts "pdn: written $out_dir/$top.odb"
