=====================================================
Route-21: the held-page RTL overflows at global route
=====================================================

Route-21 takes place-26's placement (the RTL of commit 60cbb42, with the
completion queue by head page, the latency check's and the uplink FIFO's
mends and held pages) on through the clock tree to the global route, with
``make signoff ROUTED=5_2_route`` at 8 threads. The stages from the clock
leaves to the tree repair ran with the flow of commit 5362685, whose flow
files equal those that placed place-26. The global route stage stopped on
its congestion rounds, ran again with the flow of commit bc5873f, and left
6,815 gcells' worth of overflow. Detailed routing was not started. Figures
are the flow's own estimates at ss with typical-only SRAM views.

Clock tree
==========

The tree is tree-7's on 131,947 cells, with 356 clock gates of clk_core in
4,430 copies and 1,053 leaf buffers for 5,559 registers. At the placement
estimate:

.. list-table::
   :header-rows: 1

   * - Sinks
     - ss: earliest, mean, latest (ns)
     - ff: earliest, mean, latest (ns)
   * - clk_core registers
     - 2.029, 2.839, 3.152
     - 0.771, 1.110, 1.225
   * - clk_cfg registers
     - 2.663, 2.744, 2.862
     - 1.024, 1.053, 1.079
   * - clk_up registers
     - 2.669, 2.820, 2.924
     - 1.013, 1.080, 1.118
   * - context SRAM clocks
     - 2.029, 2.154, 2.211
     - 0.771, 0.820, 0.844
   * - page SRAM clocks
     - 2.553, 2.730, 2.889
     - 1.003, 1.069, 1.132

Repair after the tree
=====================

The repair took setup from -2.013 ns to -0.216 ns (scan_out[0], 14
endpoints left) with 546 cells resized and 58 buffers. The SRAM pin drivers
then added 401 buffers at the SRAM inputs and moved 86 to the outputs, and
the legalisation after them moved cells by up to 221.7 um (152,492 um in
all). Setup at the end of the stage was -2.071 ns (TNS -118.2 ns), hold
-0.019 ns::

  -2.071   80  frame[*] -> u_uplink_reader.frame_entry[*]
  -0.870   32  u_completion_queue.current_copy[*] -> u_uplink_reader.frame_entry[*]
  -0.217    3  scan_out[*] -> scan_out[*]
  -0.039    3  u_context_engine.g_bank[*].u_bank.b3_current[*] -> u_completion_queue.current_copy[*]

The worst path runs through three small cells that the legalisation moved
out of the crowded north-east corner of the logic region (_091725_, a
nor2_1, by 221 um; _091730_, a nand2_1, by 203 um), whose slews reach 0.90
to 1.57 ns at ss, so the corner had no free sites left near them for the
repair's buffers and sizes.

Global route
============

With the trunk spacing rule of tree-7, the router ran its 30 congestion
iterations, then took the rule off clock_core_quadrant_7_pair_0_net and ran
30 more, then took it off clock_core_quadrant_6_pair_0_net and began again.
That was stopped after an hour. Commit bc5873f routes these nets at the
default spacing and lets the stage go on with what overflow remains::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            778287        533543           68.55%            10 /  1 / 1525
  met2            821242        552640           67.29%             2 /  8 / 3132
  met3            575635        323793           56.25%            10 /  1 / 1292
  met4            379604        169844           44.74%             1 /  3 / 697
  met5             75132         29495           39.26%             2 /  1 / 169
  Total          2629900       1609315           61.19%            25 / 14 / 6815
  [INFO GRT-0018] Total wirelength: 14779855 um
  worst slack max -46.719
  worst slack min -0.118

Five congestion iterations alone had left 5,421, so the further rounds did
not reduce it. The -46.719 ns comes from the routes that the router sent
round the congestion. The worst path starts at a completion queue entry
(entry[105]) whose output net carries 0.751 pF, several millimetres of
wire, and three small gates of the queue's read mux after it drive 0.325
to 0.544 pF each, so the path takes 61.6 ns to reach the reader's
frame_entry register. Route-20, on the RTL before the completion queue by head
page (91,342 cells at synthesis), had no overflow at 51.3% of the tracks.

Where it overflows
==================

.. image:: congestion_route21.png
   :width: 600

