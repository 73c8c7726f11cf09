===============================================
Route-9 and route-10: the walk loop's price
===============================================

Route-7's and route-8's global routes were lost before they ended, so
route-9 rebuilt route-8 from synthesis (commit 51a74da, the walk loop drawn
0.7 of the way back, 10 threads). Every stage up to the clock repair gave
route-8's figures again, to the digit.

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core)
     - route-9
   * - placement repair, ideal clocks
     - -4.688 / TNS -2,061.3
   * - legalisation
     - 3.8 um average, 219.5 um at most, wirelength estimate +5%
   * - after the tree and its repair
     - -0.533 / TNS -30.2, hold +0.052 ns at ff, 30 hold buffers
   * - global route, 30 congestion rounds
     - 34,654 overflow, 15.18 m of wire

Route-9's global route
======================

The router ran all 30 congestion rounds in 35 minutes and stopped with
overflow on every layer:

::

   met1            815959        591865           72.54%            10 /  3 / 8231
   met2            821242        579133           70.52%             3 / 16 / 10963
   met3            575635        314076           54.56%             8 /  2 / 9120
   met4            379604        169473           44.64%             2 /  8 / 5274
   met5             75132         26379           35.11%             2 /  1 / 1066
   Total          2667572       1680926           63.01%            25 / 30 / 34654
   [INFO GRT-0018] Total wirelength: 15175646 um
   [ERROR GRT-0116] Global routing finished with congestion.

Route-6, the same RTL and floorplan without the loop drawn together, ended
its rounds with no overflow and 11.79 m of wire. The 15,651 overflowing
gcells of route-9, counted in tiles of 250 um (the die's west edge on the
left, south at the bottom), lie in the south of the logic region around the
loop's centroid at (1,269, 424) um:

::

   y (um)   x: 0   250   500   750  1000  1250  1500  1750  2000  2250  2500
    1000       0     0     1     0     0     0     8     6     0     0     0
     750       0     0     0     1     0     0    46    22   359   297   196
     500       0     0    54  1053  1254  1137  1057   151   350   252   144
     250       0     0     3  1089   977   866  1340    63     0     2     0
       0       0     0    35  1470  1235   845  1261    76     0     0     0

Drawing the loop's 7,826 cells together packs the pool's tables, the
reader's walk registers and the logic between them into the part of the
region that already ran hottest in route-6, and the router has no room left
there. Route-7 (drawn half way) was slower still in its congestion rounds
before it was lost. The loop's timing gain after the tree (-0.533 ns
against route-6's -2.488 ns) cannot be kept at this price, so the walk loop
stage is taken out of the flow again.

Where the wire goes
===================

Route-9's placement after the walk loop stage has 7.30 m of half-perimeter
wire on its signal nets. We gave each combinational cell the unit of the
nearest register that it feeds, through combinational cells only, and
summed the wire of the nets that each unit's logic drives (with the unit of
the nearest register that feeds it as the second view):

::

   unit                          feeding it      fed by it
   page pool link and
     metadata tables             2.758 m 37.8%   0.454 m  6.2%
   intakes                       0.447 m  6.1%   2.047 m 28.0%
   uplink reader                 0.333 m  4.6%   0.873 m 11.9%
   banks' link write registers   0.059 m  0.8%   0.883 m 12.1%
   reader's outgoing beat        0.618 m  8.5%   0.033 m  0.5%
   page writer                   0.482 m  6.6%   0.041 m  0.6%
   context engine                0.231 m  3.2%   0.350 m  4.8%
   completion queue              0.107 m  1.5%   0.116 m  1.6%

More than a third of the region's wire is logic whose next register is an
entry of the pool's link, start lane or last word tables: the write decode
and data selection of their ten link write ports and four metadata write
ports, which reach every one of the 128 entries wherever the placer has
spread them. The intakes' page close registers and the banks' link write
registers drive most of it. This is the measured reason for the RTL change
that the route-6 record named first: fewer write ports on the link table.

