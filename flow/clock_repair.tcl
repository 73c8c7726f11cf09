# Timing repair with the built trees
source flow/setup.tcl
load_design $build/4_1_clock.odb

# The port budgets count from the trees' mean arrival once they are built.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set_padding
repair_stage 0.05
source flow/sram_pins.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
check_supply_pins
write_db $build/4_2_repair.odb
