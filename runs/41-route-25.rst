=====================================================================
Route-25: without ABC's buffers the placement routes with room to spare
=====================================================================

Route-25 is the layout of commit 217b6fe: the RTL with parked pages (row
PK) and two close heads (row XB), synthesised without ABC's buffer step,
with the uplink FIFO's partial blockage through the global placement
(route-24). It ran ``make clock`` and then ``make route`` at 8 threads in
the project's build folder, beside route-26, the same RTL and synthesis
without the blockage. Figures are the flow's own estimates at ss with
typical-only SRAM views, so they are estimates. The probe is
scripts/floorplan/route_probe.tcl, as in route-22's record.

Synthesis
=========

The parked pages and the second close head took the netlist to 110,842
cells and 885,472 um2 with the flow's ABC script, over the 108,000 cells
that the size check allows. ABC's ``buffer -c`` step put in about 7,400 of
them. Without it the netlist has 103,461 cells and 853,635 um2. Buffering
only nets of more than 16, 24 or 40 loads gave 107,608, 106,216 and
105,198 cells.

Placement and the tree
======================

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-23 (e8dc21c)
     - Route-25 (217b6fe)
   * - global placement: routability inflation, last weighted congestion
     - about +34%, 1.18
     - +3.9%, 1.146
   * - uplink FIFO, middle 80% of its cells, cell area of that box
     - x 1,656 to 1,892, y 1,175 to 1,491 um, 0.43
     - x 1,306 to 1,861, y 1,089 to 1,688 um, 0.10
   * - placed timing after the placement repair, clk_core
     - -1.622 ns, TNS -104.4 ns, 187 endpoints
     - -5.860 ns, TNS -1,543.9 ns, 1,463 endpoints
   * - clk_core gates and copies at the leaves
     - 484 in 4,583
     - 496 in 5,629
   * - tree repair: setup, hold, largest move
     - -0.369 ns, -0.005 ns, 197.8 um
     - -0.195 ns (TNS -5.62 ns), +0.002 ns, 32.5 um
   * - probe after the tree's repair
     - 58.68%, 6,441, 14.07 m
     - 46.15%, 36, 11.45 m

ABC buffers each net by its fanout before anything is placed, and the
buffers then sit between sinks that the placer pulls apart. Left to the
repair after placement, the trees follow the placed sinks. We take that to
be why the placer's own routability rounds inflate the cells by 3.9% where
they inflated them by about a third, and the probe after the tree's repair
uses 46% of the tracks where route-23 used 59%, though the RTL differs
between the two runs as well (parked pages and two close heads), so the
runs do not isolate it. The FIFO fills 0.10 of the box of its middle 80%
(0.43 on route-23), and the completion queue keeps a band 300 um deep
along the north edge. The probe's overflow map finds 2 of its tracks over,
beside context bank 1.

The price is placed timing. The worst class runs from the reader's
plan_need through eight nets of 10 to 18 loads, which ABC no longer
buffers for delay, and 27 buffers that the placement repair put on long
wires and heavy loads, into the reader's position_page (-5.860 ns). The
repair after the tree takes the whole design to -0.195 ns, with
s_axil_wready against its output budget the worst endpoint.

Route-26, without the blockage
==============================

Route-26 ran the same commit with the blockage taken out of
flow/global_place.tcl (a trial branch, not kept). Its uplink FIFO spread
almost as far without it (x 1,436 to 1,893 um, y 1,078 to 1,662 um, 0.12
of that box), its placement repair left -6.285 ns (TNS -1,214.8 ns), its
tree repair -0.232 ns (TNS -6.45 ns) with hold at +0.005 ns and a largest
move of 41.4 um, and the probe after the tree's repair gave 25 of overflow
at 45.69% of the tracks and 11.33 m of wire. So with ABC's buffers gone
the blockage neither helps nor harms. The flow keeps it, because route-25,
which carries on, was placed with it.

The global route stage
======================

``make route`` ran the global route stage on the tree repair's database.
Its route, after 30 congestion iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            775385        444310           57.30%             0 /  0 /  0
  met2            821242        427553           52.06%             0 /  0 /  0
  met3            575635        219598           38.15%             0 /  0 /  0
  met4            379604        107889           28.42%             0 /  0 /  0
  met5             75132         11194           14.90%             0 /  0 /  0
  Total          2626998       1210544           46.08%             0 /  0 /  0

with 11.44 m of wire, against route-23's 8,581 of overflow at 61.15% and
14.70 m. At the route's estimate setup stood at -2.170 ns and hold at
+0.014 ns. The stage's first slew repair found 5,826 pins over the
margins, resized 5,513 cells and put in 320 buffers in about 20 minutes,
where route-22's had not finished after two hours. The setup pass ran its
1,500 iterations to -0.204 ns (TNS -63.1 ns), ending at an intake's
decision register, and the hold pass put in 67 buffers and left +0.014 ns,
short of its 0.12 ns margin at 118 endpoints::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 118 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 67 hold buffers.

The second slew repair found 112 pins over the margins, resized 70 cells
and put in 9 buffers. After the incremental route and the shift steps
(11 delay cells before the FIFO's synchronisers) the stage ended in about
35 minutes in all::

  worst slack max -0.452
  worst slack min 0.012
  tns max -15.939

The worst endpoints are intake 0's and intake 2's decision registers
(-0.452 ns into g_channel[0].u_intake.decision[7]), whose decision the
parked pages lengthen, then scan_out[0] to [3] against their output
budget (-0.040 ns), and 5 pins stay over the 0.75 ns slew limit at the
estimate (worst 0.86 ns, into context bank 0's read register). Route
preparation followed. The detailed router's first pass, at 14 threads,
left 192,357 markers after 21 minutes (route-20's left 225,128 after 31
minutes and came down to 12,247 after five optimisation passes)::

  [INFO DRT-0199]   Number of violations = 192357.
  Short                0     25 116171    241  29525      6   2717     31    332    118    211

The first optimisation pass took it to 137,540 markers (route-20:
168,990), and the router was in its second when this record was written.

.. image:: congestion_route25.png
   :width: 600

The map is ``make build/urm/reports/congestion.png`` on the tree repair's
database, drawn as route-22's, and the placement is below.

.. image:: placed_route25.png
   :width: 600

Not finished: detailed routing. Not run: the diode round, sign-off and the
own checks.
