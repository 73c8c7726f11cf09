=========================================================
Second planned tree, chains by stripes, and route-5
=========================================================

The runs on the way from route-3 towards a detailed route of the current floorplan.

Route-3: the end of the repair against the global routes
========================================================

Route-3's repair against its global routes (the stage's repair procedure,
wrapped in the incremental global route) ran 1,900 setup iterations in 30
minutes with the worst path held at -1.50 ns, on the page pool's metadata
path (the reader's walk through the 128-entry link table), and was stopped.
Its incremental block also counted the repair's reroutes twice:

::

   [ERROR GRT-0228] ... edge usage 65535

Fix: the repair now runs outside the incremental block, with repair_design,
a setup repair bounded at 1,500 iterations and the hold repair called
directly; only the legalisation after it sits inside the incremental block.

Route-3's placement, second tree (trial)
========================================

On route-3's detailed placement, the tree script was changed and rerun
(placement estimate at ss, figures from its log):

* a trunk buffer (clkbuf_16) at each clock mux, and trunk steps of 900 um
  (300 um put the quadrant level 0.3 ns later);
* taps wider than 400 um cut again;
* early taps balanced by downsizing their inverters (clkinv_16, 8, 4), at
  most three rounds, each checked against the slew limit; balancing by pairs
  and sub-trees was tried and gained nothing, so it was dropped;
* the latest level-A cells sized up (within 0.25 ns of the latest);
* clk_cfg: its inverters sized with a slew floor of 0.45 ns, then delay cells
  (clkdlybuf4s50, s25, s15) in series after the clk_cfg mux as the last step,
  after legalisation, against re-estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Figure at ss (placement estimate)
     - first tree (route-3)
     - second tree (trial)
   * - clk_core insertion
     - 2.40 to 3.90 ns
     - 2.26 to 3.74 ns
   * - clk_cfg against the clk_core mean
     - +0.19 ns
     - +0.06 ns

The first tree drove clk_cfg's pair level with clkinv_1 cells at 1.97 ns of
slew; the floor removed that.

Scan chains by stripes
======================

On route-3's placement the chains, cut from one serpentine, ended up to
1.4 mm from their ports, and chain 0's functional-mode output budget on
clk_cfg missed by 0.92 ns (scan_out[1] and [2] by 0.12 and 0.29 ns). The
core chains now run in six vertical stripes of whole clock leaves, each
down and back up, and each ends on the reset flop nearest its scan_out port.
On the same placement every chain then starts and ends within 60 um of the
north edge (chain 7, on clk_up, within 280 um).

Route-4 (cut)
=============

Route-4 ran the current RTL (design review row G included) with the second
tree and the striped chains. Placement repair ended at -4.05 ns with ideal
clocks. The tree's placement estimate at ss:

::

   clk_core registers   2.30 to 3.59 ns, mean 3.10
   page SRAM clocks     2.71 to 3.38 ns
   context SRAM clocks  2.30 to 2.49 ns, mean 2.39 (plan: 0.6 ns early)
   clk_cfg mean         +0.12 ns on the clk_core mean (+0.00 at ff)
   clk_up registers     2.46 to 2.82 ns
   clk_core at ff       0.89 to 1.40 ns

The worst paths of the trial on route-3's placement (second tree, striped
chains, after the clock repair), which route-4 was to confirm:

* clk_core: input ports s*_axis_tvalid into the intakes' window registers,
  about 20 logic levels inside the 5.8 ns input budget, with the capture
  flop 0.85 ns earlier than the mean: -1.09 ns;
* clk_up: m_axis_tready into the clock-gate enables of the asynchronous
  FIFO's output registers, a large fanout behind a slow mux: -0.74 ns;
* clk_cfg: scan_out[0] to [2] against their functional-mode budget, fixed
  by the striped chains above;
* rst_cfg_n to s_axil_wready: -0.81 ns only because the flow leaves
  test_mode free, so the reset synchroniser's bypass mux is timed; sign-off
  holds test_mode at 0 in func.

The machine running route-4 was shut down during its clock repair, and its
build was lost with it.

Route-5
=======

Route-5 rebuilt the same RTL and scripts from synthesis (commit c792dd3,
which calls the global route repair directly, and bec2a35 from the diodes
on). Synthesis gave 80,160 cells of 644,049 um2. Placement, the tree and
its repair repeated route-4's figures exactly.

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core)
     - WNS (ns)
     - TNS (ns)
     - Hold at ff (ns)
   * - placement repair, ideal clocks
     - -4.051
     - -1,397.6
     -
   * - after the tree and its repair, placement estimate
     - -1.344
     - -1,101.1
     - 0.066
   * - global routes, before repair
     - -2.402
     -
     - 0.041
   * - global routes, after repair
     - -1.470
     - -164.1
     - 0.052

The global route after the tree ended without overflow in 3 minutes 53
seconds:

::

   met1            817900        484118           59.19%             0 /  0 /  0
   met2            821242        458309           55.81%             0 /  0 /  0
   met3            575635        239670           41.64%             0 /  0 /  0
   met4            379604        124538           32.81%             0 /  0 /  0
   met5             75132         16107           21.44%             0 /  0 /  0
   Total          2669513       1322742           49.55%             0 /  0 /  0

