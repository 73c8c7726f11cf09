=====================================
Route-18: tree-6 routed and extracted
=====================================

Route-18 is `make signoff` on a clean clone of commit c167fb5: the RTL of
route-17 (commit d8a68d1) with tree-6's single trunk buffer in the flow.
It ran at 8 threads and 14 for the router, beside the ECO trials, tree-7
and place-23 and place-24, so its stage times are longer than route-17's.
Synthesis and placement repeat route-17's (the same -2.841 ns and TNS
-155.2 ns after the placement's repair), so the two runs differ from the
tree on. The figures below come
from the detailed routes before the diode round (5_2_droute.odb),
extracted by OpenRCX at ss and ff with the flow's own script and judged
in the functional mode by flow/eco_judge.tcl and the clock report. They
are not sign-off's figures, and they rest on the typical-only SRAM views.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core)
     - route-17
     - route-18
   * - after the tree and its repair (estimate)
     - -0.244 ns, hold +0.052
     - -0.252 ns (TNS -0.50), hold +0.015
   * - repair on global routes (estimate)
     - -0.306 ns (TNS -3.64)
     - -0.193 ns (TNS -1.89), hold +0.038
   * - global route
     - 0 overflow, 12.36 m
     - 0 overflow, 12.36 m
   * - shift hold step
     - six synchroniser inputs, then five
     - the same six, then five
   * - detailed route
     - 25 markers after 18 passes
     - 10 markers (2 h 15 min beside other runs)

Extracted, before the diode round
=================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-17, routes before its ECO (same stage, same script)
     - Route-18
   * - setup at ss
     - -0.968 ns (TNS -32.9, 138 endpoints)
     - -0.488 ns (TNS -12.9, 58 endpoints)
   * - hold at ff
     - -0.035 ns
     - -0.007 ns (scan_in[4] into a reader register)
   * - slew pins over 0.75 ns at ss
     - 170
     - 144
   * - clk_core at ss: earliest, mean, latest, skew
     - 2.696, 3.498 (at sign-off), 4.296, 1.086 ns
     - 2.498, 3.395, 3.764, 0.864 ns
   * - context SRAM clocks against plan at ss
     - -0.379 ns
     - -0.298 ns (bank 3)
   * - clk_cfg against the clk_core mean at ss
     - -0.111 ns
     - -0.181 ns
   * - clock report at ff
     - passes
     - passes (1.450 ns latest, 0.323 ns skew)

Route-17's column is its ECO input (the same routed stage after the diode
round and the antenna pin step) and its own-check clock report on the ECO
output, so the clock lines are not from the same stage. The 585 nets over
the antenna rule at this stage are what the diode round is for.

The setup classes at ss, extracted:

::

  -0.488  17  u_page_pool.close_read_pointer[] -> u_page_pool.g_meta_slice[].slice_link[]
  -0.468  17  u_uplink_reader.descriptor_write[] -> u_uplink_reader.position_page[]
  -0.402   7  u_uplink_reader.beat_remaining_next[] -> u_uplink_reader.position_page[]
  -0.366   2  u_page_writer.first_channel[] -> u_page_writer.g_lane[].merge_address[]
  -0.332   3  u_page_pool.head_select[] -> g_channel[].u_intake.slot_request
  -0.244   2  u_page_pool.head_select[] -> g_channel[].u_intake.requesting
  -0.185   1  aged_count[] -> scan_out[]

No class starts at an intake's operation register. Route-17's sign-off
led with that class (-1.324 ns) only on its ECO's output, so that class
came from the ECO's routes (runs/28).

The clock
=========

Tree-6 takes clk_core 0.53 ns earlier at the latest sink and cuts the skew
by 0.22 ns against route-17, but it still fails at ss: the latest sink
(g_channel[1].u_intake.fifo_entries[263]) is 3.764 ns after the port
against the 3.5 ns cap, the skew is 0.864 ns against 0.6 ns, and context
SRAM bank 3 is 0.298 ns early against its 0.25 ns window. Extraction added
0.18 ns to the latest sink and 0.15 ns to the skew over the global-route
estimate of the same tree (3.586 and 0.713 ns, runs/24). Tree-7, which is
now in the flow, starts from 3.030 ns and 0.367 ns on global routes
(runs/27).

Sign-off
========

Route-18's diode round left no net over the antenna rule after the antenna
pin step's three rounds (six pins took a diode). The flow's own ECO of
this commit would have run without the choice of runs/28, which kept the
input on route-17's routes, so the make was stopped before the ECO and
`make signoff ROUTED=5_2_route` signed off the routes as they stood. It
gave SIGNOFF FAIL with 25 checks passing, routing, LVS, DRC, antennas, IR,
the gate-level bench and equivalence among them:

::

  SIGNOFF FAIL urm (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Route-17, routes before its ECO
     - Route-18
   * - setup at ss
     - -0.993 ns, 156 endpoints, TNS -37.5
     - -0.518 ns, 74 endpoints, TNS -14.77 (close_read_pointer into a meta slice)
   * - scan_out[1] against its output budget
     - -0.100 ns
     - -0.215 ns
   * - hold at ff
     - -0.026 ns, 3 endpoints
     - -0.024 ns, 1 endpoint (scan_in[4] into a reader register)
   * - shift hold at ff
     - passes
     - -0.018 ns into the read pointer's synchroniser
   * - slew pins over 0.75 ns at ss
     - 170 (worst 1.083 ns, clk_core quadrant 0)
     - 165 (worst 1.061 ns)
   * - port registers' clock
     - fails (0.586 ns from the mean)
     - passes, so the check fails only on the pending row, now removed
   * - record
     - fails
     - fails (runs/signoff.csv holds release 1.0's figures)

The own checks: scan shift passes on all eight chains and the four-state
check passes. The clock report fails at ss (clk_core latest 3.791 ns at an
intake FIFO entry, skew 0.879 ns, bank 3's clock -0.304 ns from its plan,
clk_cfg -0.197 ns from the clk_core mean) and passes at ff (1.483 ns,
skew 0.344 ns). The routed picture is runs/routed_route18.png. The
congestion map is route-17's (runs/congestion_route17.png), since the
placement is the same and the first global route nearly so (12.36 m of
wire, no overflow, in both). The worst setup path at ss is in
runs/route18_worst_paths.txt.
