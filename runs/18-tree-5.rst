=====================================================
Tree-5: the reworked clock structure after its review
=====================================================

The review of tree-4 (review rows CT-1 to CT-9) found the latest clk_core
sink at 3.359 ns at ss on global routes, which route-13's rise to
extracted would take to 3.50 to 3.72 ns, and the skew outside the schedule
at 0.619 ns. The main cause was the bank inverters, which hung on quadrant
nets after the cut by load had balanced them. Two banks each went on
quadrants 0 and 1 and none on 2 and 3, so the taps under 0 and 1 came about
0.33 ns after the others. The page SRAM pins, each behind a clkbuf_8 that
took 0.35 ns where a gate takes 0.53 ns, were the earliest sinks outside
the schedule.

Tree-5's scripts are not in the flow. Its tree change left three of the
clock targets worse on global routes than tree-4 and setup after the repair
at -0.881 ns against -0.503 ns, and its global route stage was not run
again after its last fix, so the flow keeps tree-4 (route-14 ran with it)
and the review rows stay open. The record keeps what tree-5 measured for
the next attempt.

Tree-5 is the tree stage and the repair after it, run on route-13's
stitched placement (3_4_stitch.odb, copied) at 3 threads (tree-4 at 4).
Every tree-4 figure below is from its record (Tree-4: cuts by load, SRAM
branches and scan_clk's branch of their own).

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Where
   * - A fifth clkinv_16 beside the quadrant cells feeds the four bank
       inverters, so no quadrant net carries a bank
     - flow/clock_tree.tcl
   * - Each page SRAM pin buffer is a clkdlybuf4s15_2 (about 0.48 ns at ss
       for the 7 fF pin)
     - flow/clock_tree.tcl
   * - The tree stage gives the clock_trunk rule to every long net it
       builds: trunks, mux outputs, quadrant and pair nets, the bank
       branches and scan_clk's branch (50 nets). The scan branch is marked
       untouchable until the global route stage's shift balance
     - flow/clock_tree.tcl
   * - The SRAMs are found by their generate names and the buffers numbered
       after g_bank and g_lane. Each bank inverter stands east of its macro
     - flow/clock_tree.tcl
   * - The cells on nets with a rule (found by getNonDefaultRule) are FIRM
       from the global route to the final stage, which releases them. The
       nets are untouchable during the global route stage's repairs
     - flow/route_layers.tcl, flow/global_route.tcl, flow/route_prepare.tcl,
       flow/diode_round.tcl, flow/finish.tcl
   * - A second functional hold pass without the long delay cells
     - flow/global_route.tcl
   * - A shift-mode hold repair in a session of its own after the global
       route stage, kept off nets into pins with under 1.5 ns of functional
       setup slack at ss and off the output nets
     - flow/shift_hold.tcl, flow/global_route.tcl, Makefile

Tree stage
==========

From the log of the tree stage:

::

   core: 4528 level-A pins on 128 taps
   tap, round 0: 2.479 to 2.794 ns at the slow corner
   level A, round 0: 13 cells over 3.187 ns sized up
   delay: clk_cfg registers 3.120 ns, clk_core 3.020 ns
   shift: clk_core registers 3.275 ns, clk_cfg 3.438 ns, clk_up 3.135 ns
   shift: clock_scan_delay_core_0 is clkbuf_1
   shift: clock_scan_delay_up_0 is clkbuf_1
   50 nets take the clock_trunk rule

The clock report (scripts/clock/clock_report.tcl) on 4_1_clock.odb, with
wires estimated from placement:

.. list-table:: Tree stage, placement estimate (ns)
   :header-rows: 1

   * - Figure
     - tree-4, slow
     - tree-5, slow
     - tree-4, fast
     - tree-5, fast
   * - clk_core sinks, min / mean / max
     - 2.357 / 3.072 / 3.279
     - 2.465 / 2.992 / 3.215
     - 0.907 / 1.208 / 1.283
     - 0.951 / 1.181 / 1.268
   * - clk_core skew outside the schedule
     - 0.548
     - 0.463
     - 0.199
     - 0.174
   * - context SRAM pins (estimate)
     - 2.357 to 2.400
     - 2.465 to 2.503
     - 0.907 to 0.925
     - 0.951 to 0.970
   * - schedule error, worst (estimate)
     - -0.115
     - +0.111
     - -0.051
     - +0.039
   * - page SRAM pins (estimate)
     - 2.731 to 2.868
     - 2.985 to 3.180
     - 1.084 to 1.136
     - 1.173 to 1.247
   * - clk_cfg mean from the clk_core mean
     - +0.083
     - +0.163
     - -0.024
     - +0.004
   * - verdict of the clock report
     - CLOCK PASS
     - CLOCK PASS
     - CLOCK PASS
     - CLOCK PASS

The pair level's mean came 0.06 ns earlier and the taps' 0.066 ns earlier
than in tree-4, since quadrants 0 and 1 no longer drive the banks. The
context pins moved about 0.1 ns later, because the bank root's net runs from the
root to all four banks of the context column, and now sit after their
plan instead of before it. clk_cfg sized its levels exactly as in tree-4,
so it stands 0.16 ns after the lower clk_core mean, inside the 0.2 ns
asked. The balance in shift added a clkbuf_1 before clk_core's mux and one
before clk_up's.

Repair after the tree
=====================

.. list-table:: After clock_repair.tcl, placement estimate, ss
   :header-rows: 1

   * - Figure
     - tree-4
     - tree-5
   * - setup WNS / TNS, clk_core
     - -0.655 / -19.6 ns
     - -0.912 / -50.8 ns
   * - hold at the estimate
     - +0.017 ns
     - +0.040 ns

Setup is worse. The worst path runs from an intake FIFO count to the page
writer's ``g_lane[0].merge_data[27]`` (-0.912 ns). Next come the page SRAM
read paths into the reader's read-ahead queue (``u_page_ram.g_lane[2]`` to
``ahead_entry[1168]``, -0.743 ns), which are half-cycle paths from the
falling edge and lose what the slower page buffer added to the page
clock. We did not take that trade apart further.

