=====================================================
ECO-1 and ECO-2: detoured routes and the ECO's choice
=====================================================

Route-17's ECO took setup from -0.968 to -0.220 ns by the resizer's
estimate, but its output signed off at -1.324 ns with 420 pins over the
slew limit, against -0.993 ns and 170 pins on the routes before it. Both
trials below run flow/eco.tcl again on route-17's routed database
(5_2_route.odb, RTL of commit d8a68d1) with its own extracted parasitics,
at 6 threads beside route-18's router and two placement runs.

The cause
=========

Every net that the ECO rerouted was compared with the same net before it.
Of 2,998 nets whose wire changed, 24 came back longer than three times
their half-perimeter, and the worst ones were short nets in the two
crowded regions (the uplink FIFO's output side and the completion queue):

::

  new (um)  pins' half-perimeter  before   net
    1145.0        110.2             54.8   _011680_  (into the ECO's nand2 _081310_)
    1290.3        168.5             79.9   _011588_
     953.0        152.6            100.0   _018767_
     782.2        193.0             87.4   _005443_

The guides that the incremental global route wrote for _011680_ span
242 by 393 um for two pins 110 um apart, so the detour is the global
router's, not the detailed router's. The nand2's output net took eleven
diodes in the ECO's antenna rounds, and a diode pin on a slow net counts
as a slew pin, which is a likely part of the step from 170 to 420 slew
pins (not counted net by net). The legaliser also moved the upsized nand2
by 54 um (118.7 um at most over the 289 changed cells).

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Trial
     - Change
     - Result
   * - eco-1
     - the incremental global route with the full layer capacity (no
       0.2 reserve), two antenna rounds
     - guides longer than three times their half-perimeter fell from 11 to
       9 of 858 nets, the longest guide box from 766 to 497 um; the ECO
       stopped with one net over the antenna rule after its second round
   * - eco-2
     - as eco-1 with three antenna rounds, then the output extracted
       again and judged against the input (below)
     - no markers, no net over the antenna rule, and the output kept out:
       setup -4.049 ns at ss, 368 slew and 17 load pins

Eco-2's worst path runs from the completion queue into the reader's
frame entry through an a31oi_1 that drives 175 fF at a 6.2 ns slew, on
one of the detoured nets of the completion queue's region. The full
capacity did not stop the detours, so the flow keeps the kit's 0.2
reserve in the ECO.

The choice
==========

The ECO stage (flow/eco.sh) now extracts its own output at ss and ff and
reads the same figures from its input and its output with
flow/eco_judge.tcl: setup at ss, hold at ff, pins over their slew and load
limits and nets over the antenna rule, in the functional mode. The output
is taken only when setup is better and nothing else is worse, and
reports/eco.txt says which was taken. On route-17's routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Input (route-17's routes)
     - Eco-2 output
     - Route-17 sign-off of the routes before the ECO
   * - setup at ss (ns)
     - -0.968 (TNS -32.9, 138 endpoints)
     - -4.049 (TNS -71.0, 110)
     - -0.993 (TNS -37.5, 156)
   * - hold (ns)
     - -0.035
     - +0.033
     - -0.026
   * - slew and load pins
     - 170 and 0
     - 368 and 17
     - 170 and 0
   * - nets over the antenna rule
     - 0
     - 0
     - 0 (sign-off's check)

::

  ECO choice: the input is kept, since setup is no better, more slew pins, more load pins

The judge's figures use OpenRCX's parasitics as the flow extracts them.
On route-17's ECO output with sign-off's own parasitics it gave 420 slew
and 19 load pins, the same counts as sign-off. The choice script was run
once on a file without a JUDGE line and once on a missing file, and both
kept the input with exit status 2.

Open
====

The ECO still gains nothing once its nets are routed. Its changes land
in the crowded regions, where the incremental global route sends them
round, and the resizer judged them with wire-load estimates (EST-0027).
Keeping the changed nets on their old guides, or leaving the crowded
regions' nets untouched, was not tried. Eco-2 took 1 h 49 min at 6
threads beside other runs, three router passes and the extraction
included.
