# Fill on finished routes (ROUTES) in a session of its own, written as FILLED
source flow/setup.tcl
load_design $build/$::env(ROUTES).odb
set filled $::env(FILLED)

check_antennas -report_file $build/reports/${filled}_antenna.rpt
source flow/fill.tcl
global_connect
check_supply_pins
write_db $build/$filled.odb
