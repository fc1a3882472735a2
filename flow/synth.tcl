yosys -import
package require json

set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# SOURCES
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set files [dict get $design files]

# LIBRARIES, SLOW CORNER
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set macro_libs {}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  lappend macro_libs $lib_dir/$macro.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 and the latches have no scan twin, and the asynchronous flop cannot be scanned
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set blackboxes {}
foreach lib $macro_libs { lappend blackboxes --blackboxed-module [file rootname [file tail $lib]] }
read_slang -D SYNTHESIS --keep-hierarchy --top $top --compat=vcs --ignore-assertions {*}$blackboxes {*}$files
setattr -unset init
hierarchy -check -top $top

proc mark {step} {
  puts "synth: [clock format [clock seconds] -format %H:%M:%S] $step"
}
mark elaborated

# REGISTERS AS WRITTEN
# Sign-off pairs each register bit of the RTL with the flop of the same name, so registers are settled before
# any optimization. Memories become flops here, because memory_dff would move read registers into the memory.
# Register outputs are marked so that opt_clean keeps their names where another wire carries the same bits
# (g_ring[*].event_index repeats interrupter_q, and its name came first).
yosys proc
memory_collect
memory_map

# No splitnets here: it orders the new bit wires differently from run to run, and the netlist then changed
# by up to 1,000 cells between identical runs
setattr -set register_name 1 t:\$*dff* %co:+\[Q\] w:* %i
simplemap t:\$*dff*

# Flops stay apart until the design is flat. When opt_merge joins registers with the same input, sign-off can
# pair them with the RTL only by behaviour, which took the rtl check 1,444 s instead of 841 s and left one more
# point undecided. The RTL's own keep attributes are left as they are.
setattr -set keep 1 -set keep_register 1 t:\$_*DFF*_ a:keep %d

# GENERIC SYNTHESIS
# No adder map and no pre-mapping by the internal ABC, so that the liberty ABC run below sees whole adders.
# State machines keep the RTL's encoding, because sign-off compares each state bit with the RTL's.
synth -top $top -noabc -nofsm -run :fine
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print
opt -purge
mark generic
write_rtlil $out_dir/generic.il

# Stops on several drivers of one net, which would also break the register names below
tee -o $out_dir/generic_check.rpt check -assert

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
mark renamed

# FLATTENING
# Registers are named in their modules first, so that they keep their instance paths. The design is flattened
# ahead of mapping, because constants and equal logic on unit ports are only removed across the boundaries.
# Mapped module by module, with the hierarchy kept, the netlist had 249,699 cells and 1,078 gate inputs on the
# constant-0 net; flat, it had 199,737 cells, and ABC took 14 minutes either way.
flatten
opt -full -purge

# Flops that nothing reads are removed once the keep attributes are gone
setattr -unset keep -unset keep_register a:keep_register
opt_clean -purge

# The flop optimizer rebuilds a flop under an internal name when it takes in an enable or a reset that shows
# only across unit boundaries, so those are named again
yosys rename -wire t:*DFF* n:\$* %i
setattr -unset register_name
mark flattened

# MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_L"
puts $stream "set_load 3.898"
close $stream

# The platform's area script maps for delay with area recovery. Ours is the same without its fanout buffering,
# because placement removes those buffers and repairs fanout from the placed wires.
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
abc -D $::env(CORE_PERIOD_PS) -script $::env(ABC_SCRIPT) \
  {*}$liberty_args {*}$dont_use_args -constr $constraints

mark mapped
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out_dir/check.rpt check
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -o $out_dir/stat.rpt stat {*}$stat_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $out_dir/$top.v
