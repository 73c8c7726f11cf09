==============================================
ECO-keep: which nets the ECO routes again
==============================================

The ECO stage repairs timing on the routed database and routes only what the
repair changed. On route-13's routes the router got 3,645 nets to route
instead of the 1,766 whose cells or pins the repair changed, needed 21
passes and stopped at 6 markers. We counted, step by step, the nets that
lose their wires in the ECO, found where the extra ones come from, and ran
the stage again with the fix.

Every session below started from a copy of route-13's routed database
(5_2_route.odb) in a build folder of its own, with the parasitics extracted
from it by flow/handoff/extract.tcl at ss_100C_1v60 and ff_n40C_1v95, as the
Makefile does, and 3 threads for every step. Other layout runs shared the
machine (load about 6 on 15 cores). Timing figures are the resizer's, with
both corners in one session and typical-only SRAM views, so they are
estimates.

Where the wires go
==================

Two sessions ran the ECO script of commit e5b83d8 up to the router, with a
count of the signal nets without wires after each step. Session A ran it as
it stands. Session B differed only in `global_route -end_incremental
-allow_congestion`. The repair is the same in both, and the same as in the
ECO-13 record: 719 cells new, resized or moved, and 1,827 nets on them, 61
of them new.

.. list-table::
   :header-rows: 1

   * - Step
     - Nets without wires, A
     - Nets without wires, B
   * - routed database
     - 4
     - 4
   * - after the repairs (new nets)
     - 65
     - 65
   * - after the legalisation
     - 65
     - 65
   * - after the ECO's own wire removal (1,766 nets)
     - 1,831
     - 1,831
   * - after global_route -end_incremental
     - 3,042
     - 1,835
   * - after unroute_reset_nets
     - 3,645 (603 reset nets)
     - 2,457 (622 reset nets)

The global router destroys the wires of every net that it routes. In both
sessions it started from the 872 nets that its own callbacks had marked:

::

   [INFO GRT-0009] rerouting 872 nets.

In A it then went on to clear the overflow that these routes made, and each
round ripped up every net through the overflowing gcells. It routed 2,107
nets in all and left no overflow. 1,211 nets that the repair had not touched
lost their wires this way (46 clock nets and 19 reset nets among them), and
1,003 untouched nets got new guides. So the extra nets come from the
overflow rounds, not from the resizer's trial moves or from changed guides
of their own.

In B the router stopped after the marked nets, left 140 overflow units
(the 0.2 layer reserve still stands on every layer) and changed no guide
outside the changed nets:

::

   Total          1070166         34554            3.23%             4 /  5 / 140
   [INFO GRT-0014] Routed nets: 872
   [WARNING GRT-0115] Global routing finished with congestion.

Four nets lost their wires in B with unchanged guides: _003834_, _003850_,
_003855_ and net63025, around the nor2_8 _073068_ and its neighbours. None
of their cells is new, resized or moved in the repaired netlist. They were
most likely marked by repair moves that the resizer tried and then undid,
but this was not traced. The other 955 changed nets that the global router
did not mark (mostly on cells resized in place) keep their old guides.

The reset nets
==============

The ECO also destroyed the wires of every net into a RESET_B or SET_B pin
before the router, a workaround for DRT-1231 from the diode round. The first
probe kept them. The router ran two passes and stopped with DRT-1231 in
its third, on a flop that the repair had not touched:

::

   [INFO DRT-0199]   Number of violations = 15410.
   [INFO DRT-0199]   Number of violations = 4118.
       Completing 60% with 3899 violations.
   [ERROR DRT-1231] Pin u_uplink_reader.ahead_entry\[2085\]$_DFF_PN0_/RESET_B does not have access point
   ECO router stopped with DRT-1231, reset nets routed again
   reset nets to route again: 622

The script then destroyed the reset nets' wires and called the router
again in the same session. That call started from the 3,899 markers of
the stopped one, which it kept to the end:

::

       Completing 10% with 3899 violations.
       ...
   [INFO DRT-0199]   Number of violations = 3899.
   [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, memory = 11554.69 (MB), peak = 11826.72 (MB)
   router markers left: 3899

Passes 13 to 19 stood at 3,899 markers and took no time, so the router
found no work near them. A fallback in the same session therefore cannot
work, and the reset pins stopped the router here as in the diode round.
The stage now routes every reset net again, as before, and keeps the
global route change.

The probes
==========

.. list-table::
   :header-rows: 1

   * - Probe
     - ECO script
     - Nets without wires before the router
     - Result
   * - ECO-13 (earlier record)
     - e5b83d8
     - 3,645
     - 6 markers after 21 passes, 1 h 36 min of router at 4 threads
   * - first
     - 7baf87f (overflow allowed, reset nets kept)
     - 1,835
     - DRT-1231 in the third pass, then 3,899 markers kept by the second
       call; 49 min in all
   * - second
     - this record's commit without the diode change below (overflow
       allowed, reset nets routed again)
     - 2,457
     - 0 markers after 13 passes (31 min), 66 nets over the antenna rule,
       then DRT-0352 in the diode round; 40 min in all
   * - third
     - this record's commit
     - 2,457
     - 0 markers after 13 passes, two diode rounds of 8 passes each, 1 net
       over the antenna rule; 81 min in all, fill included

Router markers by pass (each probe's own log, markers after the pass):

.. list-table::
   :header-rows: 1

   * - Pass
     - ECO-13 (4 threads)
     - first probe, first call
     - second probe
   * - 0
     - 50,281
     - 15,410
     - 27,719
   * - 1
     - 17,339
     - 4,118
     - 5,822
   * - 2
     - 14,827
     - stopped
     - 4,256
   * - 3, 4, 5
     - 7,406, 4,511, 2,801
     -
     - 1,126, 430, 168
   * - 6, 7, 8
     - 1,565, 1,037, 806
     -
     - 136, 102, 53
   * - 9 to 11
     - 665, 349, 141
     -
     - 53, 49, 49 (guide tiles)
   * - 12
     - 63
     -
     - 0 (stubborn tiles)
   * - last
     - 6 after pass 20
     -
     - 0 after pass 12

The second probe's router reached 0 markers in 13 passes and 31 minutes,
against 21 passes and 1 h 36 min for ECO-13, with 1,188 fewer nets to
route. The repair and the global route took about 7 minutes before it, so
eco.tcl takes about 40 minutes at 3 threads up to the antenna check, and
each diode round adds a router run like this one.

The routes then broke the antenna rule on 66 nets, where the routed
database had 4, and the first diode round stopped at once:

::

   [INFO ANT-0002] Found 66 net violations.
   [INFO GRT-0015] Inserted 112 diodes.
   reset nets to route again: 628
   [INFO DRT-0166] Complete pin access.
   [ERROR DRT-0352] Input route guides are congested.

repair_antennas sets the global router's overflow allowance from its own
-allow_congestion flag, so it withdrew the allowance that the ECO's global
route had used while that overflow still stood. We take this to be the
cause, and the diode round now passes the flag. The 66 nets were not
looked at. Route-13's antenna step found that routing the reset nets again
makes new nets over the rule, and they may be among them.

The third probe ran the ECO with that flag, and both diode rounds routed
to 0 markers:

::

   [INFO GRT-0015] Inserted 112 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 8 net violations.
   [INFO GRT-0015] Inserted 27 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   nets over the antenna rule after the ECO: 1

Its first route repeated the second probe's pass for pass. Each round
routed the 628 reset nets again with the diodes' nets, starting at 13,650
and 12,654 markers and taking about 24 and 21 minutes. eco.tcl ran for
4,834 s and route_fill.tcl for 55 s more, at 3 threads, so the stage fits
the Makefile's ECO_TIMEOUT of 2 hours here. The ECO wrote 6_1_eco.odb.

Timing by the resizer, before and after the repair, is the same in every
session:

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
   * - nets over the antenna rule (third probe)
     - 4
     - 66 after the route, 8 after one diode round, 1 after two

The nets without wires have wire-load estimates after the repair
(EST-0027), so that column is not an extracted figure.

Not run or not checked
======================

* The ECO at the flow's 14 routing threads, and the stage through make.
  Each probe ran eco.tcl by hand with the Makefile's environment, and the
  third also route_fill.tcl.
* Why the routed reset pins lose their access points (DRT-1231). Only the
  pin of the first probe was seen, and no smaller set of reset nets to
  route again has been tried.
* Whether the 140 overflow units that the global router now leaves cost the
  detailed router more passes than the 1,211 extra nets did. They were not
  located.
* The four nets that the global router routed in B without a changed cell.
* The extraction of the third probe's routes and sign-off on them. The
  timing after the ECO is the resizer's estimate only.
