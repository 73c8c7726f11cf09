=========================================================
Planned clock tree and the global route after it (trial)
=========================================================

Runs ``route-2`` and ``route-2b``, on the RTL with the shared completion
queue, the release path of design review row D and the register-write fix
(commit 9694e2c, before the reader's larger read-ahead), with the edge-column
floorplan of the previous record. ``route-2`` went through placement, the
clock leaves, the chains and the planned clock tree; ``route-2b`` took its
tree into repair and a global route. Both were trials: the RTL changed again
after them, and neither reached detailed routing.

Synthesis gave 72,631 cells of 552,000 um2.

Clock tree
==========

The stock tree builder is gone. flow/clock_leaves.py puts a gate or a leaf
buffer directly above every register (151 clk_core gates in 1,938 copies of
at most 8 flops within 80 um, 398 leaf buffers for 2,892 ungated flops), and
flow/clock_tree.tcl builds an H-tree of clkinv_16 in four levels from each
mux to those 2,336 level-A pins (128 taps), the SRAM branches from the pair
and tap levels, and sizes the clk_cfg tree's inverters down level by level
to clk_core's arrival. Arrivals at the placement estimate (log of 4_1_clock):

::

   quadrant: clk_cfg 0.869 ns, clk_core 1.736 ns
   ...
   tap: clk_cfg 2.675 ns, clk_core 2.916 ns
   slow clk_cfg registers: min 2.960 mean 3.327 max 3.734
   slow clk_core registers: min 2.607 mean 3.368 max 3.772
   slow clk_up registers: min 2.308 mean 2.494 max 2.653
   slow context SRAM clocks: min 2.607 mean 2.738 max 2.825
   slow page SRAM clocks: min 3.250 mean 3.458 max 3.657
   fast clk_core registers: min 0.973 mean 1.284 max 1.443

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - route-1 (stock tree, placement estimate)
     - route-2 (planned tree, placement estimate)
     - Target
   * - clk_core insertion
     - 4.3 to 5.9 ns
     - 2.61 to 3.77 ns (the minimum is a context SRAM pin)
     - at most 3.5 ns
   * - clk_core insertion, fast corner
     - about 2.0 ns mean
     - 0.97 to 1.44 ns
     -
   * - clk_up insertion
     - 2.88 ns mean
     - 2.31 to 2.65 ns
     - at most 3.5 ns
   * - clk_cfg mean minus clk_core mean
     - +0.25 ns
     - -0.04 ns
     - within 0.2 ns
   * - context SRAM clocks against the clk_core mean
     - -1.00 ns (plan -1.0)
     - -0.63 ns (plan -0.6)
     - within 0.25 ns of the plan
   * - hold buffers after the tree
     - 249
     - 17 (28 endpoints)
     -

The tree stays inside the cap for most sinks, but not all: the slowest
flops come 0.27 ns over it, and the spread (1.1 ns at the slow corner) is
wider than the 0.6 ns skew limit. The spread comes from the level-A cells,
whose loads run from one flop to eight, and from taps whose pins lie far
apart. Chains stitched along the leaves left only 28 hold endpoints.

Setup repair
============

Setup repair after the tree started from -6.70 ns on clk_core and did not
finish its first line in 25 minutes. With -verbose it showed why: it
reached -4.84 ns in about 400 iterations and then went on in its last-gasp
phase without a gain. Without that phase it took the same database to
-1.59 ns (TNS -224) in 296 s, so the flow now skips it. The worst path runs
from the pool's free-list tail through the intakes' page allocation and the
writer's slot merge into the writer's output register beside the page
SRAMs, about 45 cells and two long wires; that is an RTL cause, and the
pool, intakes and writer were changed for it after this run.

Global route after the tree
===========================

``route-2b`` repaired hold only and routed globally with 0.2 on every
layer. After three congestion rounds:

::

   met1            834930        365021           43.72%             6 /  1 / 5573
   met2            821242        365539           44.51%             1 /  6 / 3512
   met3            575635        210591           36.58%             6 /  1 / 4165
   met4            379604        128391           33.82%             1 /  5 / 1921
   met5             75132         19097           25.42%             2 /  1 / 395
   Total          2686543       1088639           40.52%            16 / 14 / 15566

The full route was stopped in its 19th extra round, each taking over three
minutes. The demand had grown from 0.75 to 1.09 million track-gcells over
the placement-only probe of the previous record, with the larger RTL, the
clock tree and the repair buffers. The congestion map (congestion_route2.png)
shows the cause: the pool, reader, queue and FIFO are packed into the middle
of the region's east half at the placement density of 0.5, over their
tracks there, while the north and south of the region stay empty.

Fix for the next run: a target density of 0.4 with routability-driven
placement, so that the units spread over the whole region.

Own checks on the stitched netlist
==================================

``route-2c`` rebuilt the clock leaves, chains and tree on route-2's detailed
placement and wrote the netlist of the tree stage. Its first four-state run
did not compile: the tree, leaf and fanout cells had nets of their own
names, which a netlist cannot hold (1,168 clashes left from the fanout
trees, the rest from the tree). The flow now names those nets with _net;
for this check the trial's fanout nets were renamed in its database.

::

   chain 0 core length 1627, bits compared   64, mismatches    0, X or Z    0  PASS
   ...
   chain 7 up   length  194, bits compared 1497, mismatches    0, X or Z    0  PASS
   SCAN PASS
   XCHECK PASS

Every chain now ends on a flop with a reset, so the four-state check passes
where route-1's chain 0 ended on an unreset FIFO entry.

Not run: detailed routing, extraction and sign-off of this RTL.
