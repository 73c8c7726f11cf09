=================================================
Clock rule probe: why route-16's clock nets broke
=================================================

Route-16 left all 21 clock nets with the clock_trunk rule open, and every
router run after the first detailed route stopped on them with DRT-0206
(runs/20). The rule then had twice the width and twice the spacing on met3
to met5. We took the question to a small block, where a run takes seconds:
OpenROAD-flow-scripts' gcd on sky130hd, built to its clock tree, with the
rule put on its six clock nets and the same routing layers and reserve as
our flow. Each variant went through global routing, detailed routing in a
session of its own, a second session that reads the database back and runs
the router again, a round of repair_antennas with the router, fill, and a
last router call. A short script counted the connected pieces of each net
from its database wires, vias and pin shapes after every step.

Results
=======

.. list-table::
   :header-rows: 1

   * - Variant
     - After the first detailed route
     - After any later router run
   * - width and spacing (route-16's rule)
     - 0 markers, every net whole, the wires identical after write_db and
       read_db
     - the port net open: its 0.6 um met3 segment into the trunk, saved
       with a zero extension, came back as a single point, leaving 0.28 um
       between pin and wire; same-net spacing markers where wide segments
       meet
   * - the same rule taken off after the detailed route
     - as above
     - breaks as above, since the wires keep the rule
   * - width and spacing, port net left out
     - whole
     - whole, 6 same-net met3 spacing markers
   * - spacing only
     - whole
     - whole through every step, 0 markers
   * - rule taken off before the detailed route
     - whole
     - whole through every step, 0 markers
   * - no rule
     - whole
     - whole

The break needs no routing at all: a router call with no passes already
cuts the net, so the router's reading of saved wide wires is at fault, not
the routes it makes. gcd has no clock wire on met5 and its only open was at
a port pin, where the router prints no DRT-0206, so the probe shows the
mechanism but not route-16's exact pieces.

Fix
===

The clock_trunk rule keeps twice the spacing and drops the width
(flow/global_route.tcl). On route-13's placement the quadrant net by the
context column had 0.19 ns of wire delay at ss at the default width and
0.05 ns with the wide rule, so the trunk's arrivals come out a little later
than route-16's estimate, and the next routed run measures by how much.

Not checked
===========

A via rule, and width on met5 alone with met5 clock wires, were not tried.