Global route
============

The global route stage ran once on tree-5's repaired database at 2
threads. It routed with no overflow and finished its repairs, and then
stopped on a fault of its own in the new lines that pick the nets for the
shift-mode repair (``get_nets -of_objects`` on a port, STA-0100), before it
wrote its database. The fault is fixed in the committed script, and there
was no time to run the stage again. From its log:

::

   150 cells held FIRM on 50 nets with a rule
   Total          2654004       1436474           54.12%             0 /  0 /  0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |       0 |      42 |            0 |    +0.0% |   0.070 |   0.000 | u_uplink_reader.ahead_entry[1437]$_DFF_PN0_/SCD
       final |       0 |       1 |            0 |    +0.0% |   0.122 |   0.000 | g_channel[1].u_intake.fifo_entries[251]$_DFF_PN0_/D
   worst slack max -0.881
   worst slack min 0.122
   tns max -20.119

The first hold pass stopped at +0.070 ns with RSZ-0064 on a scan input
into the first flop of a chain, as in tree-4. The second pass, without the
long delay cells, took hold to +0.122 ns with one buffer. On tree-4's
database at the same stage the same pass put in seven clkbuf_2 and took
hold from +0.029 to +0.120 ns with setup unchanged (-0.527 ns, TNS
-12.1 ns).

Global routes of the repaired database
======================================

To have clock figures on global routes, the repaired database
(4_2_repair.odb) was routed globally with the stage's own settings and
its rule cells held, without the stage's repairs (the clock nets are left
alone by those repairs), and written as 5_1_functional.odb. The shift hold
stage and the diode stage then ran on it. It routed with no overflow
(54.12% of the tracks, 12.67 m of wire), and before any repair setup was at
-1.695 ns and hold at +0.046 ns, as in the failed stage.

.. list-table:: Clock report on global routes (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ss unless named)
     - tree-4, with the rule, after the stage's repair
     - tree-5, before the stage's repair
     - tree-5, fast
   * - clk_core sinks, min / mean / max
     - 2.412 / 3.141 / 3.359
     - 2.654 / 3.041 / 3.421
     - 1.020 / 1.194 / 1.334
   * - clk_core skew outside the schedule
     - 0.619
     - 0.618
     - 0.215
   * - schedule error, worst (estimate)
     - -0.129
     - +0.348 (miss)
     - +0.120
   * - page SRAM pins (estimate)
     - from 2.740
     - 2.996 to 3.225
     -
   * - clk_cfg mean from the clk_core mean
     - +0.118
     - +0.276 (miss)
     - +0.047
   * - clk_up sinks, max
     - 3.221
     - 3.225
     - 1.236
   * - verdict of the clock report
     - CLOCK FAIL
     - CLOCK FAIL
     - CLOCK PASS

