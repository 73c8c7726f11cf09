# Global placement, timing-driven
source flow/setup.tcl
load_design $build/3_0_fanout.odb
read_flow_constraints

# Logic is about 20% of the region between the columns, so a target density
# of 0.5 keeps each unit compact. Each timing-driven step runs a full
# repair_design; with scan_en and the core reset already on their trees it
# has only ordinary nets left, and one step at 30% overflow is enough.
# The timing-driven step's repair only weights the nets: its buffers, put in
# while the cells are still spread out, ended up in chains on short wires
# (eight buf_2 on one input path, 2.8 ns), so none is kept and the repair
# after placement buffers the final wires.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -keep_resize_below_overflow 0 -density 0.5 -pad_left 1 -pad_right 1

# supplies of the buffers that placement kept
global_connect
check_supply_pins
write_db $build/3_1_global.odb
