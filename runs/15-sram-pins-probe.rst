=================================================================
SRAM pin drivers and antenna pins: probes on route-13's databases
=================================================================

Route-13's sign-off left two electrical misses at the SRAMs and four nets
over the antenna rule. This record covers the two steps that the flow now
has for them and their probes on copies of route-13's databases. No stage
was run through make. The tree repair stage was run by hand with the step
inside it, and every timing, slew and load figure below is an estimate from
the resizer's parasitics, not from extraction.

Cause
=====

At ss extracted, 134 pins were over the 0.75 ns slew limit, led by
u_context_ram.g_bank[1].u_sram/din0[3] at 0.988 ns, and one SRAM output
(bank 3's dout1[10]) carried 27.76 fF against its 27.56 fF limit. The
din0[3] net is a buf_4 placed beside the macro's east edge, 207 um in x and
y from the pin on the south edge. The detailed router took it about 700 um
round the corner, and the extracted net has 160 fF and 786 ohm. At the
placement estimate after the tree the same pin showed 0.299 ns, so no slew
repair saw anything to mend:

::

   u_context_ram.g_bank[1].u_sram/din0[3]  0.299 ns     placement estimate after the tree (4_2_repair)
   u_context_ram.g_bank[1].u_sram/din0[3]  1.01 ns      global route estimate after that stage's repair (5_1_repaired)
   u_context_ram.g_bank[1].u_sram/din0[3]  0.987920 ns  sign-off, ss extracted

The output loads go the same way. At the placement estimate after the tree,
60 SRAM outputs carry 20 to 25.9 fF, about the 24.8 fF that the repair's
10% margin aims at, and a fresh global route of the same database
put page lane 0's dout1[14] at 52.6 fF where placement had 24.0 fF.

The second slew leader, u_context_ram_clock_clk1_0/A at 0.982 ns, is the
input of a context SRAM clock branch buffer on the clk_core pair net. The
clock nets belong to the tree, and the new step leaves them alone.

Fix
===

flow/sram_pins.tcl runs inside the tree's repair stage, after its timing
repair and before its legalisation:

* Every SRAM data, address and control input whose driver is more than
  25 um away, or drives other pins as well, gets a buf_2 just outside the
  halo, straight out from the pin. Clock pins and tied pins are skipped.
* Every SRAM output whose load is over 60% of its own Liberty limit at the
  placement estimate gets a buffer at the pin. A single buffer load is
  moved there and made at least a buf_8, so the read path keeps its stage
  count.
* repair_design then sizes the new buffers and the drivers of the wires
  into them, and the pin buffers are marked dont_touch, because the setup
  repair after global routing removes buffers (538 in route-13's tree
  repair alone) and would put the long wires back on the pins.

flow/antenna_pins.tcl runs after the diode round in a session of its own.
For each pin still over a rule it puts a diode_2 beside the pin, or a
buffer at the pin for an SRAM pin or for a pin that a diode did not mend.
Only the new cells may move in the legalisation. The touched nets are
routed again globally and in detail, three rounds at most, and
5_2_antenna_pins.txt lists every action. When the step stops, the flow
goes on with the diode round's routes.

Probe of the SRAM pin step
==========================

The step was run on a copy of route-13's 4_2_repair.odb, followed by the
stage's detailed placement, and the design was then routed globally again
with the settings of the global route stage (30 congestion iterations). The
same global route was run on the unchanged database for the before column.
Both corners were loaded, and the slews and loads are the slow corner's.

::

   SRAM inputs: 406 buffers at the pins, 2 drivers already there
   SRAM outputs: 90 buffers at the pins, 90 of them moved there
   [INFO RSZ-0034] Found 52 slew violations.
   [INFO RSZ-0039] Resized 45 instances.
   [INFO RSZ-0038] Inserted 14 buffers in 16 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Estimate (ss unless named)
     - placement, before
     - placement, after
     - global route, before
     - global route, after
   * - worst SRAM input slew (ns)
     - 0.664 (page lane 0 addr0[6])
     - 0.231 (page lane 3 csb0)
     - 0.857 (page lane 1 din0[18])
     - 0.243 (page lane 3 csb0)
   * - SRAM inputs over 0.75 / 0.5625 ns
     - 0 / 42
     - 0 / 0
     - 4 / 50
     - 0 / 0
   * - pins over the slew limit
     - 41
     - 9, all on clk_core tree nets
     - 1,031
     - 942
   * - pins over a load limit
     - 0
     - 0
     - 1 (page lane 0 dout1[14], 52.6 fF)
     - 0
   * - setup WNS / TNS (ns)
     - -1.252 / -308.5
     - -1.254 / -258.8
     - -1.869 / -950.5
     - -1.900 / -987.2
   * - hold, worst of both corners (ns)
     - +0.056
     - +0.056
     - +0.011
     - +0.014

At the placement estimate the inserted input buffers left TNS unchanged,
and moving the 90 output buffers to their pins took it from -308.5 to
-253.1 ns before repair_design. At the global route estimate, before the
repair of that stage, the step costs 0.031 ns of WNS and 36.7 ns of TNS.
That has not been traced to its paths.

The nine slew violators after the step are the context SRAM clock branch
buffers' inputs (0.76 ns) and the pair net's level below it
(clock_core_quadrant_0_pair_0 and its four sub cells, 0.75 ns), all on
clock nets. At the global route estimate the branch inputs read 0.76 to
0.79 ns after the step and 0.75 to 0.76 ns before it.

The whole tree repair stage (flow/clock_repair.tcl) was then run by hand
at 1 thread on a copy of route-13's 4_1_clock.odb. Its first run stopped at
the supply check, because the new buffers were marked dont_touch before
global_connect, which skips such cells:

::

   [WARNING ODB-0383] sram_input_39963785 is marked do not touch and will be skipped in global connections.
   Error: clock_repair.tcl, 25 1624 supply pins are not connected

With the supplies connected first, the stage ran through. Its timing repair
gave route-13's figures to the digit (538 buffers removed, 1,981 cells
resized), and its closing report at the placement estimate had WNS
-1.222 ns against route-13's -1.252 ns, TNS -257.6 ns against -308.5 ns,
hold +0.056 ns as before, no pin over a load limit, and 13 pins over the
slew limit, 9 of them on the clock nets above and 4 on two data nets at
0.76 to 0.77 ns.

