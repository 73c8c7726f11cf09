==============================================================
Route-13: shift balance after the repair, the release run
==============================================================

Route-13 started from an empty build folder on a clean clone of commit
0f7a82e, at the default 8 threads (14 for the detailed router), and took
the flow's fixes as they landed: the stages up to the stitched scan chains
ran on 0f7a82e, the tree and the repair against the global routes on
2cbbab3, the diodes before detailed routing and detailed routing on
3924961, and the diode round, the final database, `make signoff` and `make
handoff` on 54662c4. Since make redoes a stage when the content of one of
its inputs changes, every stage ran from inputs whose content is
54662c4's. It is the run that release 1.0, the README, the pending list
and the hand-off documents quote.

What changed and why
====================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason (route-12)
     - Where
   * - The shift-mode balance runs again at the end of the global route
       stage, on the repaired design's global routes
     - the repair after the tree buffered scan_clk's branch to clk_up's mux,
       and shift failed removal by 1.029 ns and hold by 0.714 ns at ss
     - flow/clock_measure.tcl, flow/global_route.tcl, flow/clock_tree.tcl
   * - Slew repair once more after the setup and hold repair of the global
       route stage
     - that stage's setup repair removed 236 buffers and left 106 pins over
       the slew limit at its own estimate, the nets that led the 447
       extracted at ss
     - flow/global_route.tcl
   * - Hold repair to 0.12 ns at the global route estimate
     - +0.050 ns there became -0.020 ns at ff extracted on one input path
     - flow/global_route.tcl
   * - The diode round unroutes every net that reaches a reset pin before
       each rerun of the router, three rounds at most
     - the round stopped with DRT-1231 on flops' reset pins on route-10 and
       route-12; the probe with the reset nets unrouted got through
     - flow/diode_round.tcl
   * - Diodes before detailed routing at a 40% margin
     - route-13's first try at 50% stopped in the global router (below)
     - flow/route_prepare.tcl
   * - The diode round writes its routes and fill runs in a session of its
       own
     - route-13's first diode round failed in fill after three good rounds
       (below)
     - flow/diode_round.tcl, flow/route_fill.tcl, Makefile

Probes before the run
=====================

The shift balance at the end of the global route stage was first run by
hand on route-12's repaired database (5_1_repaired.odb), after routing it
globally again. It found the three domains as route-12's extracted shift
timing had them, clk_up late, and brought them within 0.15 ns with three
delay cells:

::

   shift: clk_core registers 3.511 ns, clk_cfg 3.651 ns, clk_up 4.321 ns
   shift: route_scan_delay_core_0 is clkdlybuf4s25_1
   shift: route_scan_delay_cfg_0 is clkdlybuf4s25_1
   shift: clk_core registers 4.093 ns, clk_cfg 4.272 ns, clk_up 4.311 ns
   shift: route_scan_delay_core_1 is clkbuf_1
   shift: clk_core registers 4.422 ns, clk_cfg 4.272 ns, clk_up 4.311 ns

The tree stage with its shift balance moved into the shared file gave
route-12's log again to the digit on route-12's stitched database.

The ECO stage had never run. A probe of it on route-12's routed database,
with the parasitics that route-12's sign-off had extracted, first sat for
over 15 minutes in the legalisation after the repair, because the fill
stage's decap cells are ordinary cells to remove_fillers and left no room.
With every fill-stage cell removed first, the repair ran through. By the
resizer's own figures, which take the extracted parasitics for the nets it
left alone and wire-load estimates for the nets it changed, setup at ss
went from -1.145 to -0.178 ns (695 cells sized up, 8 cloned), hold at ff
from -0.061 to +0.057 ns with 32 buffers, and the slew repair found 271
pins and then 36 over the limit. The router, at 6 threads, came down from
62,164 markers after its first pass to 1,375 after the tenth, in about 50
minutes, and the probe was then stopped to give route-13's detailed
routing the cores. No extracted figure of an ECO database exists, so the
ECO stays outside make signoff.

The global router's stop
========================

Route-13's first try at the diode stage before detailed routing, at the
50% margin that route-12 used, stopped after the first diodes:

::

   [INFO GRT-0015] Inserted 4773 diodes.
   [ERROR GRT-0183] Net u_async_fifo.g_entry\[4\].u_clock_gate.gated_clk_copy_21: heap underflow during 3D maze routing.
   Error: route_prepare.tcl, 16 GRT-0183

