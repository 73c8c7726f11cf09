===============================================================
Tree-7: an inverter on the clk_core trunk, buffers at the top
===============================================================

Tree-6 still missed the cap and the skew at ss on the repaired global
routes of route-17's placement (3.586 ns and 0.713 ns), and its latest
sinks were the intake FIFO entries of channel 1, which are port registers
as well. Route-17's extraction added 0.37 ns to the latest sink and
0.18 ns to the mean, so the global-route figures need that much room under
the cap. Tree-7 changes the top of the clk_core tree. Figures rest on the
typical-only SRAM views, so the SRAM pins are estimates.

Where the time went
===================

scripts/clock/clock_stages.tcl on tree-6's repaired global routes at ss
followed the mean sink and the latest one back to the port:

::

  clk_core mean sink u_page_pool.link_queue[55]$_DFF_PN0_/CLK at 3.278 ns
  stage        cell               out_ns cell_ns wire_ns  pins_fF  wire_fF   box_um   slew   fo
  trunk        clkbuf_16           0.907   0.543   0.057    163.4    153.8      918  0.499    4
  quadrant     clkinv_16           1.530   0.567   0.052    124.9    318.3     1190  0.489    4
  pair         clkinv_16           2.099   0.517   0.021    163.4    197.2      622  0.386    4
  ...
  level A      clkbuf_8            3.277   0.367   0.001     12.1     14.1       59  0.100    5

  clk_core latest sink g_channel[1].u_intake.fifo_entries[104]$_DFF_PN0_/CLK at 3.586 ns
  trunk        clkbuf_16           0.907   0.543   0.057    163.4    153.8      918  0.499    4
  quadrant     clkinv_16           1.442   0.478   0.244    124.9    350.7     1538  0.676    4
  pair         clkinv_16           2.261   0.576   0.015    163.4    147.5      592  0.359    4
  sub          clkinv_16           2.638   0.362   0.008    163.4     69.2      298  0.261    4
  tap          clkinv_16           3.028   0.382   0.011    172.6    154.7      291  0.333   41
  level A      sdlclkp_4           3.583   0.544   0.002     14.6     27.1       77  0.221    6

The latest sink loses 0.16 ns against the mean at the pair output and
0.18 ns in its gate. The south-west quadrant net carries two pair cells and
the inverters of banks 0 and 1, 351 fF of wire over 1,538 um with 0.244 ns
of wire delay, and its loads see a 0.676 ns slew, so its pair cells are
slow too. Grouping every clk_core sink by its pair cell shows the same at
both estimates:

.. list-table:: Pair cell outputs of tree-6, ss (ns)
   :header-rows: 1

   * - Quadrant
     - Banks on its net
     - Placement estimate
     - Global routes
   * - 0, south-west
     - 0 and 1
     - 2.144, 2.095
     - 2.261, 2.192
   * - 1, north-west
     - 2 and 3
     - 2.027, 2.017
     - 2.099, 2.060
   * - 2, south-east
     - none
     - 1.920, 1.928
     - 1.939, 1.959
   * - 3, north-east
     - none
     - 1.934, 1.882
     - 1.956, 1.896

So the FIFO entries are late because of their quadrant's load, not their
own taps. Giving the banks cells of their own on the trunk moved that load
onto the trunk, which turned out to be the most sensitive net of the tree
(below). The other 0.18 ns is the gate: over
all level-A cells an sdlclkp_4 takes 0.45 ns on average and a clkbuf_8
leaf 0.38 ns at the placement estimate, and no larger gate exists.

Trials at the tree stage
========================

