# Detailed routing
source flow/setup.tcl
load_design $build/5_1_groute.odb

set_routing_layers -signal met1-met5 -clock met3-met5

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 \
  -droute_end_iter 64
check_antennas

write_db $build/5_2_route.odb
