======================================================
Route-16: place-16 through the tree, routes and diodes
======================================================

Route-16 carries place-16's placement (commit 1a3a7da, rows AA to AE) on
through the flow, to give the present RTL its first tree, global route and
detailed route, and to run the SRAM pin step, the antenna pin step and the
reworked ECO in a full run for the first time. It is `make signoff` at 8
threads (10 for the detailed router) on the clone whose placement place-16
made, with the flow of commit b10727a from the global route on, and the ECO
script of runs/19-eco-keep.rst (its commit 9f2e105) merged in before the ECO
stage began. The machine was shared with three placements and bench runs.
The ECO stopped and the flow went on with the routed database, as the
Makefile intends, to the final database, GDS and sign-off. Figures before
sign-off are the flow's own estimates, with typical-only SRAM views.

The first global-route stage stopped with RSZ-3006 in its slew repair:

::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_input_27754593/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net page_write_data\[58\]

The SRAM pin step (flow/sram_pins.tcl) places a buffer at each SRAM input
and keeps it dont_touch, so that the timing repair's buffer removal cannot
hand the long wire back to the pin. The net here is a page data flop that
drives such a buffer and the next flop's scan input, and repair_design fails
where it must split a net with a dont_touch load. The pin buffers are now
released around repair_design alone (flow/pin_buffers.tcl, used by the
global route stage and the ECO) and held again before the timing repair.
The stage then ran through.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core, flow estimate)
     - route-14
     - route-16
   * - synthesis
     - 83,465 cells, 691,348 um2
     - 91,065 cells, 748,099 um2
   * - placement, ideal clocks
     - -2.060 / TNS -89.0
     - -4.445 / TNS -270.7
   * - SRAM pin step
     - not in the flow
     - 406 input buffers placed at their pins, 98 output buffers moved to
       their pins
   * - after the tree and its repair
     - -0.262 / TNS -0.7
     - -1.403 / TNS -16.3, hold -0.013
   * - global route
     - 0 overflow, 11.08 m
     - 0 overflow, 53.8% of all tracks, 12.65 m
   * - after the repair against the global routes
     - -0.194 / TNS -1.5, hold +0.093
     - -1.938 / TNS -67.7, hold +0.012
   * - diodes before detailed routing
     - 3,237, 1 net left
     - 4,857 in five rounds with 5,488 jumpers, 13 nets left
   * - detailed route
     - 2,302 markers after 12 passes, not finished
     - 45 markers after 20 passes (1 h 55 min), 625 nets over the antenna
       rule
   * - diode round
     - not reached
     - 871, 90 and 18 diodes in three rounds; 48, then 9 nets over the
       rule; the router ended each round at 9, 10 and 11 markers
   * - antenna pin step
     - not reached
     - failed, routes kept from the diode round (below)

The repair against the global routes did not move the worst path (-1.917
before it, -1.938 after), which is the intakes' request into the page
writer's merge registers:

::

  Startpoint: g_channel[0].u_intake.slot_request$_DFF_PN0_
  Endpoint: u_page_writer.g_lane[2].merge_address[1]$_DFF_PN0_
     3.512 ^ g_channel[0].u_intake.slot_request$_DFF_PN0_/CLK
     9.147 v _073572_/Y (sky130_fd_sc_hd__nand2_4)        grant logic, 20 cells
    16.694 v u_page_writer.g_lane[2].merge_address[1]$_DFF_PN0_/D   after nine wire buffers
    15.675 ^ u_page_writer.g_lane[2].merge_address[1]$_DFF_PN0_/CLK (behind a clock gate)
                                    -1.938   slack (VIOLATED)

It combines the grant's depth, about 2.4 ns of wire buffers to the merge
register by the page column, and 0.7 ns of clock skew against it (the
intake's clock at 3.512 ns, the writer's gated clock at 2.815 ns). Place-17
and later runs (runs/21-place-17.rst) follow this class.

Clocks
======

The clock report of scripts/clock/clock_report.tcl on the global routes
(5_1_groute.odb, estimated parasitics):

