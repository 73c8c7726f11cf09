# Placement repair: port buffers, ties, slew and load
source flow/setup.tcl
load_design $build/3_1_global.odb
read_flow_constraints

# a buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# one tie cell per load, next to it
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# Setup is repaired once the clock trees are built; here repair_timing took
# over ten minutes on ideal clocks without reaching its first pass.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max -digits 3
report_tns -digits 3

global_connect
check_supply_pins
write_db $build/3_2_repair.odb
