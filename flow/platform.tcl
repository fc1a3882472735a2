set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

# TIMING VIEWS, SLOW AND FAST
# The macros have a single typical view, read at both corners and derated in the SDC.
# Known gaps in the kit's Liberty: arcs from outputs, fast views without some slow arcs
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # Values of the extraction rules; the platform leaves the power layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Same list as synthesis, so that repair never brings back a cell without a scan twin
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

# Reads the functional SDC with scan_en and test_mode left free, so that shift paths are timed and repaired
# with the functional clocks. Any warning while reading (a name that matches nothing) stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  source constraints/func.sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log message]} {
    error "constraints: $message"
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  # Both inputs are static in every mode and sign-off holds them by case analysis. Their own paths get a loose
  # bound here, so that repair does not chase a 35,000-load enable at the functional clock.
  set_max_delay 5000 -from [get_ports {scan_en test_mode}]
}

proc require_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    error "timing setup is incomplete, see the lines above"
  }
}
