#!/bin/bash
# Proof that the crossbar and the page writer with the shared age order
# (urm_age_order) equal their versions of commit 432dd4e, which held the
# order in each module. Run from the repository's top, outside the flow:
#
#   bash scripts/equiv/age_order.sh
#
# The clock gate cell is modelled as a wire, the same on both sides, the
# resets as synchronous, and the age order's registers are matched to the
# old ones by name (junior to the writer's served). Yosys's equiv_induct
# must prove every compared signal, or the script fails.
set -euo pipefail
base=432dd4e
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/cell.sv" <<'CELL'
module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK;
endmodule
CELL
for pair in urm_page_writer:served urm_context_crossbar:; do
  module=${pair%%:*}
  junior=${pair#*:}
  git show "$base:rtl/$module.sv" > "$work/old.sv"
  args="-D SYNTHESIS --ignore-assertions --top $module"
  names="rename u_age_order.seen seen; rename u_age_order.older older"
  if [ -n "$junior" ]; then
    names="$names; rename u_age_order.junior $junior"
  fi
  yosys -q -l "$work/$module.log" -p "
    read_slang $args rtl/urm_pkg.sv $work/cell.sv rtl/urm_clock_gate.sv $work/old.sv
    hierarchy -top $module; proc; flatten; opt_clean; async2sync; rename $module gold; design -stash gold
    read_slang $args rtl/urm_pkg.sv $work/cell.sv rtl/urm_clock_gate.sv rtl/urm_age_order.sv rtl/$module.sv
    hierarchy -top $module; proc; flatten; opt_clean; async2sync; cd $module; $names; cd ..; rename $module gate; design -stash gate
    design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert" || { grep -E 'ERROR|Unproven' "$work/$module.log" | head -5; echo "$module: NOT PROVEN"; exit 1; }
  grep -E 'equiv cells|proven' "$work/$module.log" | tail -2
  echo "$module: proven equal to $base"
done
