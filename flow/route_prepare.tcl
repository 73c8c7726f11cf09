# Diodes against the global routes, ahead of detailed routing
source flow/setup.tcl
load_design $build/5_1_repaired.odb
source flow/sram_antenna.tcl
source flow/route_layers.tcl

# The guides are the repair's own routes at the 0.2 reserve. Routed again
# with 0.6 and 0.45 on met1 and met2 they overflowed by 55,013 on route-5, and
# with 0.45 and 0.35 by 2,764, so the placement's demand has to fall before
# the reserve can rise.

set_padding
# Route-10's detailed routes broke the rule on 592 nets (worst ratio 526
# against 400) after diodes at a 30% margin, and the round after detailed
# routing could not finish, so the diodes go in here at a 50% margin.
repair_antennas -iterations 5 -ratio_margin 50
check_antennas
check_placement -verbose

global_connect
check_supply_pins
write_db $build/5_1_groute.odb
