set out_dir $::env(STAGE_DIR)
set top alshain_xhci
set corner $::env(CORNER)
read_db $::env(FINAL_DB)

# ONE CORNER ONLY
# A session that holds several corners writes the slow clock-to-output into the fast view, so this one
# reads the Liberty of a single corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_spef $::env(SPEF)

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the driving cell of the clock port into every arc, so the SDC is read with
# set_driving_cell switched off and the ports are driven ideally.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
puts "views: written ${top}_$corner.lib"
