#!/usr/bin/env bash
# Four-state X check of a urm netlist after reset, with Icarus Verilog
# Seen to fail on a copy of build/urm2/1_synth.v with RESET_B of the g_channel[0].u_intake.fifo_count[3] flop tied to 1'b1 (s0, s2, s3 tready and m_axis_tvalid X).
set -uo pipefail

verdict=XCHECK
source "$(dirname "$0")/../gate_sim/icarus.sh" || { echo "missing scripts/gate_sim/icarus.sh"; echo "XCHECK FAIL"; exit 1; }

# inputs
[ $# -eq 1 ] || fail "usage: scripts/xcheck/xcheck.sh NETLIST.v"
netlist=$(realpath -m "$1")
cd "$(dirname "$0")/../.." || fail "cannot enter the project root"
[ -s "$netlist" ] || fail "missing netlist: $netlist"
find_models

make_work xcheck
compile_bench urm_xcheck_tb scripts/xcheck/urm_xcheck_tb.sv xcheck.vvp

# simulate
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
sed -n '/^reset released/,/^XCHECK/p' "$work/run.log" | grep -v '^XCHECK'
collisions=$(grep -c 'WARNING: Writing and reading' "$work/run.log")
echo "SRAM same-address read and write warnings: $collisions"
echo "run time: $SECONDS s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
grep -qx 'XCHECK PASS' "$work/run.log" || fail "see $work/run.log"
echo "XCHECK PASS"
