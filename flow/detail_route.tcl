# Detailed routing, with diode repair until no antenna rule is broken
source flow/setup.tcl
load_design $build/5_1_groute.odb

# The router takes more threads than the other stages, pinned all the same.
set_thread_count $::env(ROUTE_THREADS)
source flow/route_layers.tcl

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1

# Diodes for the nets that the detailed routes leave over an antenna rule,
# then the router again on what changed, five rounds at most.
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
}
check_antennas

source flow/fill.tcl
global_connect
check_supply_pins
write_db $build/5_2_route.odb