The quadrants are balanced now (81.7 fF of pins each, 159 to 236 fF of
wire), but two new faults took the gain back. The clock stages script
(scripts/clock/clock_stages.tcl) at ss shows them:

::

   trunk        clkbuf_16           0.939   0.571   0.029    204.2    122.6      727  0.503    5  clock_core_trunk_0
   other (clock_core_bank_root) clkinv_16  1.652   0.684   0.067     86.5    499.1     2182  0.637    4  clock_core_bank_root
   bank         clkinv_8            2.294   0.575   0.005      8.3    180.3      886  0.372    2  clock_core_bank_0
   sub          clkinv_16           2.413   0.463   0.050    163.4    228.8      805  0.418    4  clock_core_quadrant_2_pair_1_sub_0
   tap          clkinv_16           2.922   0.459   0.011    124.6    196.4      357  0.346   29  clock_core_quadrant_2_pair_1_sub_0_tap_0

The one net from the root to the whole context column carries 499 fF of
wire, so the bank root takes 0.68 ns with a 0.64 ns slew and the context
pins come 0.2 to 0.35 ns after their plan. A branch that starts nearer the
column (one bank per quadrant net, or the fifth cell at the column's
centre on a trunk of its own) is the next thing to try. The latest sinks,
in the page writer, sit under a sub cell of quadrant 2 whose four taps
span 805 um. The lower clk_core mean leaves clk_cfg 0.28 ns late, since
its delay cells were chosen against the placement estimate.

In shift mode the hold repair (flow/shift_hold.tcl) found the worst hold
at -0.022 ns at ff, repaired 52 endpoints with 23 buffers and ended at
+0.121 ns, with no GRT message in the incremental route:

::

   worst slack min -0.022
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   worst slack min 0.121

This database had no guard list from the global route stage, so the two
nets kept from that repair were the scan branch's, and the guard itself
was not exercised. Timed again in the functional mode, the database after
the shift-mode repair kept its worst setup (-1.695 ns) and its hold
(+0.046 to +0.053 ns), and its setup TNS went from -425.1 to -427.2 ns,
which is what the guard is meant to prevent. No net was left untouchable.

The diode stage (flow/route_prepare.tcl) then ran on the result with the
rule cells held. It finished in five rounds with no GRT-0183, 3,552 diodes
and two nets left over the antenna rule (route-13 left one), with three
GRT-0243 warnings:

::

   150 cells held FIRM on 50 nets with a rule
   [INFO GRT-0015] Inserted 3190 diodes.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO ANT-0002] Found 2 net violations.

Whether any net with the rule took a diode was not checked.

Reproducing
===========

With BUILD set to the build folder, which holds route-13's 3_4_stitch.odb,
lib/ and klayout.lyt, SRAM_ANTENNA_GATE_AREA=0.06 and ROUTE_THREADS=2::

   THREADS=3 openroad -no_init -no_splash -exit flow/clock_tree.tcl
   THREADS=3 openroad -no_init -no_splash -exit flow/clock_repair.tcl
   THREADS=2 openroad -no_init -no_splash -exit flow/global_route.tcl
   THREADS=2 openroad -no_init -no_splash -exit flow/shift_hold.tcl
   THREADS=2 openroad -no_init -no_splash -exit flow/route_prepare.tcl
   DATABASE=$BUILD/5_1_functional.odb CORNER=slow OUT=$BUILD/reports/clock \
     openroad -no_init -no_splash -exit scripts/clock/clock_report.tcl

The global routes above were made with the global route stage's first
commands only (read, rule cells held, global_route, write_db), in place of
flow/global_route.tcl.

Not run or not checked
======================

* The global route stage did not write its database, and it was not run
  again with the fixed script. Its functional figures above come from its
  log, and the clock figures, the shift hold stage and the diode stage come
  from the global routes of the repaired database without that stage's
  repair, shift balance or guard list.
* The guard of the shift-mode repair (nets into pins with under 1.5 ns of
  functional setup slack) was not exercised.
* Setup after the tree got worse (-0.912 ns against -0.655 ns after the
  repair, -0.881 ns against -0.503 ns on global routes). The page SRAM
  read paths explain part of it. The rest, led by the page writer's merge
  registers and the pool's link slices, was not traced.
* Detailed routing, extraction and sign-off were not run, so every figure
  here is an estimate from placement or from global routes, and the SRAM
  figures rest on the typical-only views.
* The ECO stage was not changed or run, so the rule cells' treatment there
  is untested.
