# Extracted figures of a routed database in the functional mode, for the ECO's choice
# Any missing file or figure stops the session, and the choice then keeps
# the ECO's input.
source flow/setup.tcl
load_design $::env(DATABASE)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
foreach {corner file} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
  if {![file exists $file]} {
    error "no extracted parasitics for the $corner corner: $file"
  }
  read_spef -corner $corner $file
}
set setup [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
set failing [sta::endpoint_violation_count max]
set antenna [check_antennas]
foreach value [list $setup $tns $hold $slew $cap $failing $antenna] {
  if {![string is double -strict $value]} {
    error "figure not computed: $value"
  }
}
puts [format "JUDGE setup %.3f tns %.3f endpoints %d hold %.3f slew %d cap %d antenna %d" \
  $setup $tns $failing $hold $slew $cap $antenna]