The repair against the global routes took 25 minutes (1,636 cells sized up,
263 buffers added and 197 removed, 2 hold buffers) and left 498 endpoints
below zero:

::

   g_channel[3].u_intake.window[8]$_DFF_PN0_/D    14.641   16.110   -1.470 (VIOLATED)
   g_channel[3].u_intake.window[15]$_DFF_PN0_/D   14.493   15.956   -1.463 (VIOLATED)
   meta_page[4]$_DFFE_PN0P_/D                     15.035   16.473   -1.438 (VIOLATED)
   meta_page[2]$_DFFE_PN0P_/D                     15.036   16.470   -1.434 (VIOLATED)
   s_axil_wready (output)                          2.560    3.282   -0.722 (VIOLATED)
   scan_out[0] (output)                           18.006   18.090   -0.084 (VIOLATED)

Two causes dominate clk_core, read from the full paths at the placement
estimate. The intake window path starts at s3_axis_tvalid, 5.8 ns into the
cycle, and runs through the input buffer, 0.6 ns of wire, the accept gate and
17 more levels (the input word's flags muxed into its entry, rotated by the
read pointer, then by the words taken) into the window register. The
meta_page path is the reader's walk through the 128-entry link table: 6.1 ns
of it is a buffer tree of nine levels on the seven select bits of the
table's multiplexers. The s_axil_wready and awready misses are the
synchroniser bypass that the flow times because it leaves test_mode free;
sign-off holds test_mode at 0 in func. The scan_out[0] and [1] misses of 84
and 31 ps are their functional-mode output budget.

The first attempt of the stage then failed after the diodes and fill:

::

   [INFO DPL-0001] Placed 234339 filler instances.
   [WARNING DPL-0011] Padding check failed (33).
   [ERROR DPL-0033] detailed placement checks failed.

filler_placement ignores placement padding and abutted decap and fill to 33
of the 45 tie cells. A second attempt that legalised the diodes again inside
an incremental route moved nothing and stopped on that route's congestion
check (GRT-0116). The stage was then split: the repaired database is saved
before the diodes, the diodes have a stage of their own, and fill moves
after detailed routing, with fill_1 (no poly) in each tie cell's padding
site before the rest.

Detailed routing on the 0.2 guides
----------------------------------

The detailed router (14 threads) took 5 minutes for pin access and then:

::

   [INFO DRT-0199]   Number of violations = 193730.     (first pass, 21 min 28 s)
   [INFO DRT-0199]   Number of violations = 153650.     (second pass, about 20 min)

A fifth fewer markers a pass at 20 minutes a pass would not reach zero in
the time left, so the run was stopped in its third pass. The guides came from
the global route at the kit's usual 0.2 reserve on every layer, which put
met1 at 59% and met2 at 56% of their tracks while met3 to met5 stayed at 21
to 42%. On sky130_fd_sc_hd the cells' pins take met1 and the first via
layers, so the detailed router has little room left there. The guides are
now routed again before the diodes with 0.6 on met1, 0.45 on met2, 0.2 on
met3 and 0.15 on met4 and met5, on the repaired placement, while the timing
repair keeps its 0.2 routes.

Guides with 0.6 and 0.45 reserve
--------------------------------

The guides routed again on the repaired placement with 0.6, 0.45, 0.2, 0.15
and 0.15 on met1 to met5 did not fit. After its 30 congestion rounds, 85
minutes in all, the global router stopped:

::

   met1            373924        327297           87.53%             7 /  2 / 10848
   met2            556694        486770           87.44%             1 /  7 / 19497
   met3            575635        474777           82.48%             9 /  2 / 14550
   met4            390277        273348           70.04%             2 /  6 / 8154
   met5             75132         47207           62.83%             2 /  1 / 1964
   Total          1971662       1609399           81.63%            21 / 18 / 55013
   [ERROR GRT-0116] Global routing finished with congestion.

The wire length grew from 11.56 to 14.98 m as the router pushed the met1
and met2 demand up and around, and met3 then filled as well. A probe with
0.45, 0.35, 0.2, 0.1 and 0.1 (the same placement, 55 minutes) came closer
but did not fit either:

::

   met1            542855        402783           74.20%             2 /  1 / 378
   met2            633006        456425           72.10%             1 /  2 / 910
   met3            575635        380863           66.16%             2 /  1 / 670
   met4            445495        242904           54.52%             1 /  2 / 741
   met5             75132         32554           43.33%             1 /  0 / 65
   Total          2272123       1515529           66.70%             7 /  6 / 2764

The diode stage is back on the repair's own 0.2 routes. The demand of
this placement is too high for that reserve, and the 0.2 guides leave the
detailed router too little room on met1 and met2, so neither reached a
detailed route. The next run needs less demand in the logic region as well
as an intermediate reserve: fewer buffers (the synthesis buffers that ABC
adds before placement are kept today, and the resizer adds its own trees
around them, as on the walk page path) and the shorter paths of design
review row T, which need less repair.

Own checks on the netlist after the tree
----------------------------------------

The netlist written from route-5's database after the tree and its repair
(4_2) passes the scan shift through all eight chains (304 s) and the
four-state check (41 s). The chains, in six stripes on clk_core, one on
clk_cfg and one on clk_up:

::

   0 core 2063     1 core 2062     2 core 2071     3 core 2057
   4 core 2060     5 core 2062     6 cfg    99     7 up    194
