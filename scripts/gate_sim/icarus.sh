# Icarus set-up shared by the gate-level checks, sourced after $verdict is set

fail() {
  echo "$1"
  echo "$verdict FAIL"
  exit 1
}

# tools and cell models
find_models() {
  for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool: $tool"
  done
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
  for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -s "$file" ] || fail "missing cell model: $file"
  done
}

# work folder, named after the netlist's folder and file
make_work() {
  work=build/$1/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
  mkdir -p "$work" || fail "cannot create $work"
}

# SRAM models and compile
compile_bench() {
  local top=$1 bench=$2 image=$3 master source_model status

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

  # Only the flops carry a delay (#1) in the functional models, so clock tree
  # and hold buffers add no skew here. The runs check logic, not hold.
  iverilog -V 2>&1 | head -n 1
  timeout 600 iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -I scripts/gate_sim -s "$top" -o "$work/$image" \
    "$bench" "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
    > "$work/compile.log" 2>&1
  status=$?
  head -n 20 "$work/compile.log"
  [ $status -eq 0 ] || fail "compile failed with status $status, see $work/compile.log"
}
