# Fill on the routes of the diode round, or on the detailed routes as they
# stand when the round fails
source flow/setup.tcl
load_design $build/$::env(ROUTES).odb

check_antennas -report_file $build/reports/5_2_antenna.rpt
source flow/fill.tcl
global_connect
check_supply_pins
write_db $build/5_2_route.odb
