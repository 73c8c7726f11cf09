=================================================
Route-17: rows AF to AJ routed, whole clock nets
=================================================

Route-17 takes the present RTL (commit d8a68d1, rows AF to AJ, the same
RTL as place-20) through the flow with the two fixes that route-16 called
for: the clock_trunk rule with spacing only (run record "Clock rule
probe") and a hold step for shift mode into the clk_up registers. It is
`make clock` and then `make signoff` on a clean clone, at 6 threads to the
tree, 8 after it and 13 for the router, with the flow of commit 477b0b3 from
the global route on. The machine also ran place-21, place-22 and tree-6.
Figures before sign-off are the flow's own estimates, with typical-only
SRAM views.

The shift hold step
===================

Shift mode times hold from the clk_core registers into the clk_up ones,
since every register is then on scan_clk, while the functional mode does
not (the clocks are asynchronous). Route-16's write pointer synchroniser
missed it by 0.294 ns at ss. flow/shift_hold.tcl runs after the shift
balance of the global route stage, in the same session, and puts a delay
cell before each clk_up data pin within a margin at the global-route
estimate. Its first run, at 0.4 ns, took 273 pins in its first round, most
of them the FIFO's output registers at 0.26 to 0.29 ns, and 121 in its
second, whose incremental global route stopped the stage:

::

  shift hold, round 0: 273 data pins within 0.4 ns
  shift hold, round 1: 121 data pins within 0.4 ns
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

At 0.2 ns the step took the six synchroniser inputs (the write pointer's
four bits, run and seen, 0.097 to 0.149 ns), five again in a second round,
and none in the third.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core, flow estimate)
     - route-16
     - route-17
   * - synthesis
     - 91,065 cells, 748,099 um2
     - 91,615 cells, 754,246 um2
   * - placement, ideal clocks
     - -4.445 / TNS -270.7
     - -2.972 / TNS -175.5
   * - SRAM pin step
     - 406 input buffers, 98 output buffers moved
     - 397 input buffers, 101 output buffers moved
   * - after the tree and its repair
     - -1.403 / TNS -16.3, hold -0.013
     - -0.244 / TNS -0.36, hold +0.052
   * - global route
     - 0 overflow, 53.8% of all tracks, 12.65 m
     - 0 overflow, 52.2% of all tracks, 12.36 m
   * - after the repair against the global routes
     - -1.938 / TNS -67.7, hold +0.012
     - -0.306 / TNS -3.64, hold +0.091
   * - diodes before detailed routing
     - 4,857 in five rounds with 5,488 jumpers, 13 nets left
     - 3,876 with 5,438 jumpers, none left by check_antennas
   * - detailed route
     - 45 markers after 20 passes (1 h 55 min at 10 threads), 625 nets
       over the antenna rule
     - 25 markers after 18 passes (1 h 27 min at 13 threads), 574 nets
       over the antenna rule
   * - diode round
     - 871, 90 and 18 diodes in three rounds; 48, then 9 nets over the
       rule; 9, 10 and 11 markers
     - 781, 76 and 15 diodes in three rounds (about 70 min); 58, 15, then 7
       nets over the rule; 6 markers after each round
   * - antenna pin step
     - stopped with DRT-0206 on the 21 open clock nets
     - 14 diodes at the pins in three rounds, each followed by the
       router; 0 nets left over the rule

The repair against the global routes came to within 0.31 ns on the same
placement that missed by 2.97 ns with ideal clocks. Its worst paths are the
intakes' operation into their slot decision and the request into the page
writer's merge address:

::

  g_channel[0].u_intake.requesting$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   15.146   15.452   -0.306 (VIOLATED)
  u_page_writer.g_lane[2].merge_address[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   15.506   15.776   -0.271 (VIOLATED)
  g_channel[0].u_intake.slot_request$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_2)   15.219   15.453   -0.234 (VIOLATED)
  g_channel[2].u_intake.decision[1]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   15.543   15.774   -0.231 (VIOLATED)

The congestion map of the repaired placement's global route
(runs/congestion_route17.png) has no gcell over its capacity.

Clocks
======

scripts/clock/clock_report.tcl on the global routes (5_1_groute.odb,
estimated parasitics):

::

  clock       sinks  srams      min     mean      max     skew
  clk_core    15008     16    2.658    3.493    3.929    0.813    (ss)
  FAIL  insertion clk_core 3.929 ns at g_channel[1].u_intake.fifo_entries[122]$_DFF_PN0_/CLK, limit 3.500 ns
  FAIL  skew clk_core 0.813 ns outside the schedule, limit 0.600 ns
  PASS  schedule error -0.235 ns at u_context_ram.g_bank[3].u_sram/clk0, limit 0.250 ns
  PASS  clk_cfg mean +0.188 ns from the clk_core mean, limit 0.200 ns
  PASS  hold buffers 0.11 % of the standard cell area, limit 8.0 %

At ff every item passes (clk_core 1.553 ns at its latest sink, 0.312 ns of
skew). Against route-16 (3.752 ns and 1.035 ns) the latest sink is 0.18 ns
later, as the narrower trunk wires predicted, and the skew 0.22 ns smaller.
The trunk's second buffer, which the plan does not have, is the subject of
tree-6.

The clock nets
==============

