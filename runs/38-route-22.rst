=====================================================================
Route-22: the reduced reader and queue reach the global route
=====================================================================

Route-22 is the layout of commit 432dd4e: the reader's read-ahead data
without reset, the completion queue's links and the reader's descriptor
slots clock-gated, 13-bit kept byte counts, oldest-first slot grants in the
page writer, and scan chains stitched in 40 um bands (all in the
specification and row RT). It ran ``make reports``, ``make clock`` and the
global route stage (``build/urm/5_1_repaired.odb``) at 8 threads. Figures
are the flow's own estimates at ss with typical-only SRAM views, so they
are estimates. The routability probe
(scripts/floorplan/route_probe.tcl: a global route with ten congestion
iterations at the flow's layer reserve, no repair) was run on each saved
database of route-22 and of route-21.

Synthesis and placement
=======================

Synthesis gives 102,411 cells and 839,272 um2 (107,155 and 874,621 on
route-21's RTL). Global placement starts at 50.1% utilisation and ends its
routability rounds at a weighted congestion of 1.1765 (1.1858 on
place-26). Placed timing at ss with ideal clocks misses by 3.157 ns (TNS
-72.0 ns, 133 endpoints), led by the pool's close_read_pointer into the
meta slices' link registers, the class that led route-18's sign-off.

Where the tracks go
===================

The probe on each stage's database, route-21 (RTL of commit 60cbb42)
against route-22:

.. list-table::
   :header-rows: 1

   * - Database
     - Route-21: tracks used, overflow, wire
     - Route-22: tracks used, overflow, wire
   * - 3_3_detail (placed)
     - 49.46%, 12, 11.87 m
     - 48.55%, 9, 11.60 m
   * - 3_4_leaves (clock gate copies and leaf buffers)
     - 51.64%, 30, 12.37 m
     - 51.02%, 27, 12.16 m
   * - 3_4_stitch (scan chains)
     - 54.52%, 57, 13.07 m
     - 52.81%, 41, 12.61 m
   * - 4_1_clock (the trees)
     - 56.87%, 288, 13.67 m
     - 54.86%, 157, 13.16 m
   * - 4_2_repair (repair after the trees)
     - 58.74%, 3,571, 14.12 m
     - 55.71%, 361, 13.33 m

On route-21 the overflow came with the stages after placement, and most
of it with the repair after the trees: the slew repair there inserted
1,139 buffers in 648 nets and sized 1,303 cells, the SRAM pin drivers
added 401 buffers, and the legalisation moved cells by up to 221.7 um in
the north-east corner beside page lane 3, where the completion queue's
entries and the reader's read-ahead lie. The probe's overflow map
(scripts/floorplan/overflow_map.py) puts 2,908 of route-21's 3,426
overflowing gcell tracks there, between x 1,500 and 2,000 um and y 1,750
um and the top. On route-22 that corner carries none; its 232 lie in the
band between x 1,500 and 1,750 um lower down.

The stitching now costs 1.8 points of the tracks where it cost 2.9: each
stripe's leaves go in 40 um bands, and the chains' hops average 22 um
where they averaged 32 (0.42 m against 0.60 m on route-21's leaves).

Clock leaves
============

The leaves step made 548 clk_core gates into 5,468 copies and 802 leaf
buffers for 3,776 registers (356 gates in 4,430 copies on route-21). The
new gates cost more copies than the plan's count of two a gate: the 64
descriptor slot gates split into 741 copies for 896 flops, about 1.2 flops
a copy, because the placement spreads each descriptor's bits towards
their readers, and the 128 link gates into 312. Copies by gate family::

  1272 copies  2944 flops  completion queue entries
   832 copies  1632 flops  intake FIFO entries
   780 copies  3072 flops  reader read-ahead entries
   741 copies   896 flops  reader descriptor slots
   392 copies  1256 flops  uplink FIFO entries
   312 copies   896 flops  completion queue links

So the descriptor slots keep their enable muxes (commit e8dc21c), and
route-23 is the layout of that RTL.

Tree and repair
===============

At the placement estimate the clk_core registers are reached between 2.027
and 3.304 ns at ss (mean 2.860), 0.772 and 1.288 ns at ff. The repair after
the trees took setup from -13.098 ns to -0.255 ns and hold to -0.036 ns;
the SRAM pin drivers added 402 buffers at the inputs and moved 95 to the
outputs, and the legalisation moved cells by up to 114.5 um (120,983 um in
all; 221.7 um and 152,492 um on route-21).

Global route
============

The stage's global route ran its 30 congestion iterations and left 209 of
overflow at 56.54% of the tracks (route-21: 6,815 at 61.19%)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            780026        493364           63.25%             2 /  0 / 10
  met2            821242        513355           62.51%             0 /  2 / 17
  met3            575635        293566           51.00%             1 /  1 / 91
  met4            379604        164114           43.23%             1 /  1 / 81
  met5             75132         23634           31.46%             1 /  1 / 10
  Total          2631639       1488033           56.54%             5 /  5 / 209

  Total wirelength: 13549260 um
  worst slack max -1.349
  worst slack min -0.043

Its congestion report names 65 gcell tracks over, between x 1,500 and
1,800 um, from y 250 to 1,500 um.

.. image:: congestion_route22.png
   :width: 600

The map is ``make build/urm/reports/congestion.png`` on the tree repair's
database (gcells of 7.0 um, blue 0% to red 100% of the router's derated
tracks; the SRAMs read as full). The north-east corner, where route-21
overflowed, is no longer the hottest part; the south half of the region's
east-centre, between the pool and writer and the reader, now is.

The stage's slew repair against the global routes (repair_design with the
25% and 20% margins) had not finished its first pass after two hours and
was stopped, so there is no setup figure after the repair. Detailed routing
was not started, since the route overflows. Route-23 (runs/39) laid out
the RTL with the descriptor slots back on their muxes.

Not run: the repair after the global route, detailed routing, the diode
round, sign-off and the own checks.
