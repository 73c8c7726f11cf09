# Global placement, timing-driven
source flow/setup.tcl
load_design $build/3_0_fanout.odb
read_flow_constraints

# Logic is about 30% of the region between the columns once repaired. At a
# target density of 0.5 the pool, reader, queue and FIFO packed into the
# middle of the region's east half, and the global route after the clock
# tree overflowed there by 15,566 while the north and south of the region
# stayed empty, so the target became 0.4 and placement inflates cells where
# the routing estimate is congested. At 0.4 (route-5) the south half of the
# region still ran hot on met1 and met2 while its north third stayed cool,
# so the target is 0.35; the placer raises it to 0.39 (GPL-0302), the
# floor that the padded cells leave in the free area, and so it spreads the
# cells over the whole region (route-6). Each timing-driven step runs a full
# repair_design; with scan_en and the core reset already on their trees it
# has only ordinary nets left, and one step at 30% overflow is enough.
# The timing-driven step's repair only weights the nets: its buffers, put in
# while the cells are still spread out, ended up in chains on short wires
# (eight buf_2 on one input path, 2.8 ns), so none is kept and the repair
# after placement buffers the final wires.

# The uplink pins stand in front of the page column's middle channels, and
# the placer packed the uplink FIFO against lane 2's face between them, at
# about twice the density of the logic around it, so the global route after
# the clock tree overflowed there by 8,581 (route-23). A partial blockage
# caps the cells in front of lane 2 and the two channels beside it at 30% of
# the area while the placer runs. The legaliser takes any blockage as a hard
# one, so it is removed before the database is written.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_page_ram.* [$inst getName]]} {
    lappend lanes [$inst getBBox]
  }
}
set lanes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lanes]
set units [$block getDbUnitsPerMicron]
set fifo_guard [odb::dbBlockage_create $block \
  [expr {[[lindex $lanes 2] xMin] - round(430 * $units)}] [[lindex $lanes 1] yMax] \
  [[lindex $lanes 2] xMin] [expr {[[lindex $lanes 3] yMin] + round(70 * $units)}]]
$fifo_guard setMaxDensity 30.0

global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
  -keep_resize_below_overflow 0 -routability_driven -density 0.35 -pad_left 1 -pad_right 1

odb::dbBlockage_destroy $fifo_guard

# supplies of the buffers that placement kept
global_connect
check_supply_pins
write_db $build/3_1_global.odb
