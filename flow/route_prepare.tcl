# Diodes against the global routes, ahead of detailed routing
source flow/setup.tcl
load_design $build/5_1_repaired.odb
source flow/sram_antenna.tcl
source flow/route_layers.tcl

# A 30% margin, since the detailed routes differ from the global ones
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
check_placement -verbose

global_connect
check_supply_pins
write_db $build/5_1_groute.odb
