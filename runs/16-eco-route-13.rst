=============================================
ECO-13: the ECO stage on route-13's routes
=============================================

The ECO stage repairs timing on the routed database against parasitics
extracted from that database, and then routes only what the repair changed.
Its first probe on route-12 took setup to -0.178 ns by the resizer's
estimate, but its router restarted at 62,164 markers and stood at 1,375
after ten passes, because it rerouted most of the design. This record
covers the stage as reworked to route incrementally, and its probe on
route-13's routed database.

What changed and why
====================

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Change
     - Reason
     - Where
   * - No full global route before the repair. The incremental global route
       starts on the routed database and routes only the nets that change.
     - the database keeps no state of the global router, and the old
       script routed every net globally again, giving every net new guides
     - flow/eco.tcl
   * - Every cell that the repair did not make or resize is locked around
       the legalisation and placed again after it
     - the free legalisation of route-12's probe moved whole rows, and the
       wires of the moved cells with them
     - flow/eco.tcl
   * - Wires are destroyed only on nets whose pins changed or whose cells
       were made, resized or moved, found by comparing every cell and net
       with its state before the repair
     - route-12's probe compared cells only after the incremental global
       route had ended, and reported no net to route again
     - flow/eco.tcl
   * - The router must end at 0 markers. Diode rounds run only while more
       nets are over the antenna rule than before the ECO, two at most, and
       the ECO fails if it leaves more than it found
     - the routed database keeps nets that diodes do not mend (4 on
       route-13), so a round for them gains nothing and costs a pass of the
       router
     - flow/eco.tcl
   * - Fill in a session of its own (route_fill.tcl with ROUTES and FILLED)
     - filling in the repair's session failed with DPL-0005 in route-13's
       diode round
     - flow/route_fill.tcl, Makefile
   * - The final database is built from the ECO's output. When the ECO fails
       or runs past ECO_TIMEOUT (3 hours), the flow goes on from the routed
       database and eco.txt says why
     - make signoff must always end
     - Makefile
   * - The procedure that unroutes the reset nets is in one file, sourced by
       the diode round and the ECO
     - it was defined twice
     - flow/reset_nets.tcl

The probe
=========

The probe ran on a copy of route-13's routed database (5_2_route.odb, commit
54662c4) in a build folder of its own, at 4 threads for every step, on a
machine that was loaded to about 17 on 15 cores by other runs. The
parasitics were extracted from that database by flow/handoff/extract.tcl
at ss_100C_1v60 and ff_n40C_1v95, as the Makefile does, and eco.tcl read
them. The probe ran the ECO script of commit dbeea5c, and e5b83d8 adds
only the database written when the router leaves markers and a count of
clock nets. Timing figures below are the resizer's, with the flow's constraints
(scan_en and test_mode free), both corners in one session and
typical-only SRAM views, so every figure is an estimate.

Before the repair the resizer read setup -1.034 ns at ss (TNS -128.6 ns)
and hold -0.217 ns on an intake FIFO entry of channel 0, where sign-off had
-0.051 ns on s0_axis_tkeep[2] into an intake FIFO entry. The flow reads
both corners in one session, so its hold figure is not sign-off's. Four
nets were over the antenna rule. The repair took 4 minutes:

::

   [INFO RSZ-0034] Found 233 slew violations.
   [INFO RSZ-0039] Resized 177 instances.
   [INFO RSZ-0038] Inserted 24 buffers in 78 nets.
   [INFO RSZ-0094] Found 740 endpoints with setup violations.
   [INFO RSZ-0051] Resized 612 instances: 612 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 93 instances.
   [INFO RSZ-0049] Cloned 5 instances.
   [INFO RSZ-0046] Found 181 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 32 hold buffers.
   [INFO RSZ-0034] Found 34 slew violations.
   ECO cells: 719 new, resized or moved, 0 removed
   ECO nets to route again: 1766
   reset nets to route again: 603

The legalisation worked on the 719 cells that the repair made or resized
and no others, with 6,049 um of displacement in all and 110 um at most.

