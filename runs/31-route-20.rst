======================================================
Route-20: the global route stage completes on tree-7
======================================================

Route-20 is route-19 again, row AH's RTL (46d61ec) with tree-7, built
with `make` on commit 535a75e at 8 threads from synthesis to the global
route stage, whose RTL and flow up to the tree equal route-19's. The stage
stopped as route-19's last attempt did, and then ran with the fix below
(commit 7e55d4c) from the same tree database. Figures are the flow's own
estimates at ss with typical-only SRAM views.

The stop
========

The synthesis, placement, tree and first global route repeated route-19's
exactly: 91,342 cells, no overflow after the congestion rounds (51.30% of
the tracks, 12.17 m of wire), -1.232 ns before the repair and -0.219 ns
(TNS -0.394 ns) with hold at -0.001 ns after it. The shift balance added
one clkbuf_1 to clk_up's scan branch, and its incremental route left its
overflow to the detailed router. Then::

    shift hold, round 0: 6 data pins within 0.2 ns
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 122 EST-0104

The shift hold step put its delay cells in with insert_buffer, a command
of the resizer, between the incremental route's start and end. The shift
balance, which runs inside the same kind of incremental route a step
earlier, makes its cells in OpenDB and never stopped. The cause inside the
tool was not traced.

The fix
=======

The shift hold step now makes its delay cells in OpenDB as the shift
balance does: a cell beside the register, a new net to its data pin, and
the old net to the cell's input. The incremental route then routes both
nets. On the same tree database the stage ran through:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - shift balance
     - clk_core registers 3.432 ns, clk_cfg 3.307 ns, clk_up 3.270 ns
       before and 3.441 ns after one clkbuf_1 in clk_up's scan branch
   * - shift hold, round 0
     - six synchroniser inputs within 0.2 ns (0.139 to 0.197 ns), a buf_1
       before each
   * - shift hold, round 1
     - one, u_sync_write_seen's (0.195 ns), a buf_1 before it
   * - shift hold, round 2
     - none
   * - last incremental route
     - GRT-0115, one gcell over by one track (vertical, capacity 12,
       usage 13), on nets that include clock_up_quadrant_0 and its pair 1,
       which carry the clock_trunk rule

The congestion report holds only the last incremental route's gcells, so
the one gcell is what the stage leaves to the detailed router. The
overflow of the repair's own incremental route was not recorded
(design review row CT-11.2).

Synchronisers into clk_core
===========================

Design review row CT-11.5 found that the step takes only clk_up data pins,
while route-18's sign-off missed shift hold at ff by 0.018 ns into
u_sync_read_gray's first stage. The step now also takes the first stage of
each synchroniser on the clk_core side (six flops). On the same tree
database (the flow of commit bfae19c, at 4 threads), round 0 found 12 data pins
within 0.2 ns, among them read_gray's first stages at 0.045, 0.055, 0.066
and 0.140 ns and read_seen's and read_run's at 0.142 and 0.188 ns. Rounds 1
and 2 buffered read_gray's again (five and three pins, each a buf_1), and
round 3 found none. The last incremental route left the same gcell over by
one track. Whether the buffers hold at ff once extracted is not known
until a routed run.

Detailed routing
================

Route preparation and detailed routing ran on the stage's database with the
flow's scripts by hand, outside make, at 10 threads beside other runs.
Route preparation inserted 3,320 and then 335 diodes. The router's markers:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Elapsed
   * - first route
     - 225,128
     - 31 min
   * - optimisation 1
     - 168,990 (114,985 met1 shorts)
     - 30 min
   * - optimisation 2
     - 163,952
     - 28 min
   * - optimisation 3
     - 43,633 (24,160 met1 shorts)
     - 37 min
   * - optimisation 4
     - 19,148
     - 15 min
   * - optimisation 5
     - 12,247
     - 12 min

The router was still running when this record was written.

Not run
=======

The diode round, the antenna pin step, the ECO and sign-off. The RTL on
main has changed since (the completion queue by head page, the latency
check and the uplink FIFO's clocked reset), so route-20 will not be signed
off.
