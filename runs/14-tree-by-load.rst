======================================================================
Tree-4: cuts by load, SRAM branches and scan_clk's branch of their own
======================================================================

Route-13's clock trees missed the 3.5 ns cap by 1.09 ns at ss extracted,
and the stage-by-stage record of that tree (Route-13's clock trees by
stage) traced the miss to one corner of quadrant 0. A pair net there
carried the context branches of banks 0 and 1 as well as its four sub
cells, and a sub cell below it drove ten taps, because the tap level cut
every tap again while it spanned over 300 um. The root kept its budget.
In shift, scan_clk reached clk_up's mux on the east edge about 0.8 ns after
the other two, the balance delayed clk_core and clk_cfg behind it with six
delay cells, and removal into their reset synchronisers missed at ss.

Tree-4 is the tree stage and what follows it up to the global route, run on
route-13's stitched placement (3_4_stitch.odb, copied) with the flow of this
change, at 4 threads for the tree and the repair after it and 2 for the
global route stage. Nothing before the tree changed, so every figure below
compares with route-13's own stage on the same placement.

What changed and why
====================

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Change
     - Reason (route-13)
     - Where
   * - Every level of the H-tree cuts its pins where the two halves carry
       the same load (pins and estimated wire), and the second cut of wide
       taps is gone
     - taps drove 125 to 374 fF of wire, and one sub cell drove ten taps
     - flow/clock_tree.tcl
   * - Each context SRAM has a clkinv_8 of its own on a quadrant net, at
       most two banks to a quadrant net, which drives the two pin buffers
     - banks 0 and 1 loaded a pair net to eleven loads and came 0.33 to
       0.51 ns after their plan, banks 2 and 3 0.37 to 0.42 ns before it
     - flow/clock_tree.tcl
   * - A page SRAM's pin buffers are level-A pins of the H-tree
     - hung on the nearest tap, lane 0 clk1 came at 3.89 ns
     - flow/clock_tree.tcl
   * - clk_up's mux stands at the root of its tree, its port's wire
       buffered up to it, and scan_clk takes a branch of two clkbuf_16
       from its port buffer to that mux
     - scan_clk ran about 2,400 um to the east edge, and the balance put
       1.15 ns of delay cells in front of clk_core's and clk_cfg's muxes
     - flow/clock_tree.tcl
   * - scripts/clock/clock_stages.tcl follows the earliest, mean and
       latest sinks and every SRAM pin back to the port
     - to find the overrunning stage
     - scripts/clock/

A first try on route-13's placement had two more ideas, which did not hold
and are not in the flow. Its clk_core mean came to 3.353 ns at the
placement estimate, against 3.072 ns without them.

* Every mux at the root, with the port's wire buffered to it. The clk_core
  mux2_8 then drove the four quadrant inputs itself, 0.68 ns with a 0.45 ns
  slew, and the quadrant inputs saw the edge at 1.14 ns, where the mux
  under the port and its trunk buffer deliver it at 0.92 ns. The same holds
  at clk_up's root, which we accept there (below).
* A clkinv_16 for each bank on the nearest quadrant net. Banks 0 to 2 then
  hung on quadrant 0's net (five loads, 440 fF of wire), and its registers
  were the latest at 3.80 ns.

Tree stage
==========

From the log of the tree stage:

::

   core: 4528 level-A pins on 128 taps
   tap, round 0: 2.463 to 2.815 ns at the slow corner
   level A, round 0: 0 cells over 3.304 ns sized up
   delay: clk_cfg registers 3.120 ns, clk_core 3.100 ns
   shift: clk_core registers 3.355 ns, clk_cfg 3.438 ns, clk_up 3.135 ns
   shift: clock_scan_delay_up_0 is clkbuf_1

Route-13's tree stage on the same placement had 142 taps, 2.406 to
3.741 ns at the tap loads in the first round, and sized up 178 level-A
cells. The clock report (scripts/clock/clock_report.tcl) on each stage's
database, with wires estimated from placement:

