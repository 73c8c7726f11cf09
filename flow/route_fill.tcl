# Fill on the detailed routes as they stand, for a failed diode round
source flow/setup.tcl
load_design $build/5_2_droute.odb

check_antennas -report_file $build/reports/5_2_antenna.rpt
source flow/fill.tcl
global_connect
check_supply_pins
write_db $build/5_2_route.odb
