#!/usr/bin/env bash
# Scan shift simulation of a stitched urm netlist, with Icarus Verilog
# Seen to fail on a copy of the stitched netlist (3_4_stitch) whose chain 3 skips its first flop (SCD of u_page_pool.link[26] on scan_chain_3_in), with 36 of 64 bits wrong and the output one cycle early.
# Seen to fail on route-13's final netlist with a copy of the bench that pulls the resets low for one cycle in mid-shift: the reset check and all eight chains fail.
set -uo pipefail

verdict=SCAN
source "$(dirname "$0")/../gate_sim/icarus.sh" || { echo "missing scripts/gate_sim/icarus.sh"; echo "SCAN FAIL"; exit 1; }

# inputs
[ $# -eq 2 ] || fail "usage: scripts/scan/scan_shift.sh NETLIST.v SCAN_CHAINS_REPORT"
netlist=$(realpath -m "$1")
chains_report=$(realpath -m "$2")
cd "$(dirname "$0")/../.." || fail "cannot enter the project root"
[ -s "$netlist" ] || fail "missing netlist: $netlist"
[ -s "$chains_report" ] || fail "missing chain report: $chains_report"
find_models

# chain lengths
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep -E "^$chain[[:space:]]" "$chains_report")
  [ "$(printf '%s\n' "$line" | grep -c .)" -eq 1 ] || fail "chain $chain: expected one line in $chains_report"
  read -r _ domain length _ <<< "$line"
  [[ "$length" =~ ^[1-9][0-9]*$ ]] || fail "chain $chain: bad length '$length' in $chains_report"
  plusargs+=("+length$chain=$length" "+domain$chain=$domain")
done

make_work scan
compile_bench urm_scan_tb scripts/scan/urm_scan_tb.sv scan.vvp

# simulate
timeout 900 vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
grep -E '^(reset released|chain |  chain )' "$work/run.log"
echo "run time: $SECONDS s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
[ "$(grep -c '^chain .* PASS$' "$work/run.log")" -eq 8 ] || fail "see $work/run.log"
grep -qx 'SCAN PASS' "$work/run.log" || fail "see $work/run.log"
echo "SCAN PASS"