.. list-table:: Tree stage, placement estimate (ns)
   :header-rows: 1

   * - Figure
     - route-13, slow
     - tree-4, slow
     - route-13, fast
     - tree-4, fast
   * - clk_core sinks, min / mean / max
     - 2.165 / 3.100 / 4.168
     - 2.357 / 3.072 / 3.279
     - 0.836 / 1.213 / 1.613
     - 0.907 / 1.208 / 1.283
   * - clk_core sinks over 3.5 ns
     - 2,120
     - 0
     - 0
     - 0
   * - clk_core skew outside the schedule
     - 1.462
     - 0.548
     - 0.546
     - 0.199
   * - context SRAM pins (estimate)
     - 2.165 to 2.752
     - 2.357 to 2.400
     - 0.836 to 1.047
     - 0.907 to 0.925
   * - schedule error, worst (estimate)
     - -0.335 (miss)
     - -0.115
     - -0.126
     - -0.051
   * - page SRAM pins (estimate)
     - 2.744 to 3.607
     - 2.731 to 2.868
     - 1.096 to 1.413
     - 1.084 to 1.136
   * - clk_cfg mean from the clk_core mean
     - +0.057
     - +0.083
     - -0.032
     - -0.024
   * - clk_up sinks, min / max
     - 2.676 / 2.970
     - 2.883 / 3.173
     - 1.051 / 1.138
     - 1.121 / 1.220
   * - verdict of the clock report
     - CLOCK FAIL
     - CLOCK PASS
     - CLOCK PASS
     - CLOCK PASS

In shift, the tree stage's balance found the three register means as
follows at the slow corner, before any delay cell (its log):

.. list-table:: Shift mode at the tree stage, placement estimate (ns)
   :header-rows: 1

   * - Register means
     - route-13
     - tree-4
   * - clk_core / clk_cfg / clk_up
     - 5.212 / 5.260 / 5.330
     - 3.355 / 3.438 / 3.135
   * - delay cells added
     - none
     - one clkbuf_1 before clk_up's mux

Route-13's latest sink (an intake 0 FIFO entry at 4.168 ns) is at 3.279 ns
or earlier now. The latest clk_core path runs through quadrant 1, whose net
carries the branches of two banks (four loads, 351 fF of wire), and ends at an
asynchronous FIFO entry behind a gate with five flops. The earliest
non-scheduled sinks are the page SRAM pins (2.73 ns), so they set the skew.

The clk_up mean went from 2.850 to 3.047 ns, since its mux now drives the
quadrant inputs (0.69 ns). That is the cost of the shorter scan branch and
it stays 0.33 ns inside the cap.

Repair after the tree
=====================

.. list-table:: After clock_repair.tcl, placement estimate
   :header-rows: 1

   * - Figure (ss unless named)
     - route-13
     - tree-4
   * - setup WNS / TNS, clk_core
     - -1.252 / -308.5 ns
     - -0.655 / -19.6 ns
   * - hold at the estimate
     - +0.056 ns
     - +0.017 ns
   * - clk_core sinks, min / mean / max
     - not measured
     - 2.357 / 3.072 / 3.278
   * - hold buffers and delay cells, share of cell area
     - not measured
     - 0.79%

The setup repair ended at -0.548 ns (route-13 -0.495 ns) with 116 violating
endpoints left where route-13 left 1,222.

Global route
============

The global route stage ran twice on tree-4's repaired database, at the
default width and with the non-default rule on the trunks and the quadrant
and pair nets (0.6 um width and spacing on met3 and met4, 3.2 um on met5),
their 135 cells held FIRM through the stage. Neither stopped, and neither
met GRT-0183:

::

   135 cells held on nets with the clock_trunk rule
   Total          2654019       1435019           54.07%             0 /  0 /  0
   shift: clk_core registers 3.448 ns, clk_cfg 3.566 ns, clk_up 3.553 ns

The clock report (scripts/clock/clock_report.tcl) on each stage's
5_1_repaired.odb, with the parasitics estimated from its global routes:

.. list-table:: Global route stage, global-route estimate
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ss unless named)
     - route-13
     - tree-4, default width
     - tree-4, with the rule
   * - overflow, share of tracks, wire before the repair
     - 0, 53.87%, 12.65 m
     - 0, 53.95%, 12.68 m
     - 0, 54.07%, 12.67 m
   * - setup WNS / TNS, clk_core
     - -1.432 / -48.1 ns
     - -0.527 / -12.2 ns
     - -0.503 / -9.3 ns
   * - hold at the estimate
     - +0.120 ns
     - +0.029 ns
     - +0.016 ns
   * - clk_core sinks, min / mean / max
     - 2.155 / 3.147 / 4.232
     - 2.446 / 3.202 / 3.510
     - 2.412 / 3.141 / 3.359
   * - clk_core skew outside the schedule, ss / ff
     - 1.495 / 0.544
     - 0.714 / 0.266
     - 0.619 / 0.223
   * - schedule error, worst, ss / ff (estimate)
     - -0.393 / -0.144
     - +0.276 / +0.096
     - -0.129 / -0.052
   * - clk_cfg mean from the clk_core mean, ss / ff
     - +0.160 / +0.005
     - +0.062 / -0.036
     - +0.118 / -0.009
   * - clk_up sinks, max
     - 2.987
     - 3.236
     - 3.221
   * - hold buffers and delay cells, share of cell area
     - 0.70%
     - 0.80%
     - 0.81%
   * - shift means, core / cfg / up, before the balance
     - 3.489 / 3.649 / 4.326
     - 3.509 / 3.571 / 3.531
     - 3.448 / 3.566 / 3.553
   * - shift delay cells added
     - six, up to 1.15 ns before clk_core's mux
     - none
     - none
   * - verdict of the clock report, ss / ff
     - FAIL / PASS
     - FAIL / PASS
     - FAIL / PASS

