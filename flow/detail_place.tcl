# Detailed placement and legality
source flow/setup.tcl
load_design $build/3_2_repair.odb

# One free site beside every cell, and the tie cells' padding (setup.tcl)
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
write_db $build/3_3_detail.odb
