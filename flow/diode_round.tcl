# Diodes for the nets that the detailed routes leave over an antenna rule,
# then the router again on what changed, five rounds at most, and fill
source flow/setup.tcl
load_design $build/5_2_droute.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/route_layers.tcl
set_padding

for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_2_diode_drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $build/reports/5_2_antenna.rpt

source flow/fill.tcl
global_connect
check_supply_pins
write_db $build/5_2_route.odb
