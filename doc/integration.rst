========================
Yucamane-URM integration
========================

Yucamane-URM is one hard block, ``urm``, placed once on the chip between the
four TC blocks and the uplink MAC. It is implemented flat as a single level
on sky130_fd_sc_hd with eight SRAM macros inside. Channel inputs enter on the
west edge, the uplink leaves on the east edge, and registers, clocks and scan
come in on the north edge. The ports, formats and registers are in the
Yucamane-URM interface document, and the floorplan and budgets are derived in
the Yucamane-URM specification.

The block is not signed off yet. Every figure below names the run that made
it. Where the closed design will replace a figure, the row holds the figure
of the latest sign-off run (route-13, make signoff from an empty build
folder with the flow of commit 54662c4, the run of release 1.0) or, where
that run has none, of the first full pass (route-1), and says so.


Outline and pins
================

The outline was fixed at RTL freeze and does not change with later runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Width x height (um)
     - Note
   * - die, the abstract's SIZE
     - 2,667.615 x 2,056.63
     - origin at the south-west corner
   * - core rows
     - 2,647.30 x 2,034.56
     - starting 10.12 um from the west edge and 10.88 um from the south

Every signal pin is a rectangle at the outline, 1.0 um deep. No pin is on
the south edge. Each interface sits in one stretch of its edge, so the
chip can route it as a bus.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 10 30

   * - Side
     - Layer
     - Ports
     - Pins
     - Position along the edge (um)
   * - west
     - met3
     - s0_axis_* (channel 0)
     - 51
     - y 77.9 to 452.5
   * - west
     - met3
     - s1_axis_*
     - 51
     - y 586.5 to 961.2
   * - west
     - met3
     - s2_axis_*
     - 51
     - y 1,095.1 to 1,469.8
   * - west
     - met3
     - s3_axis_*
     - 51
     - y 1,603.8 to 1,978.5
   * - east
     - met3
     - m_axis_*
     - 160
     - y 269.6 to 1,786.7
   * - east
     - met3
     - clk_up, rst_up_n
     - 2
     - y 1,174.0 and 1,183.5
   * - north
     - met2
     - s_axil_*
     - 106
     - x 968.1 to 1,400.9
   * - north
     - met2
     - clk_core, clk_cfg, scan_clk, rst_core_n, rst_cfg_n, test_mode,
       scan_en
     - 7
     - x 1,405.1 to 1,429.9
   * - north
     - met2
     - scan_in[7:0], scan_out[7:0]
     - 16
     - x 1,434.1 to 1,495.7
   * - west and east
     - met5
     - vccd1, vssd1
     - 68 each
     - see Power

The met3 pins are 0.3 um wide and the met2 pins 0.14 um. The exact shapes
are in the abstract LEF, which ``make handoff`` writes from the database.
The abstract blocks li1 and met1 to met5 over the whole area that the block
uses, so the chip routes nothing across the block.


Power
=====

The block has one supply pair, vccd1 and vssd1, for the logic and the SRAMs.
Rails are on met1, straps on met4 (vertical) and met5 (horizontal). The
chip's grid connects only at the ends of the met5 straps on the west and east
edges. The straps are 3.2 um wide at a 60 um pitch per net, and the two nets
alternate every 30 um, so each edge has 34 strap ends of each net. The first
vssd1 strap is centred at y = 25.88 um and the first vccd1 strap at
y = 55.88 um, and the last of each at y = 2,005.88 and 2,035.88 um. The
abstract gives each strap end as a supply pin of 1.6 x 3.2 um on met5.
Nothing connects on the north or south edges.

Static IR drop inside the block must stay within 3% per rail, measured from
the strap ends. The analysis takes 8 mW for each SRAM at full rate (an
estimate, since the SRAM views give no power) and the workload's activity for
the logic. The drop in the chip's grid up to the strap ends adds to ours, so
the chip's budget must leave room for the block's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - power at full rate, workload activity, SRAMs at 8 mW each
     - 217.7 mW (estimate)
     - route-13 sign-off
   * - static IR drop, vccd1
     - 0.50% (estimate)
     - route-13 sign-off
   * - static IR drop, vssd1
     - 0.51% (estimate)
     - route-13 sign-off


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - What the chip must provide
   * - clk_core
     - 77.76 MHz
     - line rate / 32, the same clock as the TC blocks
   * - clk_cfg
     - 38.88 MHz
     - clk_core's source divided by two. At the block's pins each rising
       edge of clk_cfg must coincide with a rising edge of clk_core, because
       paths between the two are timed inside the block with no
       synchronisers.
   * - clk_up
     - 78.125 MHz
     - the uplink SerDes reference, the same clock as the MAC, asynchronous
       to clk_core with any phase
   * - scan_clk
     - 20 MHz
     - scan shift only

The specification holds every clk_core and clk_up sink to at most 3.5 ns of
insertion delay, so that the chip's tree can feed our clock pins at the same
point as the TC and MAC blocks' own. The clk_cfg tree follows clk_core's mean
within 0.2 ns, and the only planned offset is on the context SRAM clocks,
which stays inside the block (see the skew schedule document).