Each trial ran flow/clock_tree.tcl on route-17's stitched placement and was
read at the placement estimate, ss. The arrivals are over every clk_core
sink outside the schedule, and the schedule error is that of the worst
context SRAM pin against the clk_core mean less 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Earliest / mean / latest (ns)
     - Skew (ns)
     - Schedule error (ns)
   * - tree-6
     - 2.827 / 3.166 / 3.412
     - 0.585
     - -0.202
   * - eight clkinv_16 at the top, one a pair cell, one bank each
     - 3.040 / 3.293 / 3.528
     - 0.488
     - -0.257
   * - two clkinv_16 bank roots on the trunk
     - 2.961 / 3.210 / 3.403
     - 0.443
     - -0.271
   * - clkinv_16 trunk, four clkbuf_16 quadrant cells
     - 2.641 / 2.972 / 3.208
     - 0.567
     - -0.207
   * - the same with two clkbuf_16 bank roots
     - 2.638 / 2.885 / 3.074
     - 0.437
     - -0.271
   * - the same with two clkbuf_8 bank roots
     - 2.629 / 2.875 / 3.066
     - 0.437
     - +0.106
   * - the same with one clkbuf_16 bank root for all four banks
     - 2.631 / 2.875 / 3.070
     - 0.439
     - -0.033
   * - eight clkbuf_16 at the top, two clkbuf_8 bank roots
     - 2.578 / 2.805 / 2.953
     - 0.375
     - +0.225
   * - tree-7: eight clkbuf_16 at the top, two clkbuf_16 bank roots
     - 2.590 / 2.813 / 2.962
     - 0.372
     - -0.156

The first two trials failed. Eight clkinv_16 at the root took the trunk's
output from 0.902 to 1.054 ns. Two more clkinv_16 for the banks made the
east quadrant outputs 0.15 ns later and the west ones 0.03 to 0.06 ns
later, although the west quadrants lost their banks. The far end of the 916
um trunk is therefore its most sensitive load. A clkbuf_16 input is 7.5 fF
against 38.3 fF for a clkinv_16, so tree-7 drives the trunk with a
clkinv_16 and puts clkbuf_16 at the top level, which keeps the polarity.
The trunk inverter takes 0.27 ns where the clkbuf_16 took 0.54 ns, and the
top-level outputs come at 1.22 to 1.31 ns where the quadrant outputs came
at 1.43 to 1.52 ns. The mux is 0.09 ns slower for the inverter's input.
With the top level cheap on the trunk, each pair cell gets a top-level
buffer of its own and the banks get two bank roots, so no top-level net
carries a bank or a second pair.

The bank roots set the context schedule. With clkbuf_8 the pins of banks 0
and 1 came 0.22 ns after their plan at ss, too close to the tolerance for
the drift that tree-6 showed to the global routes (up to +0.16 ns). One
clkbuf_16 for all four banks gave the tightest schedule, but its net runs
about 2,100 um, where tree-5's branch of 2,182 um came 0.21 to 0.35 ns late
on global routes. Tree-7 takes two clkbuf_16, which leave the pins 0.05 to
0.16 ns early at the placement estimate.

The faster clk_core tree also showed a fault in the clk_cfg delay step: its
thresholds put a clkdlybuf4s15_1 (0.36 ns) into the last 0.16 ns of the gap
and left clk_cfg 0.26 ns late. The step now takes the largest cell of the
shift balance's delay table that fits, which gave a clkdlybuf4s50_1 and a
clkbuf_1 and left clk_cfg 0.05 ns late.

Splitting the quadrant net with a buffer of its own, placing the quadrant
driver at its loads' centre, lighter taps for the FIFO entries and an
earlier branch for them were not tried. The first adds a stage and the
second moves the quadrant wire onto the trunk. Once the quadrant load was
gone, the latest FIFO entry stood 0.15 ns after the clk_core mean at the
placement estimate, against 0.25 ns with tree-6, and the latest sink
anywhere only 0.001 ns later. Removing a level was not tried either, since
it inverts the clock unless two levels go, and the cells left would then
drive about four times the load.

Tree-7
======

