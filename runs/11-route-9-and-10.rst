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

Route-10 follows in this record once its runs end.
