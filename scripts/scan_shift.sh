#!/bin/bash
# Usage: scripts/scan_shift.sh DATABASE WORK_DIR
set -o pipefail
database=$1
work=$2
threads=${THREADS:-4}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ -f "$database" ] || fail "no database '$database'"
[ -n "$work" ] || fail "no work folder given"
mkdir -p "$work" || fail "cannot make $work"
rm -rf "$work/obj" "$work"/{chains.svh,alshain_xhci.v,cells.v,trace.log,build.log,sim.log}

# CHAIN TRACE AND NETLIST
SCAN_DB=$database SCAN_DIR=$work timeout 1800 openroad -no_init -exit -threads 1 scripts/scan_shift.tcl \
  > "$work/trace.log" 2>&1
status=$?
grep -E "^(FAIL|scan trace)" "$work/trace.log"
[ $status -eq 0 ] && [ -f "$work/chains.svh" ] || fail "chain trace or netlist failed, see $work/trace.log"

# CELL MODELS FROM LIBERTY
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group"
  done
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"

# BUILD
# The generated C++ is compiled without optimization, which shortens the build, and the shift runs in
# seconds either way.
timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb --timescale 1ns/1ps --x-assign unique --x-initial unique -O1 --output-split 20000 \
  -j "$threads" -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 -Mdir "$work/obj" -I"$work" \
  "$work/cells.v" tests/cases/icg_cells.v models/*.sv "$work/alshain_xhci.v" scripts/scan_shift.sv \
  > "$work/build.log" 2>&1 || fail "Verilator build, see $work/build.log"

# SHIFT
timeout 1800 "$work/obj/Vscan_shift_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$work/sim.log" 2>&1
status=$?
grep -E "^(pass|FAIL) scan chain|^scan shift:" "$work/sim.log"
passed=$(grep -c "^pass scan chain" "$work/sim.log")
[ $status -eq 0 ] && [ "$passed" -eq 16 ] || fail "$passed of 16 chains shift back, see $work/sim.log"
echo "pass scan shift: 16 chains"
