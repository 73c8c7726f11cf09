#!/usr/bin/env bash
# Four-state X check of a urm netlist after reset, with Icarus Verilog
# Seen to fail on a copy of build/urm2/1_synth.v with RESET_B of the g_channel[0].u_intake.fifo_count[3] flop tied to 1'b1 (s0, s2, s3 tready and m_axis_tvalid X).
set -uo pipefail

fail() {
  echo "$1"
  echo "XCHECK FAIL"
  exit 1
}

# inputs
[ $# -eq 1 ] || fail "usage: scripts/xcheck/xcheck.sh NETLIST.v"
netlist=$(realpath -m "$1")
cd "$(dirname "$0")/../.." || fail "cannot enter the project root"
[ -s "$netlist" ] || fail "missing netlist: $netlist"
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -s "$file" ] || fail "missing cell model: $file"
done

tag=$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
work=build/xcheck/$tag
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
iverilog -V 2>&1 | head -n 1
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s urm_xcheck_tb -o "$work/xcheck.vvp" \
  scripts/xcheck/urm_xcheck_tb.sv "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
  > "$work/compile.log" 2>&1
status=$?
head -n 20 "$work/compile.log"
[ $status -eq 0 ] || fail "compile failed, see $work/compile.log"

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