At the default width the global routes cost tree-4 most of what it had
gained at the placement estimate on two nets. The quadrant net by the
context column came to 381 fF of wire with 0.18 to 0.19 ns of wire delay,
and bank 1's branch to 296 fF (170 fF at the placement estimate), so bank 1
clk0 landed 0.276 ns after its plan and six flops came up to 3.51 ns:

::

   quadrant     clkinv_16    1.427   0.491   0.189    124.9    380.9     1740  0.641    4  clock_core_quadrant_0
   bank         clkinv_8     2.286   0.671   0.135      8.3    295.6      888  0.625    2  clock_core_bank_1

With the rule the same nets take 0.05 and 0.02 ns of wire delay, every
clk_core sink stays 0.14 ns inside the cap, and the schedule holds at both
corners. The one miss left is the skew at ss, 0.619 ns against 0.6, between
clk1 of page lane 3 (2.740 ns) and an intake flop of channel 1 (3.359 ns).
The flops alone span 2.771 to 3.359 ns. The flow now assigns the rule, so
the database that the next stages take is the one in the last column.

Shift mode
==========

The scan branch took the delay cells out of shift altogether. At the global
route stage the three means stood within 0.12 ns of each other before the
balance, which then added nothing. The shift-mode checks on the
global-route estimate at ss (constraints/shift.sdc in a session of its own,
one corner), against route-13's database at the same stage:

.. list-table:: Shift mode at ss, global-route estimate (ns)
   :header-rows: 1

   * - Check
     - route-13
     - tree-4, default width
     - tree-4, with the rule
   * - removal, rst_core_n into its synchroniser
     - -0.519
     - -0.456
     - -0.444
   * - removal, rst_cfg_n into its synchroniser
     - -0.749
     - -0.809
     - -0.855
   * - removal, rst_up_n into its synchroniser
     - -0.266
     - -0.183
     - -0.290
   * - worst hold of scan_clk
     - -0.043 (an intake 0 FIFO entry)
     - +0.292
     - +0.314

The shift hold is mended, but removal is not, and the delay cells were not
its cause. The path shows why:

::

   3.162 ^ u_uplink_reader.build_remaining[11]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   3.162 ^ input external delay
   3.438 ^ u_reset_sync_core.stage_meta$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__dfrtp_1)
   3.180 ^ u_reset_sync_core.stage_meta$_DFF_PN0_/CLK (sky130_fd_sc_hd__dfrtp_1)
   0.665    3.895   library removal time
           -0.456   slack (VIOLATED)

The reset's input delay counts from the register nearest the scan_clk mean,
and the synchroniser's clock arrives within 0.02 ns of it, so the check
comes down to the 0.28 ns from the port to the pin against the dfrtp_1's
0.665 ns removal time at ss and the 0.05 ns uncertainty. Delay cells in
front of a mux move the reference and the synchroniser of that domain
together, which is why tree-4 without a delay cell misses by about as much
as route-13 with six. Balancing the domains cannot mend it. The reset needs about
0.5 ns more delay into each synchroniser in shift, or the synchronisers a
clock that leads the mean by as much.

Not run or not checked
======================

* Detailed routing, extraction and sign-off were not run, so every figure
  here is an estimate from placement or from global routes, and the SRAM
  figures rest on the typical-only views. Route-13's extracted figures came
  about 0.2 ns above its placement estimate, and tree-4's latest sink is
  0.14 ns inside the cap at its global-route estimate, so the cap may still
  be missed after extraction.
* The hold margin of 0.12 ns at the global-route estimate was not reached
  (RSZ-0064). Both variants stopped at +0.016 to +0.029 ns on scan links into
  the reader's read-ahead queue, and route-13's +0.050 ns at this estimate
  became -0.020 ns extracted at ff. The intake input path that missed hold
  in route-13 is no longer among the worst five.
* The diode stage and detailed routing with the non-default rule were not
  run. The diode stage reroutes the nets that take diodes, which may include
  a net with the rule, and GRT-0183 was not excluded there.
* The removal misses in shift stand, with the cause above.
* The measured tree stage ran before the script's last edits, which touch
  comments only. The stage was run again with the committed script (commit
  c19e79a) on the same placement in a build folder of its own, and its log
  matched the measured one line for line, legalisation figures aside.