Probe of the antenna pin step
=============================

The step was run on a copy of route-13's 5_2_diodes.odb, whose routes had
the four nets of the sign-off over the rule, with the session setup of
flow/antenna_pins.tcl and the router at 2 threads. The first round put a
diode beside each of the two scan inputs (an uplink read-ahead entry's and
a completion queue entry's SCD) and a buffer at each of the two page SRAM
csb1 pins. The legaliser moved the four cells by up to 24.9 um. The router,
which also routed the 627 reset nets again, went from 13,222 markers after
its first pass to 0 after eight passes, in 36 minutes.

::

   [INFO ANT-0002] Found 4 net violations.
   [INFO DRT-0199]   Number of violations = 13222.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0001] Found 9 pin violations.

The four nets were clean after that round, but two nets that the router
had laid again now broke the met3 rule: _063423_ at an inv_1 input, and
net61771 at the D pins of eight intake FIFO entries of channel 3, with
side-area ratios of 960 and 883 against 400.
The second round put a diode beside each of those nine pins. The router
went from 12,512 markers after its first pass to 0 after seven, in 20
minutes, and check_antennas then found no net over the rule:

::

   round 1: net56652 at u_page_ram.g_lane\[2\].u_sram/csb1, buffer antenna_buffer_1_2
   round 2: net61771 at g_channel\[3\].u_intake.fifo_entries\[115\]$_DFF_PN0_/D, diode antenna_pin_2_5
   left after 2 rounds: 0 nets

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Routes (check_antennas, the flow's LEF copies)
     - nets over the rule
     - cells added
     - router markers at the end
   * - route-13 after the diode round (5_2_diodes)
     - 4
     -
     - 0
   * - after the first round of the step
     - 2 (9 pins)
     - 2 diodes, 2 buffers
     - 0 after 8 passes
   * - after the second round
     - 0
     - 9 diodes
     - 0 after 7 passes

Each round routes the 627 reset nets again along with the touched nets,
as the diode round does to avoid DRT-1231, and that rerouting is what made
the two new nets of the first round. At 2 threads the two rounds took
56 minutes of detailed routing.

`signoff run signoff/urm.toml --only antenna -D stage=5_2_antenna_probe`
on the probe's database (no fill) found no net over the rule. The check
still failed, only because the pending list holds a row for it:

::

   FAIL  antenna      1 of 2 items passed, 168 s
           fail pending/*: nothing fails under the pending row urm:antenna: remove the row

Not run or not checked
======================

* Neither step has run through make, and no make signoff has run with
  them, so the sign-off slew, load and antenna figures of a full run are
  unknown. The pending list keeps its electrical and antenna rows.
* The repair against the global routes was not run on the probe's tree
  database, and the cost at the global route estimate (above) was not
  traced to its paths.
* The antenna probe was not filled, and the timing of the two buffers that
  it put at the csb1 pins after the last timing repair was not checked.
* The context SRAM clock branches were not touched. Their buffers belong to
  the tree, and their input slew stays at about the limit at every
  estimate and 0.982 ns extracted.
* Hold at the fast corner was read only as the worst over both corners.