Two probes ran on the same repaired database. Routing it globally again
before the repair got past that point but still had 38 nets over the rule
after five rounds. At a 40% margin the stage ended with one net over the
rule, after 3,619 diodes and 5,168 jumpers. The flow now uses 40%, since
the margin made little difference after detailed routing before (592 nets
at 30% on route-10, 541 at 50% on route-12).

Route-13
========

Every stage up to the repair after the tree gave route-12's figures again
to the digit, since neither RTL nor those stages' scripts changed.

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core unless named)
     - route-12
     - route-13
   * - synthesis
     - 88,375 cells, 698,700 um2
     - the same
   * - placement repair, ideal clocks
     - -4.776 / TNS -3,430.2
     - the same
   * - tree, placement estimate: clk_core sinks min / mean / max
     - 2.193 / 3.128 / 4.196
     - the same
   * - after the tree and its repair
     - -1.252 / TNS -308.5, hold +0.056
     - the same
   * - global route, 0.2 reserve
     - 0 overflow, 53.9% of all tracks, 12.65 m of wire
     - the same
   * - after the repair against the global routes
     - -1.455 / TNS -46.4, hold +0.050
     - -1.432 / TNS -48.1, hold +0.120
   * - pins over the slew limit at that estimate
     - 106, worst 1.43 ns
     - 13, worst 1.01 ns (a context SRAM data input)
   * - shift mode, register means clk_core / clk_cfg / clk_up
     - not balanced after the repair
     - 3.489 / 3.649 / 4.326 ns before, 4.638 / 4.652 / 4.615 ns after six
       delay cells
   * - diodes and jumpers before detailed routing
     - 50% margin: 5,526 diodes, 7,199 jumpers, 1 net left
     - 40% margin: 3,619 diodes, 5,168 jumpers, 1 net left
   * - detailed routing
     - 251,605 to 3 markers in 13 passes, 1 h 04 min
     - 230,179 to 0 markers in 19 passes, 1 h 02 min
   * - nets over an antenna rule after detailed routing
     - 541
     - 582
   * - diode round
     - stopped with DRT-1231, no diodes
     - 582 to 45 to 8 to 4 nets in three rounds (1,031, 122 and 36
       diodes), the router at 0 markers after each round

The first pass through the diode round did all three rounds and then
failed in fill:

::

   [INFO ANT-0002] Found 4 net violations.
   fill_1 beside tie cells: 82
   [INFO DPL-0001] Placed 276401 filler instances.
   [WARNING DPL-0005] Overlap check failed (82).
    TIE_FILL_0 (sky130_fd_sc_hd__fill_1) overlaps FILLER_15_947 (sky130_fd_sc_hd__fill_1)
   [ERROR DPL-0033] detailed placement checks failed.

The legaliser had been set up when the diodes were placed, before the
fill_1 cells beside the tie cells were made, so filler_placement did not
see them. The flow went on as written with fill on the detailed routes
alone, and its sign-off was stopped. The round now writes its routes and
route_fill.tcl fills them in a new session, and the stage ran again from
the same detailed routes (commit 54662c4). The ECO stage still fills in
the session of its repair and has the same weakness.

Sign-off on route-13
====================

`make signoff` ran `signoff run signoff/urm.toml -j 8` on the final
database. The verdict and the figures by check:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - route-12
     - route-13
   * - slack, setup at ss
     - -1.145 ns, 789 endpoints, TNS -135.1 ns
     - -1.036 ns, 902 endpoints, TNS -143.8 ns
   * - slack, hold
     - -0.020 ns at ff (s0_axis_tkeep[2] into an intake FIFO entry)
     - -0.051 ns at ss, tt and ff on the same path
   * - slack, scan_out output budget
     - -0.117 ns (scan_out[0])
     - -0.111 ns (scan_out[0]) and -0.107 ns (scan_out[1])
   * - slack, shift mode at ss
     - removal -1.029 ns from rst_up_n, hold -0.714 ns into the FIFO's
       write-pointer synchroniser
     - removal -0.512 ns from rst_core_n and -0.457 ns from rst_cfg_n into
       their synchronisers, hold -0.196 ns on s0_axis_tkeep[2]
   * - electrical, slew at ss
     - 447 pins, worst 1.489 ns
     - 134 pins, worst 0.988 ns (a context SRAM data input); none at tt
   * - electrical, capacitance
     - passes
     - one SRAM output at 27.76 fF (at most 27.56)
   * - clocks, clock pin slew at tt
     - passes
     - passes
   * - clocks, clk_core port registers from the mean at ss
     - 1.214 ns
     - 1.246 ns (0.701 ns at tt)
   * - antenna
     - 541 nets
     - 4 nets
   * - routing
     - 3 markers, 3 shorts
     - every item passes, 0 markers (the check failed only on the pending
       row that 54662c4 still held for it; see below)
   * - lvs
     - 10 of 11 items, 1 short
     - every item passes (failed likewise only on its stale pending row)
   * - drc
     - 0 errors (density not checked)
     - 0 errors (density not checked)
   * - ir
     - 0.50% on vccd1, 0.51% on vssd1 (estimate, 218 mW)
     - 0.50% on vccd1, 0.51% on vssd1 (estimate, 217.7 mW)