The chip's tree must match the block's mean arrival of each clock, counted
from its clock pin. The rows below are route-13's, extracted. clk_core's
latest sinks are 1.09 ns over the cap at ss.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 30

   * - Clock
     - Corner
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Run
   * - clk_core
     - ss
     - 2.266
     - 3.285
     - 4.594
     - route-13, make clock-report
   * - clk_core
     - ff
     - 0.873
     - 1.262
     - 1.735
     - route-13, make clock-report
   * - clk_cfg
     - ss
     - 3.075
     - 3.211
     - 3.394
     - route-13, make clock-report
   * - clk_cfg
     - ff
     - 1.152
     - 1.197
     - 1.244
     - route-13, make clock-report
   * - clk_up
     - ss
     - 2.809
     - 2.999
     - 3.136
     - route-13, make clock-report
   * - clk_up
     - ff
     - 1.090
     - 1.144
     - 1.195
     - route-13, make clock-report

These arrivals are the latest rising edge at each sink and include a buf_4
driving the clock port. The mean is over the register sinks outside the
schedule, and clk_core's figures rest partly on the typical-only SRAM views
(estimates). The hand-off SDC of each mode lists the mean arrival at all
three corners in its header, taken midway between early and late arrival
and without the driving cell, and each Liberty model gives the minimum and
maximum insertion delay as its min_clock_tree_path and max_clock_tree_path
arcs.


Port timing budgets
===================

A budget counts from the clock's mean arrival at the block's registers. The
hand-off SDC writes it against one register near that mean
(``-reference_pin``), which exists in the hand-off netlist. For example, a
west input must reach its pin 5.8 ns after the clk_core edge reaches our
registers, which in route-13 was 3.13 ns after the edge at the clk_core pin
at the ss corner.

The east delay is longer than the west one because the MAC is across the
spine. The channel and uplink outputs come straight from flops. On the
register port, s_axil_awready and s_axil_wready follow s_axil_awvalid and
s_axil_wvalid within the cycle, so that path crosses the block and has
25.72 - 2 x 10.3 - 0.77 = 4.35 ns inside.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Ports
     - Clock
     - Outside delay
     - Left inside the block
   * - s0_axis_* to s3_axis_*
     - clk_core
     - 5.8 ns in and out
     - 6.67 ns
   * - m_axis_*
     - clk_up
     - 6.4 ns in and out
     - 6.0 ns
   * - s_axil_*
     - clk_cfg
     - 10.3 ns in and out
     - 14.6 ns
   * - scan_in, scan_out, scan_en
     - clk_cfg in func
     - 10.3 ns
     -
   * - every port in shift mode
     - scan_clk
     - 10.3 ns
     -

The minimum delay on every port is 0 ns, and each port carries a 10 fF load.
The block's own runs drive each input with a sky130_fd_sc_hd__buf_4, which
the hand-off SDC leaves out. The resets have no budget. In func mode they
are bounded by one clk_core period with no hold check, and in shift mode
they are timed as data against scan_clk.


Resets
======

rst_core_n, rst_cfg_n and rst_up_n are active low. Each is asserted
asynchronously and released through a two-flop synchroniser in its own
domain, so the chip may drive them asynchronously and in any order. Each can
be asserted alone in mid-traffic. While a domain is in reset its ports
accept nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Seen at the ports during the reset
     - After the release
   * - rst_core_n
     - every sN_axis_tready low, counters read 0. On the uplink a valid beat
       stays until taken, and a frame that the MAC had started is closed by
       an abort beat.
     - sN_axis_tready rises at clk_core edge 260 after the 256-cycle context
       sweep. The first frame of each context is dropped and counted.
   * - rst_up_n
     - m_axis_tvalid low. Channels and registers carry on.
     - the abort beat first (clk_up edge 4), then frames once the FIFO
       handshake with clk_core is done
   * - rst_cfg_n
     - AXI4-Lite readies and valids low, configuration at reset values.
       Traffic and counters carry on.
     - an access is taken at clk_cfg edge 3 and sees reset values

An abort beat has tlast = 1, m_axis_tuser[12] = 1, tkeep = 0 and tdata = 0.
The MAC must discard any frame that an abort beat ends, and ignore one when
it has no frame open. Edges count on the port's clock from the release of
its reset pin. The interface document (section Resets at the ports) gives
the whole rule and the test-mode figures. Every clock must keep running
after its reset is released, and both clk_core and clk_up must run for the
uplink FIFO to restart.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - every flop on scan_clk at 20 MHz, resets bypass their synchronisers,
       every clock gate open

Scan replaces every flop but the 15 synchronisers' first stages. The eight
chains run from scan_in[i] to scan_out[i], each within one domain. They are
stitched after placement, so the synthesised netlist ties scan_out low and
the hand-off netlist carries the chains.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Chain
     - Domain
     - Flops
     - Run
   * - 0
     - clk_core
     - 2,235
     - route-13, scan chain report
   * - 1 to 5
     - clk_core
     - 2,235, 2,234, 2,231, 2,234 and 2,233
     - route-13, scan chain report
   * - 6
     - clk_cfg
     - 99
     - route-13, scan chain report
   * - 7
     - clk_up
     - 194
     - route-13, scan chain report

