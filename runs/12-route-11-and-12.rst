========================================================
Route-11 and route-12: the walk loop split, diodes early
========================================================

Both runs started from an empty build folder at the default 8 threads (14
for the detailed router). Route-11 is the RTL of route-10 with the routing
stages of commit 527ec5b, and was stopped in detailed routing. Route-12 ran
`make signoff` and then `make handoff` on commit 8f03966, with the changes
below, and is the run that the README, the pending list and the hand-off
documents quote. Its stages up to the global route ran on commit 9af9d29,
whose RTL and flow differ from 8f03966's only in the router's pass bound.
Its detailed routing, started without that bound, was stopped after 20
minutes and run again from the saved global routes on 8f03966.

What changed and why
====================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason (route-10 unless named)
     - Where
   * - The pool metadata read is registered in the reader, and two walkers
       take turns at it, each stepping every second cycle (design review
       rows U to U.2)
     - setup -5.378 ns at ss on the walk loop, 56 endpoints, half of it wire
     - rtl/urm_uplink_reader.sv
   * - The context SRAMs' read data goes straight into a register of the
       bank, with the forward select, add and compare a stage later (row H)
     - setup -2.22 ns at ss on 14 bank registers behind the context column
     - rtl/urm_context_bank.sv, rtl/urm_context_engine.sv
   * - Diodes at a 50% margin after global routing; detailed routing and the
       diode round in stages of their own, the flow going on with fill on
       the detailed routes when the round stops
     - 592 nets over the antenna rule after the 30% margin; the round stopped
       with DRT-1231, so no clean checkout could reach GDS
     - flow/route_prepare.tcl, flow/detail_route.tcl, flow/diode_round.tcl,
       flow/route_fill.tcl, Makefile
   * - Slew margin 25% and capacitance margin 20% in the repair after global
       routing
     - 873 pins over 0.75 ns extracted at ss (worst 0.996 ns), where the
       estimate at a 10% margin had left 32
     - flow/global_route.tcl
   * - Level-A cells all strong (sdlclkp_4, clkbuf_8), gates of six
       registers and leaves of sixteen within 50 um, taps within 300 um and
       held under 0.25 ns when balanced
     - clock pins up to 229 ps at tt against 150 ps
     - flow/clock_leaves.py, flow/clock_tree.tcl
   * - Clock delay cells in front of the scan inputs of the earlier muxes,
       until every domain's registers meet in shift
     - shift-mode removal -1.119 ns from rst_up_n and hold -0.468 ns into the
       FIFO's write-pointer synchroniser at ss
     - flow/clock_tree.tcl

The page read register of row V passed the bench on its own but took the
last beat to the first uplink beat to 20.89 cycles with row H's stage, over
the 20 that the interface allows, so it is not in route-12.

Route-11
========

Route-11 repeated route-10's figures to the digit up to the global route
(after the tree -4.997 ns, after the repair against the global routes
-4.910 ns, TNS -655.9 ns, hold +0.050 ns, no overflow). At the 50% margin
the diode repair put in 6,048 diodes and 7,774 jumpers and left 2 nets. The
detailed router started at 229,516 markers (195,432 on route-10's guides)
and came down to 1 after 15 passes. It was then stopped by hand, because
each pass took about 6 minutes and the router's default of 64 passes would
have held the stage for hours. The bound of twenty passes dates from here.
No later stage of route-11 ran.

Route-12
========

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core unless named)
     - route-10
     - route-12
   * - synthesis
     - 82,549 cells, 653,996 um2
     - 88,383 cells, 698,700 um2
   * - placement repair, ideal clocks
     - -8.697 / TNS -2,229.2
     - -4.776 / TNS -3,430.2
   * - tree, placement estimate: clk_core sinks min / mean / max
     - 2.269 / 3.067 / 3.690
     - 2.193 / 3.128 / 4.196
   * - after the tree and its repair
     - -4.997 / TNS -2,939.1
     - -1.252 / TNS -308.5, hold +0.056
   * - global route, 0.2 reserve
     - 0 overflow
     - 0 overflow, 53.9% of all tracks, 12.65 m of wire
   * - after the repair against the global routes
     - -4.910 / TNS -655.9, hold +0.050
     - -1.455 / TNS -46.4, hold +0.050
   * - diodes and jumpers before detailed routing
     - 30% margin
     - 50% margin: 5,526 diodes, 7,199 jumpers, 1 net left
   * - detailed routing
     - 195,432 to 23 markers in 14 passes
     - 251,605 to 3 markers in 13 passes, 1 h 04 min at 14 threads
   * - nets over an antenna rule after detailed routing
     - 592
     - 541 (403 of them on met3)

