=======================================
Floorplan redesign: columns on the edges
=======================================

Run ``fp-1``, on the frozen RTL (688e358) with the flow of this record's
commit, to the timing-driven global placement and a global route of it. It
decided the floorplan that the closure runs use.

Cause
=====

In the first full pass the SRAM columns stood 18% of the core width in from
each edge. The banks, pool and writer sat in the 532 um channel between the
columns, the intakes west of the context column and the reader, queue and
FIFO east of the page column, so every bus between those groups crossed a
column through the channels between its SRAMs. The global router's first
probe with 0.45 and 0.35 on met1 and met2 overflowed by 60,658 there, and even
with 0.15 and 0.05 it kept 2,444 after ten rounds. The detours behind that
took the clock root to 0.80 pF and gave the -9.5 ns paths, the slew misses
and the router's unrepaired markers.

We measured the units and the buses between them on a hierarchical
synthesis of the RTL (scripts/floorplan/unit_measure.tcl and unit_flow.py).
The widest buses are the intakes' write slots into the page writer (676
bits), the counters into the registers (416), the west ports into the
intakes (204), the engine to and from its SRAMs (200 and 128), the intakes'
operations into the engine (172) and the writer into the page SRAMs (168).
Only the last two of these reach an SRAM column at all, and each SRAM is
served by one unit.

Fix
===

Both columns moved to the edges, the context column against the west edge
and the page column against the east edge, each with a 40 um strip outside
it. All logic lies in one open region 1,405 um wide between them, and only
port wires and a few SRAM pins on the outer edges cross a column. The pins
stand in front of the channels between the SRAMs (the uplink only in front
of the three middle ones) and the clocks over the centre of the region.
scan_en and the core reset get fixed buffer trees on a first wirelength-only
placement, so that timing-driven placement no longer rebuffers them at each
step.

Results
=======

Global route of the timing-driven placement, legalised, before the clock
tree, with 0.2 on every layer (flow/route_layers.tcl):

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 4/10
   met1            843374        276916           32.83%             0 /  0 /  0
   met2            821473        271624           33.07%             0 /  0 /  0
   met3            575635        129310           22.46%             0 /  0 /  0
   met4            379605         66861           17.61%             0 /  0 /  0
   met5             75132          3987            5.31%             0 /  0 /  0
   Total          2695219        748698           27.78%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:14

.. list-table::
   :header-rows: 1

   * - Figure
     - Columns inset 18% (route-1)
     - Columns on the edges (fp-1)
   * - global route overflow, first probe
     - 60,658 (0.45/0.35 on met1/met2)
     - 0 (0.2 on every layer)
   * - overflow after the congestion rounds
     - 2,444 (0.15/0.05, ten rounds)
     - 0 after four extra iterations
   * - wire after global routing
     - not recorded
     - 6.83 m
   * - timing-driven global placement
     - about 60 minutes (scan_en and core reset unbuffered)
     - 26 minutes at 4 threads

The congestion map of this route is congestion.png (gcells of 6.9 um,
the router's usage against its derated tracks, blue 0% to red 100%; the
SRAMs read as full). The hottest gcells lie in the middle band where the
pool, reader and queue meet, and none is over its tracks.

Not yet judged here: the clock tree, repair after it, and global routing
after repair, which change the demand; those are in the next record.
