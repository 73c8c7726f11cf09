===============================================================
Route-24: a partial blockage at the FIFO moves the overflow north
===============================================================

Route-24 asks whether capping the cell density in front of page lane 2
keeps the uplink FIFO from packing there, as it did on route-23. It is
route-23's RTL (commit e8dc21c) and flow with one change: a partial
blockage at 30% over x 1,504 to 1,934 um and y 980 to 1,650 um, in front
of lane 2 and the two channels beside it, present through the global
placement. It ran ``make clock`` at 8 threads, and the routability probe
(scripts/floorplan/route_probe.tcl) on the tree repair's database. Figures
are the flow's estimates at ss with typical-only SRAM views, so they are
estimates.

The first try made the blockage with the floorplan, and the detailed
placement after the placement repair stopped::

  [INFO DPL-0034] Detailed placement failed on the following 130 instances:
  [ERROR DPL-0036] Detailed placement failed.

The legaliser takes any blockage as a hard one, so the blockage was
removed from the repaired database and the flow went on from there. In
the flow the blockage now lives only through the global placement
(flow/global_place.tcl).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-23
     - Route-24
   * - uplink FIFO after global placement, middle 80% of its cells
     - x 1,656 to 1,892, y 1,175 to 1,491 um, cell area 0.43 of that box
     - x 1,271 to 1,812, y 1,226 to 1,481 um, 0.23 of that box
   * - completion queue after global placement
     - x 788 to 1,306, y 1,625 to 2,005 um, 0.45
     - x 846 to 1,772, y 1,817 to 2,021 um, 0.47
   * - placed timing after the placement repair
     - -1.622 ns
     - -1.356 ns
   * - tree repair: setup, hold, largest move
     - -0.369 ns, -0.005 ns, 197.8 um
     - -3.494 ns (TNS -285.8), +0.038 ns, 253.8 um
   * - probe after the tree's repair
     - 58.68%, 6,441, 14.07 m
     - 61.55%, 20,234, 14.75 m

The blockage did what it was meant to: the probe finds no overflow in
front of lane 2. But the logic that left that area pushed the reader
north and pressed the completion queue into a band 200 um deep along the
north edge. The tree repair's legalisation then moved 2,837 cells by over
30 um, most of them from that band (548 from the 250 um square at x 750,
y 1,750 and 709 from x 1,500 to 2,000 at the same height), and its setup
fell from -0.019 ns before the SRAM pin drivers and the legalisation to
-3.494 ns after them. scripts/floorplan/overflow_map.py on the probe puts
19,848 of its 20,092 overflowing tracks at y 1,750 um and above, named by
the queue's entries (16,542 mentions), the scan enable's fanout (2,867),
the queue's gate copies (2,854) and its links (2,437)::

  y\x      0    250    500    750   1000   1250   1500   1750   2000
  2000      0      0   1308   1753     77      3    325   1504      0
  1750      0      0   2657   6362    382      4    920   4233    320
  1500      0      0      0     51      1      0      1      0      0
  1250      1      1      0      0      9    146      0      0      3

So a cap on one area moves the packing to the next unit that the pins and
the placer's wire pull towards an edge. The layout of the final RTL was
run with and without the blockage side by side (route-25 and route-26).

Not run: the global route stage, detailed routing and sign-off.
