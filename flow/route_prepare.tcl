# Guides for detailed routing and diodes against them
source flow/setup.tcl
load_design $build/5_1_repaired.odb
set ::clock_tree_built 1
read_flow_constraints
source flow/sram_antenna.tcl

# The timing repair ran against routes with the kit's usual 0.2 reserve, which
# left met1 and met2 near 60% of their tracks; from those guides route-5's
# detailed router still had 153,650 markers after its second pass. The guides
# are routed again with more room on met1 and met2, where the cells' pins
# need their own tracks.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15
global_route -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion_guides.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# A 30% margin, since the detailed routes differ from the global ones
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
check_placement -verbose

global_connect
check_supply_pins
write_db $build/5_1_groute.odb
