=====================================================
Route-6 and route-7: cell padding, and the walk loop
=====================================================

The first layout runs of the RTL of design review row T (80,561 cells,
646,518 um2 at synthesis), on the edge-column floorplan and the second
planned tree. Figures are clk_core setup at ss with the placement estimate
unless stated, from each stage's log.

Route-6: one free site beside every cell
========================================

Route-5's detailed router left 193,730 markers after its first pass, and
121,059 of them were met1 shorts. About a third of the netlist is nand2_1,
o21ai_0 and nor2_1, placed abutted, so the first guess was pin access on
met1. Route-6 (commit fc6d1b6) pads every cell by one site on each side at
every legalisation (set_padding in flow/setup.tcl), and asks the global
placer for a target density of 0.35 against route-5's 0.4.

A probe on route-5's placement first: legalised again with the padding,
cells moved 0.7 um on average (29 um at most) and the wirelength estimate
grew by 1%; the global route at the 0.2 reserve still ended without
overflow (met1 59.8%, met2 56.3%), after 20 rounds. A second probe with
0.4, 0.3, 0.2, 0.15 and 0.1 on met1 to met5 overflowed by 759 after 30
rounds, with the wirelength up from 11.72 to 13.19 m and setup at -8.18 ns
against its detours.

The placer did not take the lower target:

::

   [WARNING GPL-0302] Target density 0.3500 is too low for the available free area.
   Automatically adjusting to uniform density 0.3900.

The cells with their padding (1,365,423 um2 in the placer's count) fill the
logic region at 0.39, so route-6's cells spread as widely as route-5's. The
target in flow/global_place.tcl stays at 0.35 as run, and its comment says
so.

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core)
     - WNS (ns)
     - TNS (ns)
     - Hold at ff (ns)
   * - placement repair, ideal clocks
     - -6.633
     - -2,234.1
     -
   * - after the tree and its repair
     - -2.488
     - -2,804.2
     - 0.057
   * - global routes, before repair
     - -3.384
     -
     -
   * - global routes, after repair
     - -2.807
     - -371.8
     - 0.069

Legalisation with the padding moved cells 2.5 um on average and 222 um at
most. The tree at the placement estimate (ss): clk_core registers 2.30 to
3.75 ns (mean 3.10), page SRAM clocks 2.75 to 3.33 ns, context SRAM clocks
mean 2.43 ns (0.67 ns early; plan 0.6), clk_cfg mean +0.13 ns on clk_core's,
clk_up 2.56 to 2.91 ns; at ff clk_core 0.89 to 1.46 ns.

The global route after the tree and its repair ended without overflow:

::

   met1            815779        502470           61.59%             0 /  0 /  0
   met2            821242        450979           54.91%             0 /  0 /  0
   met3            575635        262238           45.56%             0 /  0 /  0
   met4            379604        106656           28.10%             0 /  0 /  0
   met5             75132         21111           28.10%             0 /  0 /  0
   Total          2667392       1343454           50.37%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 11794680 um

The repair against the global routes (1,846 cells sized up, 223 buffers
added, 288 removed) ran past its bound of 1,500 iterations to over 4,000
and ended at -2.807 ns. Diode repair put in 29 diodes.

Detailed routing (10 threads)
-----------------------------

::

   [INFO DRT-0199]   Number of violations = 194009.      (first pass, 25 min 38 s)
   Short                0     15 120766    190  25733      4   9654     25    366    155    276

::

   [INFO DRT-0199]   Number of violations = 146491.      (second pass, 25 min 43 s)
   Short                0 105624     20  16838      0   3976      1    105     38

The padding changed nothing: route-5 had 193,730 markers after its first
pass and 120,766 of route-6's are met1 shorts again. The markers come from
demand, not from pin access. The global route puts half of all the
tracks of met1 to met5 in use on average (50.4%), met1 at 62% and met2 at
55%, with the south half of the region above that. The run was stopped
after its second pass.

Where the wire goes
-------------------

Half-perimeter wirelength of route-5's placement after the tree (the same
floorplan and placer settings), 8.18 m in all, by net length:

::

   < 25 um        0.43 m   48,075 nets
   25 to 50       0.45 m   12,489
   50 to 100      1.08 m   14,722
   100 to 200     1.95 m   13,793
   200 to 400     2.07 m    7,456
   400 to 800     1.90 m    3,554
   800 and more   0.29 m      304

Nets of 200 um and more carry 52% of it, and 3.34 m of those are driven
by buffers. Traced back through their buffers to the logic that drives
them, no single signal dominates: scan_en (0.29 m) and the core reset
(0.15 m) lead, then the walk page copies, the intakes' page_close fields,
the pool's link and count_page registers and several thousand decoded
selects of a few hundred loads each. The region is full of wide
multiplexers whose selects span it.

The worst paths of route-6 after the tree
-----------------------------------------

* The reader's walk through the pool's tables (meta_page to meta_page):
  the eight walk page copies and their slices lay across 1.3 mm of the
  region (x 589 to 1,919 um) and the path carried 18 repeaters, 4.5 ns of
  them, at the placement repair (-6.72 ns).
* Page SRAM read data into the reader's read-ahead entries, half a cycle
  from the SRAM's falling edge: 3.4 ns of repeaters from the east column,
  then a fanout tree (-2.48 ns after the tree).
* Context SRAM read data into the banks' B2 frame byte count (-2.49 ns),
  and the page writer's merge address (-2.45 ns).

