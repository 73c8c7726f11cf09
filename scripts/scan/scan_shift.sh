#!/usr/bin/env bash
# Scan shift simulation of a stitched urm netlist, with Icarus Verilog
# Seen to fail on a copy of the stitched netlist (3_4_stitch) whose chain 3 skips its first flop (SCD of u_page_pool.link[26] on scan_chain_3_in), with 36 of 64 bits wrong and the output one cycle early.
set -uo pipefail

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

# inputs
[ $# -eq 2 ] || fail "usage: scripts/scan/scan_shift.sh NETLIST.v SCAN_CHAINS_REPORT"
netlist=$(realpath -m "$1")
chains_report=$(realpath -m "$2")
cd "$(dirname "$0")/../.." || fail "cannot enter the project root"
[ -s "$netlist" ] || fail "missing netlist: $netlist"
[ -s "$chains_report" ] || fail "missing chain report: $chains_report"
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -s "$file" ] || fail "missing cell model: $file"
done

# chain lengths
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep -E "^$chain[[:space:]]" "$chains_report")
  [ "$(printf '%s\n' "$line" | grep -c .)" -eq 1 ] || fail "chain $chain: expected one line in $chains_report"
  read -r _ domain length _ <<< "$line"
  [[ "$length" =~ ^[1-9][0-9]*$ ]] || fail "chain $chain: bad length '$length' in $chains_report"
  plusargs+=("+length$chain=$length" "+domain$chain=$domain")
done

tag=$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
work=build/scan/$tag
mkdir -p "$work" || fail "cannot create $work"

# SRAM models
# The OpenRAM models carry no timescale and their #3 read delay is meant in
# ns, so each copy gets one. Icarus rejects the use of mem in the VERBOSE
# messages ahead of its declaration, so the copy declares it first.
models=()
for master in $(grep -oE '^\s*sky130_sram_\w+' "$netlist" | tr -d ' ' | sort -u); do
  source_model=$srams/$master.v
  [ -s "$source_model" ] || fail "missing SRAM model: $source_model"
  { echo '`timescale 1ns / 1ps'; sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/parameter T_HOLD = /a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$source_model"; } > "$work/$master.v"
  grep -q 'parameter VERBOSE = 0 ;' "$work/$master.v" || fail "VERBOSE not found in $source_model"
  [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/$master.v")" -eq 1 ] || fail "mem declaration not moved in $work/$master.v"
  models+=("$work/$master.v")
done

# compile
# Only the flops carry a delay (#1) in the functional models, so clock tree
# and hold buffers add no skew here. The run checks connectivity, not hold.
iverilog -V 2>&1 | head -n 1
timeout 600 iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s urm_scan_tb -o "$work/scan.vvp" \
  scripts/scan/urm_scan_tb.sv "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
  > "$work/compile.log" 2>&1
status=$?
head -n 20 "$work/compile.log"
[ $status -eq 0 ] || fail "compile failed with status $status, see $work/compile.log"

# simulate
timeout 900 vvp -n "$work/scan.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
grep -E '^(reset released|chain |  chain )' "$work/run.log"
echo "run time: $SECONDS s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
[ "$(grep -c '^chain .* PASS$' "$work/run.log")" -eq 8 ] || fail "see $work/run.log"
grep -qx 'SCAN PASS' "$work/run.log" || fail "see $work/run.log"
echo "SCAN PASS"