::

  clock       sinks  srams      min     mean      max     skew
  clk_core    14928     16    2.453    3.229    3.752    1.035    (ss)
  FAIL  insertion clk_core 3.752 ns at page_write_address[3]$_DFF_PN0_/CLK, limit 3.500 ns
  FAIL  skew clk_core 1.035 ns outside the schedule, limit 0.600 ns
  PASS  schedule error -0.176 ns at u_context_ram.g_bank[2].u_sram/clk0, limit 0.250 ns
  PASS  clk_cfg mean +0.083 ns from the clk_core mean, limit 0.200 ns
  PASS  hold buffers 0.08 % of the standard cell area, limit 8.0 %

At ff every item passes (clk_core 1.462 ns at its latest sink, 0.387 ns of
skew). The tree is tree-4, as on route-14, whose ss figures were 3.589 ns
and 0.848 ns. Rows CT-1 to CT-9 stay open.

The antenna pin step
====================

After the diode round 9 nets were over the rule, and the antenna pin step
found 4 of them on its own check. Its router run then stopped in the post
processing:

::

  Error: checkConnectivity break, net clock_core_quadrant_0_net
  ...
  Error: checkConnectivity break, net clock_up_quadrant_3_net
  [ERROR DRT-0206] checkConnectivity error.

Every net in the list is a clock trunk, quadrant or pair net, which carry
the non-default rule of the global route stage. The diode round's three
router runs on the same nets did not stop this way. The cause was not found
in this session. The flow went on with the diode round's routes, as the
Makefile intends, and the step stays open.

The ECO
=======

The ECO read the parasitics extracted from the routed database at ss and
ff. The resizer took setup from -1.752 ns (TNS -47.2) to -0.761 ns (TNS
-1.5) by its own estimate, with hold at +0.119 ns, and changed 419 cells.
The incremental global route of runs/19 left 1,103 nets without wires (the
1,042 on changed cells, 21 of them clock nets, and the new ones), against
about 2,400 on route-13's probe. The router came down from 39,261 markers
to 6,181 in four passes and then stopped with the same DRT-0206 on the same
clock nets as the antenna pin step:

::

  Error: checkConnectivity break, net clock_core_quadrant_0_net
  ...
  [ERROR DRT-0206] checkConnectivity error.
  Error: eco.tcl, 174 DRT-0206

So every run of the router on a database that the router had already
finished, outside the diode round's session, stops on the nets with the
non-default rule. The final database takes the routes before the ECO.

Not run
=======

The own checks (scan shift, clock report on the extracted parasitics,
four-state) and the hand-off views were not run in this session.

Sign-off
========

`signoff run` on the final database (routes of the diode round, extracted):

::

  SIGNOFF FAIL urm (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, clocks, record; open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Route-16
   * - routing, lvs, parasitics
     - 21 nets open, every one a clock trunk, quadrant or pair net with the
       non-default rule (clock_core_quadrant_0_net in 5 pieces), and one
       short in the output slice (offer_beat[54] with entry[512], one of
       the router's 11 markers)
   * - drc
     - 36 m3.6 and 14 m4.4a minimum-area errors, on the same clock nets
   * - slack, setup at ss
     - -1.768 ns from descriptor_write into lane_ring (the class of row
       AF), 132 endpoints, TNS -50.35 ns
   * - slack, hold in shift mode
     - -0.294 ns at ss, -0.099 ns at ff, into the write pointer's
       synchroniser in the asynchronous FIFO (7 endpoints)
   * - electrical
     - 446 pins over the slew limit at ss, worst 2.795 ns at diode pins,
       4 over their load limit
   * - antenna
     - 4 nets
   * - clocks
     - every item passes but the pending row itself, which sign-off asks to
       remove; with 21 clock nets open and partly extracted that figure is
       not taken as a pass
   * - record
     - figures of runs/signoff.csv are release 1.0's and the new bench
       figure is not listed; `--record` was not run for a failing run

The open clock nets explain the DRT-0206 stops of the antenna pin step and
the ECO: the router's connectivity check found the nets already broken.
Where they were broken (the first detailed route, the diode round's
reroutes with the reset nets unrouted, or the fill) was not found in this
session; the detailed route's own report did not flag them. The worst slew
pins are diodes on those nets. So the first thing for the next run is to
keep the non-default-rule nets whole, checked after every router run, and
the extracted timing of route-16 is not a fair figure for its clocks.

Not run
=======

The own checks and the hand-off views. The build folder keeps every
database of the run.
