# Detailed placement and legality
source flow/setup.tcl
load_design $build/3_2_repair.odb

# A conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2 in the GDS.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
write_db $build/3_3_detail.odb