Every router run after the first detailed route (the three of the diode
round and the antenna pin step's) read the routed clock trunk, quadrant and
pair nets back from the database, which is where route-16's wide-rule nets
were cut, and none stopped with DRT-0206.

The ECO
=======

The ECO read the parasitics extracted from the routed database at ss and
ff. They gave setup -0.968 ns (TNS -32.9) and hold -0.035 ns, and the
resizer took them to -0.220 ns (TNS -0.53) and +0.034 ns by its own
estimate, changing 289 cells. The incremental global route left 858 nets
without wires (17 of them clock nets), the router finished them at 0
markers, and no net was over the antenna rule before or after it:

::

  ECO cells: 289 new, resized or moved, 0 removed
  ECO nets to route again: 800, 17 of them clock nets
  ECO nets without wires after the global route: 858
  router markers left: 0
  nets over the antenna rule after the ECO: 0

So the ECO ran to its end in `make signoff` for the first time. Its
estimate did not hold once extracted, though (below).

Sign-off
========

`make signoff` signed off the ECO's output. The routes before the ECO
(5_2_route.odb, through `make signoff ROUTED=5_2_route` in a copy of the
build folder) were signed off beside it for comparison.

.. list-table::
   :header-rows: 1

   * - Check
     - Routes before the ECO
     - ECO output (`make signoff`)
   * - setup at ss
     - -0.993 ns, 156 endpoints, TNS -37.5, from the writer's
       ``first_channel`` into ``merge_address``
     - -1.324 ns, 131 endpoints, TNS -28.3, from an intake's ``op_valid``
       into a bank's ``b0_bytes`` (row AH)
   * - output setup at ss
     - -0.097 ns into scan_out[1]
     - -0.100 ns into scan_out[1]
   * - hold at ff, func and shift
     - -0.026 ns, 3 endpoints, an intake FIFO entry's scan input
     - +0.005 ns
   * - slew at ss
     - 170 pins, worst 1.083 ns at clock_core_quadrant_0_pair_0/A
     - 420 pins, worst 3.644 ns at _081310_/B; 19 pins over their load
   * - port registers against the clk_core mean, ss
     - 0.587 ns (at most 0.5), the intakes' FIFO entries at 4.083 ns
       against a mean of 3.496 ns
     - 0.586 ns
   * - antenna
     - no net over; only the pending row fails (remove the row)
     - the same
   * - routing, LVS, DRC
     - LVS and DRC pass; the routing check's tool was killed (exit -9)
       while the other sign-off ran beside it, so it is not judged
     - routing, LVS and DRC pass
   * - parasitics, IR, power, crossings, equivalence, gate-level bench
     - pass
     - pass
   * - record
     - fails: runs/signoff.csv holds release 1.0's figures
     - the same

The ECO output's sign-off line:

::

  SIGNOFF FAIL urm (not signed off): 25 passed; failed: antenna, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The routes before the ECO also give SIGNOFF FAIL. The clock nets are whole: LVS passes and the
routing check finds no open net on the ECO's output. Shift-mode hold no
longer fails into the synchronisers, so the shift hold step did its work.
The slew misses before the ECO are led by the quadrant and bank inputs of
clk_core quadrant 0, whose net lost its wide rule (the probe's fix), so the
cost of the narrow wire shows here rather than in the arrival.

The ECO made setup and slew worse. Its worst slew pin is a nand2 that the
resizer upsized and moved 54 um: its input net, driven by a nand2_1, came
back from the incremental global route at 230 fF, about a millimetre of
wire, where the resizer had assumed a short wire (EST-0027). The likely
cause is the incremental global route, which runs with -allow_congestion
and can send a changed net round the crowded FIFO region; this was not
traced further, and nothing after the route checks such a detour. The next ECO
round has to judge its changes on the new routes (a second extraction and
repair after the router) or keep changed nets on their old guides.

The routed layout is runs/routed_route17.png and the worst setup paths of
the sign-off are in runs/route17_worst_paths.txt.

Own checks
==========

After the sign-off, `make signoff` ran the own checks on the final
database and netlist (the ECO output):

::

  chain 0 core length 2498, bits compared   68, mismatches    0, X or Z    0  PASS
  ...
  chain 7 up   length  358, bits compared 2208, mismatches    0, X or Z    0  PASS
  SCAN PASS
  XCHECK PASS
  clk_core    15008     16    2.696    3.675    4.296    1.086    (ss, extracted)
  FAIL  insertion clk_core 4.296 ns at u_page_pool.close_queue[93]$_DFF_PN0_/CLK, limit 3.500 ns
  FAIL  skew clk_core 1.086 ns outside the schedule, limit 0.600 ns
  FAIL  schedule error -0.379 ns at u_context_ram.g_bank[3].u_sram/clk0, limit 0.250 ns
  PASS  clk_cfg mean -0.111 ns from the clk_core mean, limit 0.200 ns
  PASS  hold buffers 0.12 % of the standard cell area, limit 8.0 %
  clk_core    15008     16    1.031    1.424    1.684    0.423    (ff, extracted)
  CLOCK PASS

Extracted at ss, clk_core rose by 0.37 ns at its latest sink and 0.18 ns at
its mean from the global-route estimate (3.929 and 3.493 ns), close to
route-13's rise, and the context SRAM schedule error grew from -0.235 to
-0.379 ns (estimate, typical-only SRAM views). Route-17 has the trunk's
second buffer that tree-6 removes. The clock report's schedule table and
the hand-off skew schedule were not rewritten from this run.
