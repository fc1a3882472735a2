#!/bin/bash
# Usage: scripts/reset_check.sh NETLIST_OR_DATABASE WORK_DIR
set -o pipefail
subject=$1
work=$2
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL reset check: $*"
  exit 1
}

[ -f "$subject" ] || fail "no netlist or database '$subject'"
[ -n "$work" ] || fail "no work folder given"
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/{netlist.v,cells.v,sim,netlist.log,build.log,sim.log}

# NETLIST
case "$subject" in
  *.odb)
    netlist=$work/netlist.v
    RESET_DB=$subject RESET_NETLIST=$netlist timeout 1800 openroad -no_init -exit -threads 1 scripts/reset_check.tcl \
      > "$work/netlist.log" 2>&1 || fail "netlist from $subject, see $work/netlist.log"
    ;;
  *.v) netlist=$subject ;;
  *) fail "'$subject' is neither a netlist nor a database" ;;
esac

# CELL MODELS FROM LIBERTY
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group"
  done
done > "$work/cells.ys"
echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"

# BUILD AND RUN
timeout 3600 iverilog -g2012 -s reset_check_tb -o "$work/sim" \
  "$work/cells.v" tests/cases/icg_cells.v models/*.sv "$netlist" scripts/reset_check.sv \
  > "$work/build.log" 2>&1 || fail "Icarus build, see $work/build.log"
timeout 3600 vvp -n "$work/sim" > "$work/sim.log" 2>&1
status=$?
grep -E "^(pass|FAIL) reset|^reset check:" "$work/sim.log"
passed=$(grep -c "^pass reset" "$work/sim.log")
[ $status -eq 0 ] && [ "$passed" -eq 9 ] || fail "$passed of 9 control outputs known, see $work/sim.log"
echo "pass reset check: $netlist"
