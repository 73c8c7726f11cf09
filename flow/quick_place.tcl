# First global placement, wirelength only, as the ground for the fanout trees
source flow/setup.tcl
load_design $build/2_6_power.odb
read_flow_constraints

global_placement -density 0.35 -pad_left 1 -pad_right 1
write_db $build/3_0_quick.odb
