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
# Route-10's detailed routes broke the rule on 592 nets after diodes at a
# 30% margin here and route-12's on 541 at 50%, so the margin changes little
# after detailed routing, where the diode round takes over. At 50% the
# global router stopped on route-13's repaired design with GRT-0183 (heap
# underflow in its maze routing, on a gated clock net of the FIFO) after
# the first diodes; at 40% the stage ends with one net left.
repair_antennas -iterations 5 -ratio_margin 40
check_antennas
check_placement -verbose

global_connect
check_supply_pins
write_db $build/5_1_groute.odb
