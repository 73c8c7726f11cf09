===========================================================
Route-23: the uplink FIFO packs at the page column and overflows
===========================================================

Route-23 is the layout of commit e8dc21c, route-22's RTL with the
descriptor slots back on their enable muxes and the age order in its own
module (proven equal to route-22's), with the same flow. It ran ``make
reports``, ``make clock`` and the global route stage at 7 threads. Figures
are the flow's own estimates at ss with typical-only SRAM views, so they
are estimates. The probe is scripts/floorplan/route_probe.tcl, as in
route-22's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-22 (432dd4e)
     - Route-23 (e8dc21c)
   * - synthesis
     - 102,411 cells, 839,272 um2
     - 104,762 cells, 848,300 um2
   * - clk_core gates and copies at the leaves
     - 548 in 5,468
     - 484 in 4,583
   * - placed timing, clk_core
     - -3.157 ns, 133 endpoints
     - -1.622 ns, 187 endpoints (TNS -104.4 ns), the same class
   * - probe on the placement (3_3)
     - 48.55%, 9, 11.60 m
     - 50.63%, 25, 12.07 m
   * - probe after stitching (3_4)
     - 52.81%, 41, 12.61 m
     - 54.41%, 56, 12.97 m
   * - probe after the tree's repair (4_2)
     - 55.71%, 361, 13.33 m
     - 58.68%, 6,441, 14.07 m
   * - tree repair: setup, hold, largest move
     - -0.255 ns, -0.036 ns, 114.5 um
     - -0.369 ns, -0.005 ns, 197.8 um
   * - global route stage: overflow after 30 iterations
     - 209 at 56.54%, 13.55 m
     - 8,581 at 61.15%, 14.70 m
   * - setup and hold at the global route, before its repair
     - -1.349 ns, -0.043 ns
     - -27.988 ns, -0.029 ns

Route-23's global route::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            783304        538671           68.77%             6 /  1 / 2325
  met2            821242        549376           66.90%             1 /  8 / 3468
  met3            575635        329204           57.19%             6 /  1 / 1327
  met4            379604        165775           43.67%             1 /  5 / 1279
  met5             75132         28356           37.74%             2 /  0 / 182
  Total          2634917       1611382           61.15%            16 / 15 / 8581

Where it overflows
==================

Its congestion report, summed by scripts/floorplan/overflow_map.py, puts
8,016 of 8,396 overflowing gcell tracks between x 1,500 and 2,250 um and
y 1,000 and 1,750 um, at the page column's middle channel, and partly over
page lane 2's SRAM. The nets that those gcells name are led by the uplink
FIFO's entries (7,803 mentions), their gate copies (1,776), the scan enable
tree (1,996) and the FIFO's offer, hold and next beats. The uplink pins
stand in front of that channel.

The FIFO (1,980 cells after the tree) lies in the same place on both runs
but not in the same space. On route-22 the middle 80% of its cells span
y 1,242 to 1,756 um; on route-23 they span 1,176 to 1,508 um, about 60% of
that height, with the 1,256 entry flops, their 8:1 read and the beat
registers packed against the channel. So the placement of nearly the same
netlist swings the global route from 209 to 8,581 of overflow. Route-22's
figures are one draw of that spread, not a margin.

.. image:: congestion_route23.png
   :width: 600

The map is ``make build/urm/reports/congestion.png`` on the tree repair's
database, drawn as route-22's.

What follows
============

The stage's repair after the global route was stopped on both runs:
route-22's had spent over two hours in its first slew repair against the
global routes without ending, and route-23's began on 8,581 of overflow.
Detailed routing was not started on either. Row RT stays open: the
outline holds the logic only while no unit is packed against a channel
mouth, and route-23 shows that the uplink FIFO can be. The next cause to
treat is the FIFO's density at the page column (its 158-bit entries and
the read beside the uplink pins), in the placement and in the RTL, before
another layout.

Not run: detailed routing, the diode round, sign-off and the own checks.