Route-10: the current RTL without the loop drawn together
=========================================================

Route-10 is the RTL with design review row R2's write slots (commit
d6adf02, 82,549 cells and 653,996 um2 at synthesis) through the flow of
route-6, the walk loop left where the placer put it (the stage ran at a
scale of 1.0, which moves no cell; the flow now leaves the stage out).
Threads were pinned at 8 for placement and the tree, 10 for the global
route and 13 for the detailed router.

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core)
     - route-6
     - route-10
   * - placement repair, ideal clocks
     - -6.633 / TNS -2,234.1
     - -8.697 / TNS -2,229.2
   * - after the tree and its repair
     - -2.488 / TNS -2,804.2
     - -4.997 / TNS -2,939.1
   * - global routes, before repair
     - -3.384
     - -5.389
   * - global routes, after repair
     - -2.807 / TNS -371.8
     - -4.910 / TNS -655.9
   * - hold at ff after repair
     - +0.069
     - +0.050
   * - global route overflow, wire
     - 0, 11.79 m
     - 0, 11.85 m

The global route again ended without overflow at the usual reserve, with
met1 at 62%, met2 at 54% and half of all tracks in use:

::

   met1            815534        505294           61.96%             0 /  0 /  0
   met2            821242        445601           54.26%             0 /  0 /  0
   met3            575635        270171           46.93%             0 /  0 /  0
   met4            379604        104020           27.40%             0 /  0 /  0
   met5             75132         23185           30.86%             0 /  0 /  0
   Total          2667147       1348271           50.55%             0 /  0 /  0

.. image:: congestion_route10.png

The map is route-6's again: no gcell over 100%, the south half of the
logic region (the pool) hottest.

The worst paths against the global routes after repair, by group: clk_core,
the reader's walk loop into meta_page (-4.910 ns), since nothing draws it
together now; clk_cfg, scan_out[0] and [1] against their functional-mode
output budget (-0.102 and -0.060 ns); the register interface's
s_axil_wready and s_axil_awready against their path delay bound (-0.455
and -0.092 ns). Legalisation moved cells 2.5 um on average and 241 um at
most.

The tree at the placement estimate (ss): clk_core registers 2.27 to
3.69 ns (mean 3.07), clk_cfg mean 3.07 ns, clk_up 2.52 to 2.89 ns, context
SRAM clocks mean 2.39 ns, page SRAM clocks 2.67 to 3.38 ns; at ff clk_core
0.88 to 1.45 ns. The netlist after the tree passes the scan shift through
all eight chains (194 s) and the four-state check (24 s).

Route-10's detailed route
-------------------------

Route-5 and route-6 were stopped after the router's second pass, because
the markers had fallen by only a quarter, and their records read that as
a demand the router could not meet. Route-10 let the router run on (a
probe of 14 optimisation passes, 13 threads, with a marker report after
each): the third pass changed the picture.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time (min:s)
   * - first routing
     - 195,432
     - 12:55
   * - 1
     - 144,144
     - 11:28
   * - 2
     - 136,141
     - 12:06
   * - 3
     - 28,967
     - 11:04
   * - 4
     - 7,907
     - 4:53
   * - 5
     - 3,046
     - 2:51
   * - 6
     - 1,654
     - 1:25
   * - 8
     - 700
     - 1:27
   * - 10
     - 242
     - 2:46
   * - 12
     - 78
     - 1:08
   * - 14
     - 23
     - 0:14

The first three passes took 12 minutes each and removed little; from the
third pass on the markers fell by half or more a pass, and each pass took
minutes. After pass 1 the markers
were mostly met1 shorts between signal nets (103,896 of 144,144), and the
router's marker file of that pass (20,265 markers as written) put the most
in the west of the logic region, over the pool and the intakes. None of
that was a routing demand the region cannot carry: the whole route took
1 h 09 min.

.. image:: routed_route10.png

Route-10 after detailed routing and fill, without diodes: SRAMs, cells,
and every met4 and met5 shape, the grid and the signal wires.

