source flow/platform.tcl

set out_dir $::env(STAGE_DIR)
set top alshain_xhci

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $top
set_cell_choice
set block [ord::get_db_block]

# SCAN FLOPS
source flow/scan_swap.tcl

# OUTLINE
# Core area from the measured cell area after the scan swap. The 17% growth covers repair buffers, hold
# buffers on the SRAM inputs, taps and the clock tree; macros count in full. CORE_SIZE fixes the outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth 1.17
set utilization 0.56
set aspect 1.2
set row_height 0.270
set site_width 0.054
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_target [expr {($cell_area * $growth + $macro_area) / $utilization}]
  set core_height [expr {round(sqrt($core_target / $aspect) / $row_height) * $row_height}]
  set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2 (scan), macros %.0f um2" \
  $core_width $core_height $cell_area $macro_area]
puts [format "floorplan: utilization now %.1f%%, %.1f%% expected after growth of %.2f" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height)}] $growth]

# MACROS
# Positions in um from the core's corners, lower left of each macro. Left-column data ways are mirrored so that
# both columns face the way-select channel; the tag file closes the channel's south end.
# The SRAM pins lie on a 48 nm grid from the macro's origin, 12 nm above it, which is the M4 track grid only when
# the origin sits on a multiple of 48 nm. Off that grid the pins fell between tracks and the detailed router
# found no path into them (DRT-0255), so every macro's origin goes down to a multiple of 2.16 um, which is on the
# track grid and on the row grid.
proc place_ram {name orientation x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no macro $name"
  }
  set x [expr {$::margin + round($x / $::site_width) * $::site_width}]
  set y [expr {floor(($::margin + $y) / 2.16 + 1e-6) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Data ways in one column on the west edge, pins east, so that the way-select logic sits in an open band beside
# them and no wire between the west and east halves of the die has to cross the cache on M6 alone. The tag file
# faces the column across the band, at its middle, where the four ways' read data meet.
set way_width 33.25
set way_height 46.8
set way_band 40.0
set column_top [expr {$core_height - 12.0}]
set column_bottom [expr {$column_top - 4 * $way_height - 3 * 2.16}]
set way_y $column_top
foreach way {0 1 2 3} {
  set way_y [expr {$way_y - $way_height}]
  place_ram u_ctx_cache.u_way$way.u_macro MY 0.0 $way_y
  set way_y [expr {$way_y - 2.16}]
}
set tags_x [expr {$way_width + $way_band}]
place_ram u_ctx_cache.u_tags.u_macro R0 $tags_x [expr {($column_top + $column_bottom) / 2 - 14.0}]

# Slot table south of the cache band, pins towards the AHB side
place_ram u_remap.u_slot_table.u_macro R0 [expr {$tags_x + 30.0}] 12.0

# Prefetch banks facing each other across the descriptor channel, clear of the east pins
set bank_channel 20.0
set bank1_x [expr {$core_width - 8.0 - 16.72}]
set bank0_x [expr {$bank1_x - $bank_channel - 16.72}]
set banks_y [expr {($core_height - 84.0) / 2 - 6.0}]
place_ram u_trb_prefetch.u_bank0.u_macro MY $bank0_x $banks_y
place_ram u_trb_prefetch.u_bank1.u_macro R0 $bank1_x $banks_y

# South: interrupter state beside the event logic, reverse map facing the completion pins
place_ram u_event.u_interrupter_state.u_macro R0 173.6 2.16
place_ram u_remap.u_reverse_map.u_macro MY [expr {$bank0_x + 4.0}] 2.16

# Every macro placed, inside the core, on the row grid, and apart
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend rams $inst }
}
if {[llength $rams] != 10} {
  error "floorplan: [llength $rams] macros, expected 10"
}
set core [$block getCoreArea]
foreach inst $rams {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "floorplan: [$inst getName] is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: [$inst getName] in [$inst getOrient]"
  }
  if {[$box yMin] % 48} {
    error "floorplan: [$inst getName] has its pins off the M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $rams {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# ROWS AND TAPS
# Rows stop 2.16 um short of every macro, which keeps the placer off its edges
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 2.16

# PINS
source flow/pins.tcl

write_db $out_dir/$top.odb
puts "floorplan: written $out_dir/$top.odb"