To shift, the tester holds test_mode and scan_en high and runs scan_clk. It
releases the three resets, changes scan_in and samples scan_out at the
falling edge of scan_clk, half a period away from the flops. A chain's first
bit appears on scan_out after as many cycles as the chain has flops, so
2,235 cycles load every chain. The scan shift simulation does exactly this
on route-13's final netlist, and every chain passes. test_mode and
scan_en are static within a mode.


Hand-off views
==============

``make handoff`` builds every view into build/urm/handoff/ from the final
database of the same build as ``make signoff``, and reads them back last. To
build them from an existing database without redoing the flow, mark the
final files as old:

::

   make handoff THREADS=4 -o build/urm/6_final.odb -o build/urm/6_final.def \
       -o build/urm/6_final.v -o build/urm/6_final.gds

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - urm.gds
     - the flow's GDS with every cell and the eight SRAMs merged, as
       sign-off reads it, after a check that no placed cell is empty
   * - urm.lef
     - the abstract: outline, every signal pin on its side and layer, the
       met5 strap ends as supply pins, and obstructions on li1 and met1 to
       met5
   * - urm.v, urm_power.v
     - the final netlist without and with supply connections, scan chains
       stitched
   * - urm_ss_100C_1v60.spef, urm_tt_025C_1v80.spef, urm_ff_n40C_1v95.spef
     - parasitics extracted by OpenRCX at the maximum, nominal and minimum
       RC corners, with the kit's sky130A rules
   * - urm_func.sdc, urm_shift.sdc
     - each mode's constraints as the block was timed, resolved by OpenSTA
       on the routed block without the driving cells, with the clk_cfg
       phase rule and the mean clock arrivals in the header
   * - urm_ss_100C_1v60.lib, urm_tt_025C_1v80.lib, urm_ff_n40C_1v95.lib
     - Liberty timing models of the func mode, each written in its own
       session from that corner's cells and parasitics with propagated
       clocks

Every corner reads the typical SRAM views, so every arc through an SRAM is
an estimate. The models are written by OpenSTA's write_timing_model, which
leaves the timing derates out. They carry neither the block's 5% OCV nor the
10% SRAM derate, so the chip must add that margin to the model's arcs. The
read-back prints the flat block's figures with the derates beside the
model's. On route-1's database the derates added up to the amounts below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Setup time
     - Hold time
     - Clock to output
   * - ss_100C_1v60
     - 0.61 ns
     - 0.40 ns
     - 0.50 ns
   * - tt_025C_1v80
     - 0.33 ns
     - 0.22 ns
     - 0.27 ns
   * - ff_n40C_1v95
     - 0.22 ns
     - 0.15 ns
     - 0.17 ns

The models give vccd1 and vssd1 as plain input pins without arcs, and cover
the func mode only. Shift mode is timed with the netlist, the SPEF and
urm_shift.sdc.

The read-back reads the abstract in OpenROAD with the kit's technology LEF
and checks its outline, pins and obstructions against the database. It then
reads each Liberty model in OpenSTA and compares the setup, hold and
clock-to-output times of twelve ports on the three interfaces with the flat
block's at the same corner, failing beyond 50 ps or 2%. On route-1's
database all 54 figures matched to within 1 ps, and on route-10's (without
diodes), route-12's and route-13's the read-back passed at all three
corners, every figure within 1 ps. With the ff model given as
the ss one, all 18 figures at ss failed, by 0.17 to 6.55 ns, and an abstract
without the pin s1_axis_tready failed too.

``make handoff`` took 19 min 50 s at THREADS=4 on route-1's database, most
of it in the three extractions (about 2 min each) and the two SDC sessions
(about 3.5 min each, since the port delays are resolved at all three
corners). On route-13's database it took 11 min 0 s at THREADS=4, beside
the sign-off run. With the views up to date, the read-back alone takes
about 3 min.

The block is one level, so flat timing across a hierarchy of our own does not
apply. At chip level the block is timed either by its Liberty model or by
its netlist with SPEF and the mode's SDC, and the port budgets above are the
contract between the two.


Not signed off
==============

Release 1.0 comes from route-13 (make signoff from an empty build folder
with the flow of commit 54662c4), which ended in SIGNOFF FAIL. Routing, DRC
and LVS are clean. These stay open with their figures in the project's
pending list: 4 nets over the antenna rule, 134 pins over the slew limit at
ss and one SRAM output 0.2 fF over its load limit, setup slack (-1.036 ns at
ss), one input's hold (-0.051 ns at every corner), shift-mode removal into
the clk_core and clk_cfg reset synchronisers (-0.512 ns at ss), the clk_core
port registers' skew (1.246 ns at ss), and the clock report (insertion up
to 4.594 ns and 1.751 ns of skew at ss). Every view above comes from that
database. The views are right for it and not usable for tape-out.
