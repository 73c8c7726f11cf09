# Final database, DEF and netlist
source flow/setup.tcl
load_design $build/$::env(ROUTED).odb

global_connect
check_supply_pins
check_placement -verbose
check_antennas

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
