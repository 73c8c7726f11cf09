===========================================================
Route-14: the RTL paths at their cause, the tree by load
===========================================================

Route-14 is the first layout run of the RTL changes that followed release
1.0. It started from an empty build folder on a clean clone of commit
1d4127e and ran `make signoff` at 8 threads (12 for the detailed router),
beside other work, so its times are not comparable with route-13's. The
commit holds every change of the review rows V, V.1, V.2, W, X and Y, the
shift-mode reset constraint and the clock tree of tree-4. The beat builder
split (row Z) and the first free walker (rows U.3 to U.3.7) landed after it
and are in place-15 below, which ran only to placement.

What changed and why
====================

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Change
     - Reason (route-13 unless named)
     - Where
   * - Page SRAM read data registered beside the page column (row V)
     - -3.922 ns at 1,703 endpoints on the placement estimate
     - rtl/urm_uplink_reader.sv
   * - The freed page leaves the reader from a register (row V.1)
     - -4.209 ns at 816 endpoints into the link table on the placement
       estimate
     - rtl/urm_uplink_reader.sv
   * - Release-queue room registered beside the crossbar (row V.2)
     - -2.409 ns into the grants on place-14a
     - rtl/urm_context_engine.sv
   * - Each intake's slot decision registered (row W)
     - -1.036 ns from the FIFO count into the page writer, extracted
     - rtl/urm_intake.sv
   * - Five link-table write ports with a close queue, a bank-link queue
       and a close hold (row X)
     - -0.870 ns from page close into the link table, extracted, and 37.8%
       of the logic region's wire in the link table's write ports
     - rtl/urm_page_pool.sv
   * - Two-beat output slice at the east ports (row Y)
     - -0.928 ns from m_axis_tready into the port registers, extracted
     - rtl/urm_async_fifo.sv
   * - Resets held inactive in shift mode by case analysis, with the scan
       protocol stated
     - shift removal -0.512 ns into the core and cfg reset synchronisers
     - constraints/shift.sdc, scripts/scan/urm_scan_tb.sv
   * - H-tree cut by load, SRAM branches of their own, clk_up's mux at its
       root, a non-default rule on the trunks (tree-4)
     - clk_core 4.594 ns at its latest sink, 1.751 ns of skew
     - flow/clock_tree.tcl, flow/global_route.tcl

Place-14a and place-15
======================

Place-14a ran only to placement on commit d153e7b (rows V and V.1 and the
shift constraint on release 1.0's RTL) to find the next classes before the
tree. Place-15 ran to placement on commit 70539c8, which adds the beat
builder split and the first free walker to route-14's RTL. Both are
placement estimates at ss with ideal clocks, after the placement's slew
repair and before any timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - clk_core WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Worst class
   * - route-13
     - 88,383
     - -4.776
     - -3,430.2
     - about 3,000
     - intake FIFO count into the writer's merge registers
   * - place-14a
     - 88,765
     - -3.366
     - -730.0
     - 731
     - intake FIFO count into the writer's merge address
   * - route-14
     - 83,465
     - -2.060
     - -89.0
     - 177
     - the reader's beat plan (plan_last into plan_need)
   * - place-15
     - 87,070
     - -4.532
     - -456.2
     - 337
     - the reader's lane fetchers (lane_ring into lane_ring_known,
       lane_frame and descriptor_lane), new with the first free walker

None of them reaches the bar of -0.64 ns (5% of the period). Route-14's
classes that remain are the beat plan (-2.060 ns), the pool's allocation into
the intakes' slot decision (-1.814 ns), the intakes' grant loop through the
page writer (-1.452 ns), a bank's B3 into the completion queue (-1.254 ns),
the release queue's splice into the link table (-1.016 ns) and an intake's
operation into B0 (-0.754 ns). Place-15 adds the lane fetchers' ring logic,
whose ring select now feeds a 32:1 descriptor read, at -4.430 ns.

