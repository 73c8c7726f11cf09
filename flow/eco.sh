#!/usr/bin/env bash
# ECO round on the routed database, then the choice between its output and its input
set -uo pipefail
openroad="openroad -no_init -no_splash -exit"
input=$BUILD/5_2_route.odb
output=$BUILD/6_1_eco.odb
report=$BUILD/reports/eco.txt
logs=$BUILD/logs
checked=$BUILD/eco/output
rm -rf $BUILD/6_1_eco_routes.odb $BUILD/6_1_eco_filled.odb $logs/6_1_eco_*.log $checked
mkdir -p $checked

# input's figures, beside the round
DATABASE=$input $openroad flow/eco_judge.tcl > $logs/6_1_eco_judge_input.log 2>&1 &
judge=$!

# round and fill
# When the round fails, leaves router markers or more antenna nets than it
# found, or runs past ECO_TIMEOUT, the final database takes the routes
# before it and eco.txt says why, so make signoff always ends.
if timeout --kill-after=1m $ECO_TIMEOUT $openroad flow/eco.tcl > $logs/6_1_eco.log 2>&1 \
    && ROUTES=6_1_eco_routes FILLED=6_1_eco_filled $openroad flow/route_fill.tcl > $logs/6_1_eco_fill.log 2>&1; then
  { echo "ECO finished"; grep -E '^(ECO |router markers|nets over the antenna)' $logs/6_1_eco.log; } > $report
else
  status=$?
  { echo "ECO FAILED (exit $status, 124 is the time limit of $ECO_TIMEOUT), the final database takes the routes before it:"
    cat $logs/6_1_eco.log $logs/6_1_eco_fill.log 2>/dev/null \
      | grep -E '\[(ERROR|WARNING) (DRT|ANT|GRT|DPL|RSZ)|^Error|^(ECO |router markers|nets over the antenna)' \
      | grep -v DRT-0349 | tail -n 20; } > $report
  wait $judge
  cp $input $output
  exit 0
fi

# output's figures
# The resizer judged its changes with wire-load estimates, and the routes
# that they got can differ by far (route-17: -0.220 ns by its estimate,
# -1.324 ns at sign-off), so the output is extracted again and compared
# with the input before it is taken.
for corner in ss_100C_1v60 ff_n40C_1v95; do
  HANDOFF=$checked CORNER=$corner DATABASE=$BUILD/6_1_eco_filled.odb \
    $openroad flow/handoff/extract.tcl > $logs/6_1_eco_extract_$corner.log 2>&1
done
DATABASE=$BUILD/6_1_eco_filled.odb SPEF_SLOW=$checked/urm_ss_100C_1v60.spef SPEF_FAST=$checked/urm_ff_n40C_1v95.spef \
  $openroad flow/eco_judge.tcl > $logs/6_1_eco_judge_output.log 2>&1
wait $judge

if python3 flow/eco_choice.py $logs/6_1_eco_judge_input.log $logs/6_1_eco_judge_output.log >> $report; then
  cp $BUILD/6_1_eco_filled.odb $output
else
  cp $input $output
fi
