Runs
====

One row for each run that decided something. WNS and TNS are clk_core setup
at the slow corner (ss_100C_1v60, maximum RC), with ideal clocks before the
tree and propagated after it. Hold is the worst hold slack at the fast
corner. Overflow is the global router's after its congestion rounds, and DRC
the detailed router's markers. Cell area includes taps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-48
     - 26fa3ad, CQ_DEPTH 48
     - synthesis
     -
     -
     -
     -
     -
     - 539,085 (69,616 cells)
     - 01-first-synthesis.rst
   * - synth-32
     - 26fa3ad, CQ_DEPTH 32
     - synthesis
     -
     -
     -
     -
     -
     - 523,522 (68,739 cells)
     - 01-first-synthesis.rst
   * - place-1
     - 8466fda
     - detailed placement
     - -1.160
     - -13.213
     -
     -
     -
     - 851,812 (86,234 cells)
     - 02-first-placement.rst
   * - place-2
     - 688e358
     - detailed placement
     - -0.216
     - -0.216
     -
     -
     -
     - 852,898 (84,947 cells)
     - 03-second-placement.rst
   * - route-1, clock tree
     - 688e358
     - clock tree and repair
     - -1.080
     - -6.224
     - 0.049
     -
     -
     -
     - 04-first-full-pass.rst
   * - route-1, global route
     - 688e358
     - global route
     - -7.351
     -
     - -1.671
     - 2,444
     -
     -
     - 04-first-full-pass.rst
   * - route-1, sign-off
     - 688e358
     - GDS and full sign-off run
     - -9.511
     -
     - -0.807
     - 2,444
     - 128,127
     - 852,765 (taps, fill and decap aside)
     - 04-first-full-pass.rst
   * - handoff-1
     - 688e358
     - hand-off views of route-1 and their read-back
     -
     -
     -
     -
     -
     -
     - 05-handoff-views.rst
   * - fp-1
     - 688e358
     - timing-driven global placement, global route before the tree
     -
     -
     -
     - 0
     -
     - 881,226 placed (before repair)
     - 06-floorplan-redesign.rst
   * - route-2
     - 9694e2c
     - planned clock tree, placement estimate
     - -6.689
     - -898.5
     - -0.032
     -
     -
     - 552,000 at synthesis (72,631 cells)
     - 07-clock-tree-trial.rst
   * - route-2b
     - 9694e2c
     - hold repair and a global route probe after the tree
     - -6.698
     - -1,636.971
     - -0.048
     - 15,566 after 3 rounds
     -
     -
     - 07-clock-tree-trial.rst
   * - route-2c
     - 9694e2c
     - clock leaves, chains and tree again, netlist for the own checks
     -
     -
     -
     -
     -
     -
     - 07-clock-tree-trial.rst
   * - route-3
     - 9054902
     - clock tree and repair, three-round global route probe
     - -1.089
     - -1,119.555
     - 0.050
     - 600 after 3 rounds
     -
     - 641,141 at synthesis (80,379 cells)
     - 08-spread-placement.rst
   * - route-3, global route
     - 9054902
     - full global route after the tree and its repair
     - -2.109
     -
     - 0.004
     - 0
     -
     -
     - 08-spread-placement.rst
   * - route-4
     - a1b30bf
     - second planned tree and striped chains; cut during the clock repair
     - -4.051 (ideal clocks)
     - -1,397.566
     -
     -
     -
     - 644,049 at synthesis (80,160 cells)
     - 09-tree-v2-and-route-5.rst
   * - route-5, global route
     - c792dd3
     - global route after the tree and its repair
     - -1.470
     - -164.076
     - 0.052
     - 0
     -
     - 644,049 at synthesis (80,160 cells)
     - 09-tree-v2-and-route-5.rst
   * - route-5, detailed route on 0.2 guides
     - bec2a35
     - detailed routing, stopped in its third pass
     -
     -
     -
     - 0
     - 153,650 after the second pass
     -
     - 09-tree-v2-and-route-5.rst
   * - route-5, guides at 0.6 and 0.45
     - 248aac2
     - global route of the guides with more reserve on met1 and met2; failed
     -
     -
     -
     - 55,013 after 30 rounds
     -
     -
     - 09-tree-v2-and-route-5.rst
   * - route-5, guides at 0.45 and 0.35 (probe)
     - 248aac2
     - global route of the guides with an intermediate reserve
     -
     -
     -
     - 2,764 after 30 rounds
     -
     -
     - 09-tree-v2-and-route-5.rst
   * - route-6, global route
     - fc6d1b6
     - global route after the tree and its repair, every cell padded by a site
     - -2.807
     - -371.8
     - 0.069
     - 0
     -
     - 646,518 at synthesis (80,561 cells)
     - 10-route-6-and-7.rst
   * - route-6, detailed route
     - fc6d1b6
     - detailed routing, stopped after its second pass
     -
     -
     -
     - 0
     - 146,491 after the second pass (194,009 after the first)
     -
     - 10-route-6-and-7.rst
   * - route-7, clock repair
     - 9666ef5
     - walk loop drawn together after global placement; tree and its repair
     - -0.745
     - -109.8
     - 0.051
     -
     -
     - 646,518 at synthesis (80,561 cells)
     - 10-route-6-and-7.rst
   * - route-9, global route
     - 51a74da
     - route-8 rebuilt from synthesis; global route after the tree and its repair
     - -0.533 (after the tree)
     - -30.2 (after the tree)
     - 0.052
     - 34,654 after 30 rounds
     -
     - 646,518 at synthesis (80,561 cells)
     - 11-route-9-and-10.rst
   * - route-10, global route
     - d6adf02
     - write slots of row R2, walk loop left in place; global route after the tree and its repair
     - -4.910
     - -655.9
     - 0.050
     - 0
     -
     - 653,996 at synthesis (82,549 cells)
     - 11-route-9-and-10.rst
   * - route-10, detailed route
     - d6adf02
     - detailed routing probe of 14 passes on route-10's guides
     -
     -
     -
     - 0
     - 23 after 14 passes (195,432 after the first routing)
     -
     - 11-route-9-and-10.rst
   * - route-10, sign-off without diodes
     - d6adf02
     - make signoff on the probe's routes, filled and finished without diodes
     - -5.378
     - -807.8
     - 0.017
     - 0
     - 23 (sign-off: 12 shorts)
     - 653,996 at synthesis (82,549 cells)
     - 11-route-9-and-10.rst
   * - route-11, global route
     - 4337479 with commit 527ec5b's routing stages
     - route-10 again from an empty build, diodes at a 50% margin
     - -4.910
     - -655.9
     - 0.050
     - 0
     -
     - 653,996 at synthesis (82,549 cells)
     - 12-route-11-and-12.rst
   * - route-11, detailed route
     - 4337479 with commit 527ec5b's routing stages
     - stopped by hand after 15 passes, since the router's default of 64 passes at about 6 minutes each would have held the stage for hours
     -
     -
     -
     - 0
     - 1 after 15 passes (229,516 after the first routing)
     -
     - 12-route-11-and-12.rst
   * - route-12, global route
     - 8f03966
     - rows U and H, the new clock leaves, shift balancing, slew margins; global route after the tree and its repair
     - -1.455
     - -46.4
     - 0.050
     - 0
     -
     - 698,700 at synthesis (88,383 cells)
     - 12-route-11-and-12.rst
   * - route-12, sign-off
     - 8f03966
     - make signoff from an empty build folder; the diode round stopped with DRT-1231 and the flow went on without its diodes
     - -1.145
     - -135.1
     - -0.020
     - 0
     - 3 after 13 passes (251,605 after the first routing); sign-off: 3 shorts
     - 698,700 at synthesis (88,383 cells)
     - 12-route-11-and-12.rst
   * - route-13, global route
     - 2cbbab3
     - route-12's database to the tree's repair, then the repair against the global routes with slew repair after it, hold to 0.12 ns and the shift balance; the diode stage at 50% stopped with GRT-0183
     - -1.432
     - -48.1
     - 0.120
     - 0
     -
     - 698,700 at synthesis (88,375 cells)
     - 13-route-13.rst
   * - route-13, sign-off
     - 54662c4
     - make signoff and make handoff from an empty build folder; diodes at 40% before detailed routing, the diode round in three rounds with fill in its own session
     - -1.036
     - -143.8
     - -0.051
     - 0
     - 0 after 19 passes (230,179 after the first routing); sign-off: routing and LVS clean
     - 698,700 at synthesis (88,375 cells)
     - 13-route-13.rst
   * - tree-4, tree and its repair
     - c19e79a
     - route-13's stitched placement; the H-tree cut by load, SRAM and scan_clk branches of their own, clk_up's mux at its root; the repair after the tree
     - -0.655
     - -19.6
     - 0.017
     -
     -
     - 698,700 at synthesis (88,375 cells)
     - 14-tree-by-load.rst
   * - tree-4, global route
     - 89e78f0
     - tree-4's repaired database; the non-default rule on the trunks and the quadrant and pair nets, the repair against the global routes and the shift balance (no delay cell)
     - -0.503
     - -9.3
     - 0.016
     - 0
     -
     - 698,700 at synthesis (88,375 cells)
     - 14-tree-by-load.rst
   * - place-14a
     - d153e7b
     - placement only (make reports): rows V and V.1 and the shift-mode reset constraint on release 1.0's RTL, to find the next classes before the tree
     - -3.366
     - -730.0
     -
     -
     -
     - 705,000 at synthesis (88,765 cells)
     - 17-route-14.rst
   * - route-13, SRAM pin step (probe)
     - cebefa3
     - route-13's tree database with the SRAM pin step and a global route again, before that stage's repair; hold is the worst of both corners
     - -1.900
     - -987.2
     - 0.014
     -
     -
     -
     - 15-sram-pins-probe.rst
   * - route-13, antenna pin step (probe)
     - cebefa3
     - route-13's diode round routes with the antenna pin step: 4 nets, then 2 after the first round and 0 after the second; sign-off's antenna check found no net
     -
     -
     -
     -
     - 0 after 8 and 7 passes
     -
     - 15-sram-pins-probe.rst
   * - eco-13, probe
     - 54662c4 (routes), dbeea5c (ECO)
     - the ECO on route-13's routed database at 4 threads, against its own extracted parasitics; the router stopped at 6 markers, so the ECO failed and wrote no database
     - -0.249 (resizer, estimate)
     - -1.3
     - 0.051 (resizer, both corners)
     -
     - 6 after 21 passes (50,281 after the first)
     -
     - 16-eco-route-13.rst
   * - eco-keep, second probe
     - 54662c4 (routes), ECO of the eco-keep record
     - the ECO on route-13's routed database at 3 threads with the incremental global route's overflow allowed; 2,457 nets to route instead of 3,645; 66 nets over the antenna rule after it, and the diode round stopped with DRT-0352, so no database
     - -0.249 (resizer, estimate)
     - -1.3
     - 0.051 (resizer, both corners)
     - 140 (incremental global route)
     - 0 after 13 passes (27,719 after the first)
     -
     - 19-eco-keep.rst
   * - eco-keep, third probe
     - 54662c4 (routes), 9f2e105 (ECO)
     - the ECO finished at 3 threads in 81 minutes with fill: 0 markers after the route and after each of two diode rounds, 1 net over the antenna rule (4 before); its routes were not extracted
     - -0.249 (resizer, estimate)
     - -1.3
     - 0.051 (resizer, both corners)
     - 140 (incremental global route)
     - 0
     -
     - 19-eco-keep.rst
   * - tree-5, tree and its repair
     - scripts of tree-5, not kept
     - route-13's stitched placement; context branches from a fifth root inverter, clkdlybuf4s15_2 at the page SRAM pins, the rule given by the tree stage; the repair after the tree
     - -0.912
     - -50.8
     - 0.040
     -
     -
     - 698,700 at synthesis (88,375 cells)
     - 18-tree-5.rst
   * - tree-5, global route
     - scripts of tree-5, not kept
     - tree-5's repaired database; the stage repaired (hold +0.122 ns after the second pass) and stopped on STA-0100 before writing its database, fixed since; clock figures from the global routes without its repair
     - -0.881
     - -20.1
     - 0.122
     - 0
     -
     - 698,700 at synthesis (88,375 cells)
     - 18-tree-5.rst
   * - route-14, placement
     - 1d4127e
     - make signoff from an empty build folder; placement repair, ideal clocks
     - -2.060
     - -89.0
     -
     -
     -
     - 691,348 at synthesis (83,465 cells)
     - 17-route-14.rst
   * - route-14, tree and its repair
     - 1d4127e
     - tree-4's tree on route-14's placement, the repair after it
     - -0.262
     - -0.7
     - 0.047
     -
     -
     - 691,348 at synthesis (83,465 cells)
     - 17-route-14.rst
   * - route-14, global route
     - 1d4127e
     - the repair against the global routes and the shift balance; the clock report at ss fails (latest sink 3.589 ns, skew 0.848 ns) and passes at ff
     - -0.194
     - -1.5
     - 0.093
     - 0
     -
     - 691,348 at synthesis (83,465 cells)
     - 17-route-14.rst
   * - route-14, detailed routing
     - 1d4127e
     - detailed routing at 12 threads on a loaded machine, still running after twelve passes when this record was written
     -
     -
     -
     -
     - 2,302 after twelve passes (189,765 after the first)
     - 691,348 at synthesis (83,465 cells)
     - 17-route-14.rst
   * - place-15
     - 70539c8
     - placement only (make reports) with the beat builder split and the first free walker; stopped before the tree to give route-14's router the cores
     - -4.532
     - -456.2
     -
     -
     -
     - 722,674 at synthesis (87,070 cells)
     - 17-route-14.rst
   * - place-16
     - 1a3a7da
     - placement only (make reports) with rows AA to AE; led by the walkers' descriptor write pointers into the lane fetchers
     - -4.445
     - -270.7
     -
     -
     -
     - 748,099 at synthesis (91,065 cells)
     - 17-route-14.rst
   * - route-16
     - 1a3a7da, flow of b10727a from the global route on
     - make signoff from place-16; ECO and antenna pin step stopped with DRT-0206; SIGNOFF FAIL with 21 clock nets open
     - -1.768 extracted (-1.938 after the repair against the global routes)
     - -50.35
     - +0.012 (estimate)
     - 0
     - 45 after 20 passes, 11 after the diode round
     - 748,099 at synthesis (91,065 cells)
     - 20-route-16.rst
   * - place-17
     - acfba02
     - placement only (make reports) with rows AF and AG
     - -2.265
     - -112.8
     -
     -
     -
     - 754,555 at synthesis (91,657 cells)
     - 21-place-17.rst
   * - place-18
     - acfba02 and an intake change not taken
     - placement only (make reports)
     - -4.204
     - -336.8
     -
     -
     -
     - 762,819 at synthesis (92,528 cells)
     - 21-place-17.rst
   * - place-19
     - a14e877
     - placement only (make reports) with row AI
     - -4.751
     - -373.3
     -
     -
     -
     - 754,895 at synthesis (91,704 cells)
     - 21-place-17.rst
   * - place-20
     - e6ecea3
     - placement only (make reports) with rows AI and AJ
     - -2.972
     - -175.5
     -
     -
     -
     - 754,246 at synthesis (91,615 cells)
     - 21-place-17.rst
   * - place-21
     - d8a68d1 and a window-load change not taken
     - placement only (make reports)
     - -2.758
     - -173.7
     -
     -
     -
     - 753,199 at synthesis (91,288 cells)
     - 23-place-21.rst
   * - place-22
     - as place-21, the change kept through synthesis
     - placement only (make reports)
     - -2.629
     - -181.5
     -
     -
     -
     - 755,591 at synthesis (91,925 cells)
     - 23-place-21.rst
   * - tree-6
     - d8a68d1, route-17's placement, trunk step 1,000 um
     - global route and its repair
     - -0.193
     - -1.89
     - +0.038 (estimate)
     - 0
     -
     -
     - 24-tree-6.rst
   * - tree-7
     - d8a68d1, route-17's placement, clkinv_16 trunk, eight clkbuf_16 at the top, two bank roots
     - global route stage; stopped by GRT-0116 in the shift hold step's incremental global route, then run to its end with that overflow allowed (clock report passes at ss and ff)
     - -0.339
     - -1.72
     - +0.031 (estimate)
     - 0
     -
     -
     - 27-tree-7.rst
   * - route-17
     - d8a68d1
     - make signoff, ECO output signed off (SIGNOFF FAIL); routes before the ECO -0.993 / -37.5
     - -1.324
     - -28.3
     - passes
     - 0
     - 0 (6 after the diode round)
     - 754,246 at synthesis (91,615 cells)
     - 25-route-17.rst
   * - place-23
     - 1cec18a, the crossbar's flat grants (row AH)
     - placement only (make placed reports)
     - -1.625
     - -49.02
     -
     -
     -
     - 755,460 at synthesis (91,701 cells)
     - 26-place-23.rst
   * - place-24
     - 46d61ec, row AH's crossbar, intake pops and reservation count
     - placement only (make placed reports)
     - -2.009
     - -44.96
     -
     -
     -
     - 757,141 at synthesis (91,342 cells)
     - 26-place-23.rst
   * - eco-1
     - d8a68d1, route-17's routes, ECO global route at full layer capacity
     - ECO, stopped with one net over the antenna rule
     -
     -
     -
     -
     - 0
     -
     - 28-eco-choice.rst
   * - eco-2
     - d8a68d1, route-17's routes, as eco-1 with three antenna rounds and the choice
     - ECO output extracted and judged, input kept
     - -4.049 (input -0.968)
     - -71.0 (input -32.9)
     - +0.033
     -
     - 0
     -
     - 28-eco-choice.rst
   * - route-18
     - d8a68d1, tree-6 (commit c167fb5)
     - make signoff ROUTED=5_2_route, no ECO (SIGNOFF FAIL); before the diode round -0.488 by the flow's extraction
     - -0.518
     - -14.77
     - -0.024
     - 0
     - 10
     - as route-17
     - 29-route-18.rst
   * - route-19
     - 46d61ec (row AH) with tree-7, commit 13087d9
     - clock tree and its repair; the global route stage stopped three times (GRT-0116 twice, then EST-0104)
     - -0.081
     - -0.08
     - -0.007 (estimate)
     -
     -
     - 757,141 at synthesis (91,342 cells)
     - 30-route-19.rst
   * - route-20
     - 46d61ec (row AH) with tree-7, commit 535a75e; global route stage on 7e55d4c
     - global route stage, completed with the shift hold cells made in OpenDB; detailed routing by hand, still running
     - -0.219 (estimate)
     - -0.394
     - -0.001 (estimate)
     - 0 after the first route; one gcell over by one track after the last incremental route
     - 12,247 after five optimisation passes
     - 757,141 at synthesis (91,342 cells)
     - 31-route-20.rst
   * - place-25
     - 3fd0447, the completion queue by head page, the latency check's and the uplink FIFO's mends
     - placement only (make reports)
     - -2.846
     - -40.05
     -
     -
     -
     - 844,816 at synthesis (101,865 cells)
     - 32-place-25.rst
   * - place-26
     - 60cbb42, held pages (row PK) on place-25's RTL
     - placement only (make reports)
     - -1.674
     - -182.6
     -
     -
     -
     - 874,621 at synthesis (107,155 cells)
     - 33-place-26.rst
   * - route-21
     - 60cbb42 (held pages), place-26's placement with tree-7; global route stage on bc5873f
     - global route, overflowed; detailed routing not started
     - -2.071 after the tree's repair; -46.719 at the global route, before its repair (estimates)
     - -118.2 after the tree's repair
     - -0.019 after the tree's repair; -0.118 at the global route (estimates)
     - 6,815 after 30 congestion iterations (61.19% of the tracks)
     -
     - 874,621 at synthesis (107,155 cells)
     - 34-route-21.rst
   * - place-27
     - 9e9bacc, row PK.10's fold on place-26's RTL
     - placement only (make reports)
     - -1.223
     - -31.60
     -
     -
     -
     - 875,538 at synthesis (107,710 cells)
     - 35-place-27.rst
   * - place-28
     - 9e9bacc with ABC's area mapper (``amap``) in place of ``map -B 0.9``
     - placement only (make reports); mapping not taken
     - -38.217
     - -12,525
     -
     -
     -
     - 842,126 at synthesis (88,285 cells)
     - 36-place-28.rst
   * - place-29
     - 06f3e1a, oldest-first grants
     - placement only (make place)
     - -1.486
     -
     -
     -
     -
     - 875,445 at synthesis (107,714 cells)
     - 37-place-29-30.rst
   * - place-30
     - 06f3e1a with four reader and queue reductions, not in the tree
     - placement only (make place)
     - -2.185
     -
     -
     -
     -
     - 841,160 at synthesis (103,166 cells)
     - 37-place-29-30.rst
   * - route-22
     - 432dd4e, the reader's and queue's reductions, oldest-first slot grants, scan chains in 40 um bands
     - global route stage (make reports, make clock, 5_1_repaired); its repair stopped
     - -0.255 after the tree's repair; -1.349 at the global route, before its repair (estimates)
     -
     - -0.036 after the tree's repair; -0.043 at the global route (estimates)
     - 209 after 30 congestion iterations (56.54% of the tracks)
     -
     - 839,272 at synthesis (102,411 cells)
     - 38-route-22.rst
   * - route-23
     - e8dc21c, route-22's RTL with the descriptor slots on their enable muxes
     - global route stage, overflowed; its repair stopped
     - -0.369 after the tree's repair; -27.988 at the global route, before its repair (estimates)
     -
     - -0.005 after the tree's repair; -0.029 at the global route (estimates)
     - 8,581 after 30 congestion iterations (61.15% of the tracks)
     -
     - 848,300 at synthesis (104,762 cells)
     - 39-route-23.rst
   * - route-24
     - e8dc21c, route-23's RTL, with a partial blockage (30%) in front of page lane 2 through the global placement
     - tree repair; routability probe after it
     - -3.494 after the tree's repair (estimate)
     - -285.8 after the tree's repair
     - +0.038 after the tree's repair (estimate)
     - 20,234 in the probe's 10 congestion iterations (61.55% of the tracks)
     -
     - 848,300 at synthesis (104,762 cells)
     - 40-route-24.rst
   * - route-26
     - 217b6fe (parked pages, two close heads, ABC without buffers), without the FIFO's blockage
     - tree repair; routability probe after it
     - -6.285 after the placement repair; -0.232 after the tree's repair (estimates)
     - -1,214.8 after the placement repair; -6.45 after the tree's repair
     - +0.005 after the tree's repair (estimate)
     - 25 in the probe's 10 congestion iterations (45.69% of the tracks)
     -
     - 853,635 at synthesis (103,461 cells)
     - 41-route-25.rst
   * - route-25
     - 217b6fe (parked pages, two close heads, ABC without buffers), with the FIFO's blockage
     - global route stage finished; detailed routing running when recorded
     - -5.860 placed; -0.195 after the tree's repair; -2.170 at the global route, -0.452 after its repair (estimates)
     - -1,543.9 placed; -5.62 after the tree's repair; -15.94 after the global route stage
     - +0.002 after the tree's repair; +0.012 after the global route stage (estimate)
     - 36 in the probe after the tree's repair (46.15% of the tracks); 0 at the global route stage after 30 congestion iterations (46.08%)
     - 192,357 after the router's first pass, 137,540 after its first optimisation pass
     - 853,635 at synthesis (103,461 cells)
     - 41-route-25.rst
