# Global placement, timing-driven
source flow/setup.tcl
load_design $build/2_6_power.odb
read_flow_constraints

# Logic is about 15% of the free core, so a target density of 0.5 keeps
# each unit compact without crowding the channel mouths. Each timing-driven
# step runs a full repair_design, about an hour on the synthesised netlist
# of 69,000 cells, so there is only one, once the overflow is down to 30%.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -density 0.5 -pad_left 1 -pad_right 1

# supplies of the buffers that placement kept
global_connect
check_supply_pins
write_db $build/3_1_global.odb