So the conclusion of route-6's record, that the demand of the logic region
had to fall by a third before the detailed router could finish, was wrong.
It rested on two passes. The link table's write ports are still the
largest single share of the wire (see above), and remain the first
candidate if routing gets tight again, but no RTL change is needed to
route this design.

A guide probe on route-10's placement with more reserve on met1 (0.45,
with 0.2 on met2 and 0.1 above) ended its 30 rounds with 136 overflow and
13.52 m of wire, against none and 11.85 m at the usual 0.2, and is not
taken up.

Diodes after the detailed route
-------------------------------

The detailed routes broke an antenna rule on 592 nets (953 pins), where the
global routes had broken none. The flow's diode round put in 1,083 diodes
and ran the router again on the routed database, which stopped in its
first pass:

::

   [ERROR DRT-1231] Pin g_channel\[1\].u_intake.window\[10\]$_DFF_PN0_/RESET_B does not have access point

The pin's net (a branch of the core reset tree) had no diode and kept its
wires, and no cell near the flop had moved. With that net's wires
destroyed the router got past the pass and stopped on the next flop in the
same way (fifo_entries[63], RESET_B). Padding the diodes' legalisation as
every other cell's changed nothing. The router run on a routed database
finds no access point at some pins that it routed itself, so the diode
round as written cannot finish on this design.

A later probe recorded every cell's location before the diode round and
destroyed the wires of every net on a cell that the round moved, before
the router ran again at 6 threads. The round moved no cell at all, and
the router stopped in its first pass (10,919 markers at 80%) with the same
DRT-1231 on the same RESET_B pin. Cells displaced by the diodes are
therefore not the cause. The next probe is to destroy the wires of every
net that fails pin access and run the router again, in a loop, or to
reroute every signal net on the kept guides after the diodes go in.

Sign-off run on route-10
------------------------

With the diode rounds open, route-10's routes were filled and finished
without diodes (a stage outside the flow: fill and supplies on the probe's
database), streamed to GDS, and `make signoff` ran on them at 8 threads.
The checks' verdicts, as the run printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, size, structure, bench, coverage, equiv, crossings,
       grid, placement, rtl, parasitics, corners, macros, gatesim, power,
       mutants, exceptions, constrained, sdc
     - pass
     -
   * - ir
     - pass
     - 0.42% on vccd1 and on vssd1 (estimate, SRAMs at 8 mW each)
   * - routing
     - fail
     - 23 markers (21 met1 shorts, 2 met1 spacing) in two spots at the
       east edge of the logic region, around (1,857, 1,176) and
       (1,932, 1,071) um, four of them signal nets against a supply; 12
       shorts in its own count
   * - antenna
     - fail
     - 592 nets, worst ratio 526 against 400 (met1)
   * - electrical
     - fail
     - 873 pins over the 0.75 ns slew limit at ss (worst 0.996 ns), in
       both modes
   * - slack
     - fail
     - setup -5.378 ns at ss (walk loop, meta_page to meta_page), 1,568
       of 28,275 endpoints, TNS -807.8 ns; scan_out[0] -0.306 ns; shift
       mode: removal -1.119 ns at ss from rst_up_n into the uplink reset
       synchroniser, hold -0.468 ns at ss (-0.256 ns at ff) into the
       asynchronous FIFO's write-pointer synchroniser
   * - clocks
     - fail
     - clk_core port registers 0.634 ns from the mean (at most 0.5);
       clock pin slew 229 ps at tt on 1,902 of 12,732 pins (at most 150)
   * - lvs
     - fail
     - 10 of 11 items pass; 6 shorts on the nets of the routing
       markers, among them vccd1 and vssd1 each joined to two signal nets
   * - drc
     - fail
     - 3 of 4 items pass; 2 met1 spacing errors (m1.2) at (1,857, 1,176)
       um, at the router's markers; density was not checked
   * - record
     - fail
     - runs/signoff.csv still held route-1's figures; renewed from
       route-10 after the run (signoff --only bench, size, placement,
       routing, parasitics, slack, power and constrained, with --record)

