========================
Yucamane-URM integration
========================

Yucamane-URM is one hard block, ``urm``, placed once on the chip between the
four TC blocks and the uplink MAC. It is implemented flat as a single level
on sky130_fd_sc_hd with eight SRAM macros inside, and its core is about
2.6 x 2.0 mm. Channel inputs enter on the west edge, the uplink leaves on the east
edge, and registers, clocks and scan come in on the north edge. The ports,
formats and registers are in the Yucamane-URM interface document, and the
floorplan and budgets are derived in the Yucamane-URM specification.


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
     - clk_core's source divided by two, with its rising edges on every
       second clk_core edge at the block's pins. Paths between the two are
       timed inside the block, so no other phase will do.
   * - clk_up
     - 78.125 MHz
     - the uplink SerDes reference, the same clock as the MAC, asynchronous
       to clk_core with any phase
   * - scan_clk
     - 20 MHz
     - scan shift only

Every clk_core and clk_up sink inside the block sees at most 3.5 ns of
insertion delay, to match the TC and MAC blocks. The clk_cfg tree follows
clk_core's mean insertion within 0.2 ns. The only planned offset is on the
context SRAM clocks, and it stays inside the block (see the specification,
section Skew schedule).


Resets
======

rst_core_n, rst_cfg_n and rst_up_n are active low. Each is asserted
asynchronously and released through a two-flop synchroniser in its own
domain, so the chip may drive them asynchronously and in any order. Each
can be asserted alone in mid-traffic, and the specification (section Resets)
says what that does. Its clock must run after the release, and both clk_core
and clk_up must run for the uplink FIFO to restart. In functional mode the
reset inputs are bounded by one clk_core period with no hold check. In shift
mode test_mode bypasses the synchronisers and the resets are timed as data
against scan_clk.


Port timing budgets
===================

The budgets count from the mean arrival of the clock at the block's
registers. The east delay is longer than the west one because the MAC is
across the spine. The channel and uplink outputs come straight from flops. On the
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

The minimum delay on every port is 0 ns. Each input is assumed to be driven
by a sky130_fd_sc_hd__buf_4 and each port carries a 10 fF load.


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
     - every flop on scan_clk at 20 MHz, resets bypass their synchronisers

Scan replaces every flop. There are eight chains from scan_in[i] to
scan_out[i], each within one domain: chains 0 to 5 on clk_core, chain 6 on
clk_cfg and chain 7 on clk_up. They are stitched after placement, so the
synthesised netlist ties scan_out low and the handed-off netlist carries the
chains. test_mode and scan_en are static in each mode.


Power
=====

The block has one supply pair, vccd1 and vssd1, for the logic and the SRAMs.
Rails are on met1, straps on met4 (vertical) and met5 (horizontal). The
chip's grid connects only at the ends of the met5 straps on the west and east
edges, which are 3.2 um wide at a 60 um pitch per net. Nothing connects on
the north or south edges, and nothing else in the block is a supply pin.

Static IR drop inside the block stays within 3% per rail, measured from those
strap ends with 8 mW for each SRAM (an estimate) and the workload's activity
for the logic. The drop in the chip's grid up to the strap ends adds to ours,
so the chip's own budget must leave room for it. We estimate about 120 mW at
full rate, 75 mA per rail.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the routed block, SRAM macros included
   * - LEF
     - outline, pins on their sides, met5 strap ends as supply pins, and
       obstructions on met1 to met5
   * - Liberty
     - timing model at the slow and fast corners. Arcs through the SRAMs rest
       on typical-only views and are estimates.
   * - netlist
     - Verilog, with the scan chains stitched
   * - SPEF
     - extracted parasitics at the slow and fast corners
   * - SDC
     - one set per mode, func and shift, arranged by clock and interface
   * - skew schedule
     - the planned and achieved arrival of each scheduled clock pin per
       corner, with the reason for each offset

The project's Makefile builds the GDS, the netlist and the skew schedule
table from the routed database (make gds, make final, make clock-report),
and sign-off extracts the SPEF. The LEF abstract and the Liberty model are
not built yet.

The block is one level, so flat timing across a hierarchy of our own does not
apply. At chip level the block is timed either by its Liberty model or by
its netlist with SPEF, and the port budgets above are the contract between
the two.