Route-14
========

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core unless named)
     - route-13
     - route-14
   * - synthesis
     - 88,383 cells, 698,700 um2
     - 83,465 cells, 691,348 um2
   * - placement repair, ideal clocks
     - -4.776 / TNS -3,430.2
     - -2.060 / TNS -89.0
   * - tree, placement estimate: clk_core sinks min / mean / max
     - 2.165 / 3.100 / 4.168
     - 2.407 / 3.216 / 3.619
   * - after the tree and its repair
     - -1.252 / TNS -308.5, hold +0.056
     - -0.262 / TNS -0.7, hold +0.047
   * - global route
     - 0 overflow, 12.65 m of wire
     - 0 overflow, 46.8% of all tracks, 11.08 m of wire
   * - after the repair against the global routes
     - -1.432 / TNS -48.1, hold +0.120
     - -0.194 / TNS -1.5, hold +0.093
   * - clock report on global routes, ss: latest sink, skew, schedule
     - 4.232 ns, 1.495 ns, -0.393 ns
     - 3.589 ns (FAIL), 0.848 ns (FAIL), -0.207 ns
   * - clock report on global routes, ff
     - skew 0.544 ns
     - 1.394 ns, skew 0.313 ns, schedule -0.083 ns, CLOCK PASS
   * - diodes before detailed routing (40%)
     - 3,619 diodes, 1 net left
     - 3,237 diodes, 1 net left
   * - detailed routing, markers after the first pass
     - 230,179
     - 189,765
   * - detailed routing
     - 0 markers after 19 passes
     - 189,765, 142,020, 136,658, 37,508, 18,530, 13,276, 10,204, 8,940,
       7,203, 5,578, 3,331 and 2,302 after the first twelve passes, still
       running when this record was written (about 2 h 20 min in, at 12
       threads on a loaded machine)

The tree on route-14's own placement did less well than tree-4 did on
route-13's placement (latest sink 3.359 ns and skew 0.619 ns there on
global routes). The latest sinks are channel 2's pending_close registers in
its intake (3.589 ns), and the earliest sink outside the schedule is page
lane 0's clk0 (2.741 ns), which sets the 0.848 ns of skew; the registers
alone span 2.856 to 3.589 ns. The timing after the global route repair is
the best of any run so far, -0.194 ns against route-13's -1.432 ns, and
106 hold buffers (0.09% of the cell area) were needed in all.

Not run or unchecked
====================

Route-14's sign-off, its own checks and its hand-off views were not run in
this session, so no extracted figure exists for this RTL, and the clock
figures above are estimates on global routes (the SRAM pins on typical-only
views). The flow of route-14 is that of commit 1d4127e: it has neither the
SRAM pin step, the antenna pin step nor the ECO stage, which landed after
it. The clock report at the tree stage and on global routes was made with
scripts/clock/clock_report.tcl on the stage databases, by hand.

After route-14
==============

The paths that route-14's placement left were then worked at their cause,
each with its review row, bench, mutants and coverage, and a slow-corner
static timing of the synthesised netlist, but none of them has been placed:
the beat plan's position in flops (row AA, 8.22 to 7.56 ns into plan_need
on the netlist), the pool's head one-hot and the intakes' decision formed
for both grants (row AB, grant loop 8.57 to 7.12 ns), the release splice
from a register (row AC) and the completion queue's turn outcomes (row AD,
B3 into the head copy from 3.838 to 5.661 ns of slack). A crossbar change for
an intake's operation into B0 was made and not taken, since three of its
mutants change only the order of grants, which the bench cannot see at the
ports. Place-15's worst class, the first free walker's lane fetchers at
-4.430 ns, then got a head register for each lane and ring, so that the
ring flag only chooses between two flops (row AE, the ring flag's arrival
on the netlist from 8.01 to 5.95 ns).

Place-16
========

Place-16 ran to placement on commit 1a3a7da, the present RTL with rows AA
to AE, at 6 threads: 91,065 cells and 748,099 um2 at synthesis, and at the
placement estimate clk_core WNS -4.445 ns, TNS -270.7 ns at 339 endpoints
(place-15: -4.532 and -456.2 at 337). The lane fetchers no longer lead from
their ring flag, but the walkers' descriptor write pointers now reach the
same registers through the head registers' valid compares, as the change
expected (-4.331 ns into lane_ring, -2.681 ns at 28 lane_head bits). Then
come the beat plan's position flops (-2.468 ns into plan_need, -2.462 ns on
page_slot's own loop), an intake's op_valid into its slot request
(-2.348 ns) and no_page into the slot decision (-1.781 ns). These are the
next classes to work on; the bar of -0.64 ns is still 3.8 ns away.