The verdict:

::

   SIGNOFF FAIL urm (not signed off): 23 passed; failed: routing, lvs, record; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Routing, LVS and the record check failed on the project's own files, not
on the layout. Every routing and LVS item passed, and each check failed
only because the pending list of 54662c4 still held a row for it
("nothing fails under the pending row urm:routing: remove the row"). The
record check failed because runs/signoff.csv held route-12's figures
(hold -1.029 ns recorded, -0.512 ns now). Both rows are removed. The
routing and LVS checks were run again on the same database with the new
pending list (routing 5 of 5 and LVS 11 of 11 items passed), and a run of the checks that carry the
recorded figures with --record renewed runs/signoff.csv.

Slew is now led by the context SRAM data inputs and the context SRAM
clock buffers' inputs, which the repair does not reach: the SRAM pins are
held to the SDC's limit in place of their own, and the clock buffers belong
to the tree. The read-ahead queue's fanout buffers, which led route-12's
list, are gone from it.

The shift balance met its own aim, the three domains' register means
within 0.04 ns at the global route estimate, but it got there by delaying
clk_core and clk_cfg behind clk_up. Removal is a hold-type check against
an input delay fixed at the port, so every delay cell in front of a
domain's mux makes its synchroniser's removal worse, and clk_core's and
clk_cfg's synchronisers now miss it where route-12 missed it on clk_up's.
The input hold on s0_axis_tkeep[2] got worse in shift for the same reason.
The cause is the same in both runs: scan_clk reaches clk_up's mux late over
the buffered wire to the east edge. What follows from this is to drive that
wire as a planned branch that reaches the mux as early as the others,
instead of delaying the others.

The one functional hold miss is an input, s0_axis_tkeep[2], into an intake
FIFO entry whose clock arrives 1.2 ns after the clk_core mean at ss, which
is the same tree lateness as the port skew row. The hold margin of 0.12 ns
at the estimate did not reach it.

The worst paths of every mode, corner and check are in
route13_worst_paths.txt beside this record. The setup misses keep route-12's
classes: the intakes' FIFO count into the page writer (-1.036 ns), page
close into the pool's link table (-0.870 ns), m_axis_tready into the uplink
registers (-0.928 ns) and the beat builder (-0.853 ns).

Own checks and hand-off
=======================

The own checks ran on the final database with the sign-off run's extracted
parasitics. The scan shift passed through all eight chains and the
four-state check passed. The clock report failed at both corners, with
route-12's tree: at ss clk_core reaches its sinks 2.266 to 4.594 ns after
the port (mean 3.285 ns), with 1.751 ns of skew outside the schedule and
the context SRAM clocks -0.419 to +0.505 ns off their plan (estimate); at
ff the skew is 0.631 ns. clk_cfg stands -0.074 ns from the clk_core mean at
ss and the delay cells are 0.70% of the cell area.

`make handoff` built every view from route-13's final database and read
them back: the abstract has 497 pins (west 204, east 162, north 129, none
south), and the Liberty models match the flat block within their stated
tolerance at ss, tt and ff (READBACK PASS at each).

Not run or not checked
======================

* The ECO stage on route-13's routes. Its probe on route-12 was stopped in
  detailed routing, so make signoff does not run it.
* The congestion map was not drawn again, since route-13's database up to
  the global route is route-12's to the digit (congestion_route12.png).
* The DRC deck's density rules, as on every run.
* A second `make signoff` from a clean checkout of the tagged commit. The
  tag adds documents, the pending list and runs/signoff.csv to 54662c4's
  flow, so no stage input changes.