The congestion map of the repaired placement's global route
(congestion_route12.png, 115,028 gcells of 7 um) has no gcell over its
capacity, the fullest at 100%, and the routed layout is routed_route12.png.

The shift balancing found the domains within 0.12 ns of each other in
shift at the placement estimate (clk_core 5.212 ns, clk_cfg 5.260 ns,
clk_up 5.330 ns) and put in no delay cell. On route-11's placement, with
route-10's RTL, the same step had put a clkdlybuf4s25_1 and a clkbuf_1 in
front of the clk_core and clk_cfg scan inputs.

The three markers left are met1 shorts of signal nets to vssd1:

::

   violation type: Short
           srcs: net:vssd1 net:net51370
           bbox = (1525.5200, 1114.9600) - (1525.6600, 1115.4400) on Layer met1
   violation type: Short
           srcs: net:_058749_ net:vssd1
           bbox = (1780.3600, 141.2000) - (1780.5000, 141.6800) on Layer met1
   violation type: Short
           srcs: net:_009110_ net:vssd1
           bbox = (1870.5200, 1087.7600) - (1870.6600, 1088.2400) on Layer met1

The diode round
===============

The diodes before detailed routing did not carry over: 541 nets broke an
antenna rule on the detailed routes (route-10: 592), mostly on met3 (403
nets), where the global routes had them on other layers or shorter. The
round after detailed routing then stopped in the router's first pass, as on
route-10, on flops' reset pins that it had routed itself:

::

   [ERROR DRT-1231] Pin g_channel\[1\].u_intake.page_close\[20\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_uplink_reader.ahead_entry\[2893\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_uplink_reader.ahead_entry\[2474\]$_DFF_PN0_/RESET_B does not have access point
   Error: diode_round.tcl, 12 DRT-1231

The flow went on as written, with fill on the detailed routes, and
diode_round.txt recorded these lines. That is the third attempt at the
antenna rule (the flow's round on route-10, the probe that unrouted the
nets of moved cells, and route-12's margin with the round in its own
process), and each ended at the same router error. The ECO stage (`make eco`)
reroutes the nets it touches with the same router and was not run.

Three probes on route-12's saved detailed routes (5_2_droute.odb), each run
once by hand outside the flow after the same repair_antennas call:

* pin_access run explicitly before the router: the same three DRT-1231
  errors.
* detailed_route -no_pin_access: the router crashed (segmentation fault).
* The cells beside the three flops in their rows after the repair: no new
  diode stands next to any of them, so the diodes do not block these pins.

A fourth probe destroyed, after the repair, the wires of every net that
reaches a flop's reset pin (621 nets, the core reset's planned fanout tree
among them) and then ran the router at 8 threads with the bound of twenty
passes. Pin access went through, and the router came down from 27,519
markers after its first pass to 1 after 12 passes (the short of _009110_ to
vssd1, one of the three that the first routing had left). After that one
round 39 nets were still over the antenna rule, against 541 before it.

::

   [INFO GRT-0015] Inserted 1008 diodes.
   reset nets unrouted: 621
   [INFO DRT-0199]   Number of violations = 1.
   [INFO ANT-0002] Found 39 net violations.

The diode round of the flow now unroutes those nets before each rerun of
the router. No make signoff has run with it yet, so route-12's figures
above stand.

Sign-off on route-12
====================

`make signoff` ran `signoff run signoff/urm.toml -j 8` on the final
database, with its diodes from before detailed routing only. The verdict
and the figures by check:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - route-10 (probe's routes, without diodes)
     - route-12 (make signoff from an empty build)
   * - slack, setup at ss
     - -5.378 ns, 1,568 endpoints, TNS -807.8 ns
     - -1.145 ns, 789 endpoints, TNS -135.1 ns
   * - slack, hold at ff
     - +0.017 ns
     - -0.020 ns (s0_axis_tkeep[2] into an intake FIFO entry)
   * - slack, scan_out[0] output budget
     - -0.306 ns
     - -0.117 ns
   * - slack, shift-mode removal and hold at ss
     - -1.119 and -0.468 ns
     - -1.029 and -0.714 ns
   * - electrical, pins over 0.75 ns at ss
     - 873, worst 0.996 ns
     - 447, worst 1.489 ns (a planned fanout tree's buffer)
   * - clocks, clock pin slew at tt
     - 229 ps on 1,902 pins (at most 150)
     - passes
   * - clocks, clk_core port registers from the mean at ss
     - 0.634 ns (at most 0.5)
     - 1.214 ns
   * - antenna
     - 592 nets
     - 541 nets
   * - routing
     - 23 markers, 12 shorts
     - 3 markers, 3 shorts (met1, signal to vssd1)
   * - lvs
     - 10 of 11 items, 6 shorts
     - 10 of 11 items, 1 short
   * - drc
     - 2 met1 spacing errors
     - 0 errors (density not checked)
   * - ir
     - 0.42% (estimate)
     - 0.50% on vccd1, 0.51% on vssd1 (estimate, 218 mW)

The setup misses that remain, grouped by their registers, are in
route12_setup_classes.txt beside this record. The walk loop and the
context read are gone from the list. The beat builder now leads (ahead_head
to beat, -1.145 ns), then the intakes' FIFO count into the page writer
(-1.05 ns), the intakes' page close and the reader's descriptor into the
pool's link table (-0.86 and -0.72 ns), m_axis_tready into the uplink
registers (-0.78 ns), and the page SRAMs' read data into the read-ahead
(-0.497 ns on 572 endpoints, from -1.73 ns on 1,181), which row V would
have cut.

The shift balancing did not hold. At the tree stage scan_clk's branch to
clk_up's mux was one long net and the domains met within 0.12 ns, but the
repair stages after the tree, which see scan_clk as a data input in the
functional mode, buffered that branch. In the extracted shift timing
scan_clk reaches clk_up's mux output 1.91 ns after the port and clk_cfg's
0.62 ns after it, so the clk_up registers stand about 1.1 ns after the
mean that the port budgets count from:

::

   0.3534 ^ input42470/X (sky130_fd_sc_hd__clkbuf_16)
   0.8836 ^ wire62970/X (sky130_fd_sc_hd__buf_16)
   1.3512 ^ wire62969/X (sky130_fd_sc_hd__buf_16)
   1.9080 ^ u_clock_mux_up.u_mux/X (sky130_fd_sc_hd__mux2_8)
   ...
   4.3366 ^ u_reset_sync_up.stage_meta$_DFF_PN0_/CLK (sky130_fd_sc_hd__dfrtp_1)
   -1.0292   slack (VIOLATED)

The next tree should build scan_clk's branches itself, as clock nets that
the repair leaves alone, and balance them there.

The port registers' skew grew with the slowest clk_core sinks: the
intakes' FIFO entries arrive 4.342 ns after the port at ss against a mean
of 3.127 ns. The smaller level-A groups put more pins on the taps (4,520
on 142 taps, against 2,826 on 134 taps on route-11's tree). Which taps arrive last,
and why, was not traced.

Own checks and hand-off
=======================

On route-12's final netlist the scan shift passes through all eight chains
(2,231 to 2,235 flops on clk_core, 99 on clk_cfg, 194 on clk_up) and the
four-state check passes. The clock report, on the sign-off run's extracted
parasitics, fails at both corners:

.. list-table::
   :header-rows: 1

   * - Clock report (ns)
     - route-10, ss
     - route-12, ss
     - route-12, ff
     - Limit
   * - clk_core sinks, min / mean / max
     - 2.296 / 3.197 / 4.006
     - 2.266 / 3.286 / 4.561
     - 0.874 / 1.262 / 1.719
     - 3.5 at most
   * - clk_core skew outside the schedule
     - 1.274
     - 1.730
     - 0.614
     - 0.6
   * - clk_up sinks, min / max
     - 2.570 / 2.993
     - 2.805 / 3.131
     - 1.088 / 1.191
     - 3.5 at most
   * - context SRAM clocks against their plan
     - -0.301 to +0.291
     - -0.420 to +0.483
     - -0.138 to +0.179
     - 0.25
   * - clk_cfg mean against the clk_core mean
     - -0.171
     - -0.088
     - -0.071
     - 0.2
   * - hold-buffer share of the cell area
     - 0.79%
     - 0.66%
     - 0.66%
     - 8%

The SRAM figures rest on the typical-only views and are estimates. The
skew schedule document is generated from these reports. `make handoff`
built every view from route-12's final database, and the read-back passed
at ss, tt and ff (READBACK PASS at each).

What the next run needs, from these figures: scan_clk's branches built in
the tree stage and kept from the repair, a trace of the latest clk_core taps
before any further change to the leaves, a cycle for row V on the uplink
latency path, and a way for the detailed router to run again on its own
routes, without which neither the diodes nor an ECO can go in.