Route-7: the walk loop drawn together
=====================================

The placer's regions could not hold the walk loop. With the pool's tables,
the walk page copies and the walk registers in a region of their own
(inclusive, 600 x 450 um), and again with the cells between them added and
the region exclusive (562 x 375 um), the placer counted 629,559 um2 of
fixed cells in the region, reported a negative utilisation, kept the
region's overflow at 1.70 and 1.49 and stopped with GPL-0305 (its step
length became infinite). Incremental placement after moving the cells by
hand did not move them either (its overflow stayed at 0.4253 for 2,000
iterations).

A stage of its own, flow/walk_loop.tcl, now finds the loop by query: the
1,733 walk registers (the tables' slices, the walk page copies and the
reader's walk registers) and the 6,093 cells that lie both in the forward
cone of their outputs and the backward cone of their inputs. It draws them
half way towards their centroid (1,269, 424 um) after global placement,
and the legalisation after the placement repair spreads them (5.0 um
average displacement, 220 um at most, wirelength estimate +7%). Route-7
took route-6's global placement through that stage; the stage written for
the flow reproduces the trial's placement exactly.

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core)
     - route-6 WNS / TNS (ns)
     - route-7 WNS / TNS (ns)
   * - placement repair, ideal clocks
     - -6.633 / -2,234.1
     - -4.688 / -1,983.3
   * - after the tree and its repair
     - -2.488 / -2,804.2
     - -0.745 / -109.8
   * - global routes, before repair
     - -3.384
     - not recorded
   * - global routes, after repair
     - -2.807 / -371.8
     - not recorded

Hold after the tree is +0.051 ns at ff. The tree at the placement estimate
(ss): clk_core registers 2.27 to 3.55 ns (mean 3.07), clk_cfg mean +0.008 ns
on clk_core's, context SRAM clocks mean 2.43 ns (0.65 ns early), page SRAM
clocks 2.70 to 3.18 ns.

The worst paths of route-7 after the tree, by clock: clk_core, page SRAM
read data into the reader's read-ahead entries (-0.745 ns; half a cycle
from the SRAM's falling edge, 3.0 ns of repeaters from the east column and
a fanout tree whose last cell is a clkdlybuf4s15_1 of 0.83 ns, which the
resizer takes as a buffer); clk_cfg, scan_out[0] and [1] against their
functional-mode output budget (-0.21 and -0.19 ns); clk_up, m_axis_tready
into the output clock gate of the asynchronous FIFO (-0.014 ns). The
intakes' head window from sN_axis_tvalid, which led route-5, is not among
the 40 worst clk_core endpoints, all of which are read-ahead entries.

Route-7's global route ran far slower than route-6's: after 2 h 10 min it
was in its 28th of 30 congestion rounds. The machine was then replaced,
and the build folder with the log went with it, so its overflow and the
repair after it are not known.

Route-8: the walk loop drawn in less
====================================

Route-8 is route-7 with the loop drawn 0.7 of the way back instead of 0.5
(the same global placement). Legalisation then moved cells 3.8 um on
average and 220 um at most, and the wirelength estimate grew by 5% (7% in
route-7).

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core)
     - route-7 (0.5)
     - route-8 (0.7)
   * - placement repair, ideal clocks
     - -4.688 / -1,983.3
     - -4.688 / -2,061.3
   * - after the tree and its repair
     - -0.745 / -109.8
     - -0.533 / -30.2
   * - pins over the slew limit after the tree
     - 177 (worst 1.29 ns)
     - 79 (worst 1.12 ns)
   * - hold at ff after the tree, hold buffers
     - +0.051 ns, 8
     - +0.052 ns, 30

The tree at the placement estimate (ss): clk_core registers 2.27 to 3.61 ns
(mean 3.08), clk_cfg mean 0.003 ns early on clk_core's, context SRAM clocks
0.66 ns early (0.27 ns at ff), page SRAM clocks 2.74 to 3.19 ns.

Route-8's global route was in its 12th congestion round when the machine
was replaced; its result was lost with route-7's. The loop is drawn 0.7 of
the way back in the flow since (flow/walk_loop.tcl), and route-9 rebuilds
it from synthesis.

Own checks
==========

The netlist written from route-6's database after the tree and its repair
passes the scan shift through all eight chains (274 s) and the four-state
check (37 s). Chain lengths: 2,072, 2,071, 2,075, 2,065, 2,071 and 2,070 on
clk_core, 99 on clk_cfg and 194 on clk_up.

Congestion map
==============

.. image:: congestion_route6.png

The global route of route-6's placement after the tree and its repair (the
same 0.2 reserve; no gcell over 100%). The hottest area is the south half of
the logic region, where the page pool sits: in the specification's unit
table the pool, with the link table and its ten write ports, is 28,948 of
83,950 cells, the reader 18,860 and the intakes 14,103.

Next
====

The routing demand has to fall by about a third before the detailed router
can finish, and neither the reserve nor the padding changes it: the cells
already fill the region at the placer's floor. What is left is the logic
itself, first the link table's ten write ports, then the read-ahead
(24 words a lane) and the eight walk page copies with their 16-entry
selects. Those are RTL changes and need a review first.

This conclusion rested on two passes and was wrong. Route-10 (run record
11) let the router run on, and from its third pass the markers fell to 23
after 14 passes, in 1 h 09 min.