The tree stage ran with the committed script at 3 threads, then the tree's
repair and the global route stage (flow/clock_repair.tcl and
flow/global_route.tcl, as in route-17). Stage arrivals of the earliest,
mean and latest clk_core sink and of the latest intake FIFO entry at ss
(ns; the port adds 0.064 ns to the mux input in every case):

.. list-table:: Tree-6 on its repaired global routes, ss (ns)
   :header-rows: 1

   * - Stage output
     - Earliest
     - Mean
     - Latest, a FIFO entry
   * - mux2_8
     - 0.363
     - 0.363
     - 0.363
   * - trunk clkbuf_16
     - 0.907
     - 0.907
     - 0.907
   * - quadrant clkinv_16
     - 1.441
     - 1.530
     - 1.442
   * - pair
     - 1.896
     - 2.099
     - 2.261
   * - sub-quadrant
     - 2.242
     - 2.520
     - 2.638
   * - tap
     - 2.572
     - 2.901
     - 3.028
   * - level A
     - 2.873 (leaf)
     - 3.277 (leaf)
     - 3.583 (gate)
   * - sink
     - 2.873
     - 3.278
     - 3.586

The earliest is ``u_uplink_reader.bank_row[64]``, the mean
``u_page_pool.link_queue[32]`` (at the same arrival as link_queue[55]
above) and the latest ``g_channel[1].u_intake.fifo_entries[104]``.

.. list-table:: Tree-7 on global routes before the repair, ss (ns)
   :header-rows: 1

   * - Stage output
     - Earliest
     - Mean
     - Latest
     - Latest FIFO entry
   * - mux2_8
     - 0.449
     - 0.449
     - 0.449
     - 0.449
   * - trunk clkinv_16
     - 0.725
     - 0.725
     - 0.725
     - 0.725
   * - top-level clkbuf_16
     - 1.320
     - 1.240
     - 1.299
     - 1.308
   * - pair
     - 1.732
     - 1.610
     - 1.730
     - 1.728
   * - sub-quadrant
     - 2.129
     - 1.986
     - 2.181
     - 2.084
   * - tap
     - 2.400
     - 2.392
     - 2.548
     - 2.470
   * - level A
     - 2.663 (page SRAM buffer)
     - 2.889 (gate)
     - 3.029 (gate)
     - 3.021 (gate)
   * - sink
     - 2.663
     - 2.890
     - 3.030
     - 3.025

The earliest is ``u_page_ram.g_lane[3].u_sram/clk0`` (estimate), the mean
``g_channel[3].u_intake.fifo_entries[242]``, the latest
``u_async_fifo.entry[207]`` and the latest FIFO entry
``g_channel[1].u_intake.fifo_entries[104]``. The 1,568 FIFO entries span
2.752 to 3.025 ns with a mean of 2.897 ns, against the clk_core mean of
2.890 ns (tree-6: 3.186 to 3.586 ns, mean 3.441 against 3.278 ns).

Clock reports (scripts/clock/clock_report.tcl):

.. list-table::
   :header-rows: 1

   * - Item
     - tree-6, tree stage, ss
     - tree-7, tree stage, ss
     - tree-7, tree stage, ff
     - tree-6, repaired global routes, ss
     - tree-7, global routes before the repair, ss
     - tree-7, global routes before the repair, ff
   * - clk_core earliest / mean / latest (ns)
     - 2.365 / 3.166 / 3.412
     - 2.057 / 2.813 / 2.962
     - 0.783 / 1.101 / 1.160
     - 2.453 / 3.278 / 3.586
     - 2.113 / 2.890 / 3.030
     - 0.804 / 1.127 / 1.187
   * - skew outside the schedule (ns)
     - 0.585
     - 0.372
     - 0.129
     - 0.713
     - 0.367
     - 0.153
   * - context schedule, worst error (ns)
     - -0.202
     - -0.156
     - -0.068
     - -0.226
     - -0.177
     - -0.073
   * - clk_cfg mean against clk_core (ns)
     - +0.050
     - +0.049
     - -0.023
     - +0.066
     - +0.093
     - -0.010
   * - clk_up latest (ns)
     - 2.892
     - 2.892
     - 1.106
     - 2.990
     - 2.947
     - 1.126
   * - verdict
     - PASS
     - PASS
     - PASS
     - FAIL (insertion, skew)
     - PASS
     - PASS