.. list-table::
   :header-rows: 1

   * - Figure (resizer, extracted parasitics of route-13's routes)
     - Before the ECO
     - After the repair
   * - setup, worst at ss
     - -1.034 ns
     - -0.249 ns
   * - setup TNS
     - -128.6 ns
     - -1.3 ns
   * - hold, worst
     - -0.217 ns
     - +0.051 ns
   * - worst setup endpoint
     - u_page_writer.first_channel[1]
     - u_page_writer.g_lane[0].merge_data[27]

The nets whose wires were destroyed get wire-load estimates (EST-0027), so
the column after the repair is not an extracted figure. No database was
written, as below, so the ECO's routes were never extracted.

The router then ran at 4 threads, with the reset nets unrouted as well:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 50,281
     - 15.0
   * - 1, 2
     - 17,339, 14,827
     - 9.6, 5.8
   * - 3, 4, 5
     - 7,406, 4,511, 2,801
     - 12.0, 10.1, 5.7
   * - 6 to 9
     - 1,565, 1,037, 806, 665
     - 4.6, 2.8, 3.4, 5.3
   * - 10 to 12
     - 349, 141, 63
     - 2.9, 4.1, 2.5
   * - 13 to 16 (guide tiles)
     - 58, 58, 57, 57
     - 2.0, 2.0, 1.7, 2.0
   * - 17
     - 57
     - 2.4
   * - 18 to 20 (guide tiles)
     - 12, 7, 6
     - 0.6, under 0.1 each

The router took 1 h 36 min in all. Route-12's probe, with the full global
route and a free legalisation, stood at 1,375 markers after ten passes, and
this one at 665. The last six markers lie in one spot about 50 um across
near (1,900, 1,100) um, where one of the nets is a gated clock of the
reader's read-ahead entries. Five are met1 shorts, two of them against the
vssd1 rail, and one is a met2 spacing:

::

   violation type: Short
   	srcs: net:vssd1 net:net51531
   	bbox = (1884.7800, 1125.8400) - (1884.9200, 1126.3200) on Layer met1
   violation type: Short
   	srcs: net:net58843 net:u_uplink_reader.g_lane\[0\].g_entry\[13\].entry_clk_copy_9
   	bbox = (1897.2400, 1097.9600) - (1897.3800, 1098.1000) on Layer met1
   router markers left: 6
   Error: eco.tcl, 151 the router left 6 markers

The ECO stopped there, as written, before its antenna check and without a
database. In make the stage would then go on with route-13's routed
database, and eco.txt would hold these lines. That path, the timeout path
and the path of a finished ECO were run through the rule with a stand-in
for OpenROAD, and each wrote eco.txt as intended.

A second session ran the same script up to the router, with counts of the
nets that had no wires after each step added. The repair is reproducible
(the same 719 cells and 1,766 nets, 5 of them clock nets), and the counts
show that the incremental global route destroys wires of its own:

.. list-table::
   :header-rows: 1

   * - Step
     - Nets without wires
   * - routed database
     - 4
   * - after the repairs and before the legalisation (new nets)
     - 65
   * - after the ECO's own wire removal
     - 1,831
   * - after global_route -end_incremental
     - 3,042

So the router got 3,042 nets and the 603 reset nets to route, not 1,766,
and 1,211 of them had pins and cells as they were routed. This is also why
route-12's probe, which compared cells only after the incremental global
route, found no net to route again. Of those 3,042 nets, 1,842 have two or
three pins, 865 four to eight, 302 nine to twenty and 33 more. Five changed
cells stand within about 60 um of the last markers: one new buffer, and four
resized cells that the legalisation moved by 1 to 45 um (a nor2_1 to
nor2_4 by 20 um and a buf_6 to buf_8 by 45 um among them).
A third session opened the incremental global route only after the
repairs, around the legalisation, and 3,086 nets were without wires after
it, so the extra nets do not come from the resizer's trial moves. In that
session 8 nets of two or more pins had no guides. The nets that the global
router adds were not identified, and no change that keeps their wires has
been tried.

The ECO now writes the unfinished routes before it stops, so the next probe
can show which cells the six markers sit beside and whether one more call of
the router clears them. The late passes went from 57 to 6 markers in under
a minute, which suggests that a higher pass bound would converge, but that
was not run.

Not run or not checked
======================

* A clean ECO result. The router ended at 6 markers, so the antenna check
  after it, the diode rounds, fill, the extraction of the ECO's routes and
  sign-off on them were not reached.
* `make signoff` with the ECO in its chain. `make -n signoff` shows the
  extraction, the ECO and fill between the diode round and the final
  database.
* The ECO at the flow's 14 routing threads, and on a machine with cores to
  spare. The times above are at 4 threads under a load of about 17.
* Whether the incremental global route, which starts without the other
  nets' usage, gives the changed nets worse guides than a congestion-aware
  route would, and which 1,211 nets it unroutes beyond the ECO's own.
