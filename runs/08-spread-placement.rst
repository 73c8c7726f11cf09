=============================================
Spread placement with the larger reader (trial)
=============================================

Run ``route-3``, on the RTL with every change of the second review except
the cut of the allocation path (commit 9054902: shared completion queue,
release path, register writes, 24-word read-ahead), with the placement
changed after route-2b: a target density of 0.4 instead of 0.5,
routability-driven, and none of the timing-driven step's buffers kept.
It went through the clock tree and its repair and a full global route; the
repair against the global route's parasitics was still running when this
record was written.

Synthesis gave 80,379 cells of 641,141 um2, 47.2% utilisation at the
frozen outline.

Placement
=========

The routability-driven placement could not reach its target and took its
least congested snapshot:

::

   [INFO GPL-0044] Average top 1.0% routing congestion: 1.1806
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

At 0.4 the logic fills the whole region between the columns (compare
placed_route2.png, where the north and south stayed empty at 0.5).

Clock tree
==========

The placement estimate after the tree (log of 4_1_clock):

::

   slow clk_cfg registers: min 2.839 mean 3.432 max 3.696
   slow clk_core registers: min 2.399 mean 3.242 max 3.903
   slow clk_up registers: min 2.610 mean 2.803 max 3.001
   slow context SRAM clocks: min 2.399 mean 2.541 max 2.706
   slow page SRAM clocks: min 2.823 mean 3.302 max 3.776
   fast clk_core registers: min 0.903 mean 1.245 max 1.496

Spreading the logic widened the clk_core spread to 1.5 ns and its slowest
sinks to 0.4 ns over the cap; the context SRAM clocks are 0.70 ns early
against the plan of 0.6 ns, and clk_cfg's mean is 0.19 ns late.

Repair after the tree
=====================

Setup repair without its last-gasp phase took clk_core from -5.08 ns (after
placement repair) to -1.09 ns, with 1,655 cells sized up, 209 buffers added
and 221 removed; 17 hold buffers fixed every hold endpoint at a 0.05 ns
margin:

::

   worst slack max -1.089
   worst slack min 0.050
   tns max -1119.555

The worst endpoints lie in the reader and the page pool's metadata.

Global route probe
==================

Three congestion rounds on the tree's database with 0.2 on every layer:

::

   met1            818422        493762           60.33%             2 /  1 / 197
   met2            821242        458671           55.85%             1 /  1 / 28
   met3            575635        264417           45.93%             2 /  0 / 306
   met4            379604        120580           31.76%             0 /  1 / 48
   met5             75132         21989           29.27%             1 /  0 / 21
   Total          2670035       1359419           50.91%             6 /  3 / 600

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2b (density 0.5)
     - route-3 (density 0.4, routability-driven)
   * - overflow after three rounds
     - 15,566
     - 600
   * - highest gcell overflow (H / V)
     - 16 / 14
     - 6 / 3
   * - demand, track-gcells
     - 1.09 million
     - 1.36 million

The congestion map (congestion_route3.png) is hot along the south half of
the region's centre, where the pool and reader meet. The demand grew with
the spread and the larger reader, so met1 and met2 run at 56 to 60% of their
tracks on average: the full route's rounds have to remove the rest, and a
detailed route at that load will be long.

Full global route
=================

The full route on the repaired database (flow/global_route.tcl) removed the
rest in its congestion rounds, 8 minutes 43 seconds in all:

::

   met1            818384        498647           60.93%             0 /  0 /  0
   met2            821242        467297           56.90%             0 /  0 /  0
   met3            575635        264439           45.94%             0 /  0 /  0
   met4            379604        117596           30.98%             0 /  0 /  0
   met5             75132         22317           29.70%             0 /  0 /  0
   Total          2669997       1370296           51.32%             0 /  0 /  0
   worst slack max -2.109
   worst slack min 0.004

That meets the floorplan's test: no overflow with the kit's usual reserve.
Whether a clock net took a detour was not measured. Setup against the
global routes' parasitics starts at -2.11 ns, 1.0 ns worse than the
placement estimate, and repair against them was at -1.52 ns when this
record was written.

Not run: the end of that repair, diode repair, detailed routing, extraction
and sign-off. The cut of the allocation path (design
review row G) came after this run.