The earliest sink in the first row is a context SRAM pin, which is
scheduled. Hold buffers are 0.00% of the cell area before the repair.

The global route stage did not finish. Its first global route had no
overflow (52.19% of the tracks, 12.36 m), and it held 135 cells on nets with
the clock_trunk rule. Its repair took setup from -1.397 to -0.339 ns:

::

  worst slack max -1.397        (global routes, before the repair)
  worst slack min 0.049
  worst slack max -0.339        (after the repair and its legalisation)
  worst slack min 0.031
  tns max -1.715
  u_context_engine.g_bank[2].u_bank.b0_bytes[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   14.528   14.867   -0.339 (VIOLATED)

The shift balance then needed no cell (3.396, 3.485 and 3.420 ns), and the
shift hold step put a buf_1 before five synchroniser inputs, as in tree-6.
Its incremental global route stopped the stage:

::

  [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 13%
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

So 5_1_repaired.odb was not written, and the clock report could not be run
on the repaired global routes. The region that overflowed was not found.
The five synchronisers stand at about (1,467 to 1,507, 1,376 to 1,387) um.
The same five buf_1, put on the global routes before the repair with the
same incremental route, routed without the error, so the overflow came
with the changes of the repair.
The figures on global routes above come from the first part of the same
stage (the SRAM antenna values, the pin buffers, the routing layers, the
clock rule and the global route with its congestion rounds) run again on
the tree's repaired database and written before any repair, which gave the
same slack of -1.397 and +0.049 ns. Tree-6 took setup to -0.193 ns (TNS
-1.89) in the same repair, so tree-7's -0.339 ns at a bank's B0 byte count
is worse at the worst path and better in total. Its cause was not traced.

The stage run again
===================

With the shift hold step's incremental route allowed to leave its
overflow to the detailed router (flow/global_route.tcl), the same stage
ran to its end on tree-7's repaired tree database, at 8 threads, in
78 minutes. The repair gave the same -0.339 ns (TNS -1.715) and hold
+0.031 ns, the shift hold step took the same five synchroniser inputs in
its first round and none in its second, and the global route ended with
three gcells over by one track each (two near (797, 849) um among
intake 3's FIFO and operation nets, one near (542, 1,383) um). The clock report on the
repaired global routes:

.. list-table::
   :header-rows: 1

   * - Item
     - tree-6, repaired global routes, ss
     - tree-7, repaired global routes, ss
     - tree-7, ff
   * - clk_core earliest / mean / latest (ns)
     - 2.453 / 3.278 / 3.586
     - 2.167 / 2.896 / 3.058
     - 0.835 / 1.129 / 1.201
   * - skew outside the schedule (ns)
     - 0.713
     - 0.388
     - 0.164
   * - context schedule, worst error (ns)
     - -0.226
     - -0.129 (bank 3)
     - -0.044
   * - clk_cfg mean against clk_core (ns)
     - +0.066
     - +0.087
     - -0.012
   * - hold buffers
     - 0.10%
     - 0.02%
     - 0.02%
   * - verdict
     - FAIL (insertion, skew)
     - PASS
     - PASS

The latest clk_core sink at ss is now an uplink FIFO entry
(u_async_fifo.entry[207]) at 3.058 ns. Route-18 added 0.18 ns to the
latest sink and 0.15 ns to the skew of tree-6 between the same estimate
and extraction (runs/29), which would leave tree-7 inside both limits, but
that has not been measured.

Not run
=======

The routed stages, the extraction and sign-off were not run on tree-7.