The map is ``make build/urm/reports/congestion.png`` on the tree repair's
database. Its global route (30 iterations, no trunk rule) now goes on with
the overflow. Of 115,028 gcells of 7.0 um, 4,311 are over 100%, the highest
at 159%. Red is full, and the SRAMs are red because their layers are
blocked. The whole east half of the logic region runs hot, and the north
end of it most.

Half of the overflow (3,259) lies in gcells over page lane 3's SRAM (x 1,934
to 2,617 um, y 1,580 to 1,997 um), which have no tracks on the blocked
layers, so the router has pushed nets across the macro. The rest lies in
the north-east corner of the logic region (x 1,400 to 2,000 um, y 1,800 um
to the core's top edge) and in the 46 um channel above lane 3. The nets
named in the overflowing gcells are led by the completion queue's entries
(6,488 mentions), the reader's ahead_entry (1,828) and read_word (792)
registers and the uplink FIFO's entries (454).

Cells in the corner (x 1,500 to 1,934 um, y 1,750 um to the top) fill
68.5% of it against 61% over the region, and of the named flops there the
reader holds 35,593 um2 and the completion queue 25,187 um2. The
placement's own estimate already saw this. Over the 13 routability rounds
of place-26's global placement the weighted routing congestion fell only
from 1.48 to 1.21, with 36.9% of its tiles over capacity in the last
round, while the inflation raised the target density from 0.53 to 0.74::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO GPL-1005] Routability final weighted congestion: 1.1858

So placement settings cannot cure it. The demand is over the supply across
much of the region, not only in one corner.

Synthesis gives the completion queue 4,153 flops (128 entries of byte count
and context, and a link for each page) and the reader 5,017. Both sit
beside the page column, where the reader's lane registers meet the page
SRAMs' outputs and the uplink FIFO's path to the east pins.

Half-perimeter wire by unit on the tree repair's database
(scripts/floorplan/wire_by_unit.py, 9.278 m in all), by the unit of the
register that a net feeds and of the register that feeds it, against
route-10's figures (runs/11)::

  unit                    feeding it        fed by it        route-10, feeding / fed by
  u_uplink_reader         2.271 m  24.5%    2.336 m  25.2%   0.333 m / 0.873 m
  intake                  1.211 m  13.1%    1.420 m  15.3%   0.447 m / 2.047 m
  pool tables             1.211 m  13.1%    0.513 m   5.5%   2.758 m / 0.454 m (with the link)
  u_completion_queue      0.682 m   7.4%    0.867 m   9.4%   0.107 m / 0.116 m
  top:beat                0.732 m   7.9%    0.032 m   0.3%   0.618 m / 0.033 m
  u_page_writer           0.529 m   5.7%    0.019 m   0.2%   0.482 m / 0.041 m

The reader and the completion queue have grown from under 0.5 m of wire
to about 3 m since route-10, and they are the east half's units. Of the
reader's 5,017 flops, 3,072 are its read-ahead (24 words a lane, held as
ahead_entry) and 896 its descriptor rings. Split by register group (SPLIT
set to the reader and the queue), the same database gives::

  group                               feeding it        fed by it
  u_uplink_reader ahead_entry[*]      0.250 m   2.7%    0.546 m   5.9%
  u_uplink_reader descriptor[*]       0.294 m   3.2%    0.422 m   4.6%
  u_completion_queue entry[*]         0.283 m   3.1%    0.406 m   4.4%
  u_uplink_reader lane_head[*]        0.494 m   5.3%    0.014 m   0.1%
  u_uplink_reader frame_entry[*]      0.385 m   4.2%    0.032 m   0.3%
  u_uplink_reader descriptor_lane[*]  0.038 m   0.4%    0.333 m   3.6%
  u_uplink_reader meta_q[*]           0.201 m   2.2%    0.067 m   0.7%

The descriptor rings with the 32:1 reads into the fetchers' heads
(lane_head), the read-ahead and the queue's entries with their 128:1 read
are the largest groups.

What follows
============

The held-page RTL does not route in the frozen outline. Its 107,155 cells
at synthesis, against route-20's 91,342, and 133,529 placed after the
tree's repair bring more wire to the corner beside page lane 3 than it has tracks for, and the
timing there is lost in the legalisation. Detailed routing is only started
with no overflow and timing nearly met, so route-21 ends here. The wire in
the east half has to come down in the RTL, above all in the reader and the
completion queue's entries, before another layout.

Not run: detailed routing, the diode round, sign-off and the own checks.