The verdict was SIGNOFF FAIL: 22 checks passed, record failed, and
routing, antenna, drc, lvs, slack, clocks and electrical stayed open on
their pending rows. The run took 47 minutes at 8 jobs, and the
kit's DRC deck ended last. Power came out at 198.3 mW (estimate, SRAMs at
8 mW each).

The own checks after it, on the same final netlist and database: the scan
shift passes through all eight chains, the four-state check passes, and the
clock report, on the run's extracted parasitics, passes at ff and fails at
ss:

.. list-table::
   :header-rows: 1

   * - Clock report (ns)
     - ss
     - ff
     - Limit
   * - clk_core sinks, min / mean / max
     - 2.296 / 3.197 / 4.006
     - 0.891 / 1.230 / 1.527
     - 3.5 at most
   * - clk_core skew outside the schedule
     - 1.274
     - 0.468
     - 0.6
   * - clk_up sinks, min / max
     - 2.570 / 2.993
     - 0.982 / 1.149
     - 3.5 at most
   * - worst context SRAM clock against its plan
     - -0.301 (bank 3)
     - +0.118 (bank 0)
     - 0.25
   * - clk_cfg mean against the clk_core mean
     - -0.171
     - -0.086
     - 0.2
   * - hold-buffer share of the cell area
     - 0.79%
     - 0.79%
     - 8%

The slowest clk_core sinks are the intakes' page close registers (4.006 ns
at g_channel[1]), 0.31 ns later than at the placement estimate. The SRAM
figures rest on the typical-only SRAM views and are estimates. The skew
schedule (doc/skew_schedule.rst) is generated from these two reports.

The three worst paths of each mode, corner and check are in
route10_worst_paths.txt beside this record. Functional hold passes at
every corner, by 0.017 ns at ff at the least (scan_in[4] into a read-ahead
entry).

Hand-off views
--------------

`make handoff` built the views from route-10's final database without
diodes and read them back: the abstract LEF in OpenROAD (2,667.615 x
2,056.63 um, 497 pins, 204 on the west edge, 162 east, 129 north) and the
Liberty model at ss, tt and ff in OpenSTA, whose setup, hold and
clock-to-output figures on 18 port paths matched the flat block's within
0.001 ns at each corner (READBACK PASS at all three).

Link table writes in the bench
==============================

To know how far the link table's ports could be cut if routing gets tight
again, a copy of the RTL with simulation-only counters in the pool (run
once outside the flow, on commit d6adf02, all twelve bench runs) counted
the table's writes in every cycle. The table never took more than three
link writes in a cycle, and never three in two cycles running; channel and
bank writes together never took more than two, and the metadata tables
never more than two. In the workload about one link write a cycle arrives
on average, 0.6 of it from the free list, 0.4 to 0.5 from the banks and
0.03 from the channels, whose four ports write in 2.9% of its cycles.

A queued write must land before its link is first read: one cycle after a
tail append, two after the reader's page link, three after a bank's link
and six after a channel's link or metadata write. So the free list's two
ports must stay direct, while the banks' and channels' writes could share
two ports behind a short queue. The banks can write four links in a cycle
and the channels two, so such a table needs a bound by construction, not
only the bench's figures.

Next
====

* Setup: the walk loop (-5.378 ns extracted) needs a fix in the RTL or a
  placement of the loop that leaves the router room; route-9 shows that
  drawing its 7,826 cells together does not.
* Diodes: route again from the guides after the diode round (every wire
  destroyed), or find the pins that lose their access point and route
  their nets again. A full reroute after the diodes was started on
  route-10 and stopped in its first pass for lack of time.
* The 23 markers at the east edge of the logic region, the slew misses,
  the clock pin slew and port skew, and the shift-mode paths into the two
  synchronisers, by ECO on the routed database.

