First full pass to GDS
======================

The frozen RTL (688e358) went from the placed database of the second
placement through scan stitching, the clock trees and their schedule, timing
repair, global and detailed routing, fill and GDS, and then through a full
sign-off run in both modes at both corners. The pass was meant to be
complete rather than clean, and it is dirty in four ways: the clock trees are
deep and skewed, the channel between the SRAM columns overflows, antenna
repair is left out, and detailed routing stops after its first pass.

Scan
----

Eight chains were stitched by placement (flow/scan_stitch.py): six of 1,568
or 1,569 flops on clk_core, 99 on clk_cfg and 194 on clk_up. The 15
synchroniser first stages went back to plain flops outside the chains. The
scan shift simulation (scripts/scan/scan_shift.sh) passes on the stitched
netlist and was seen to fail on a copy whose chain 3 skips a flop.

Clock trees
-----------

The trees start at the clock muxes, with clk_core and clk_cfg at the die
centre and each clock port behind a clkbuf_16. TritonCTS builds the register
and clock-gate trees, and the SRAM branches and the clk_cfg delay are added
by flow/clock_tree.tcl. Arrivals after the tree, from the placement
estimate (build log of 4_1_clock):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Planned slow
     - Fast (ns)
     - Planned fast
   * - clk_core registers, mean
     - 5.376
     -
     - 2.030
     -
   * - context SRAM clock pins, mean
     - 4.380
     - 4.376
     - 1.597
     - 1.630
   * - page SRAM clock pins, mean
     - 5.520
     - 5.376
     - 2.003
     - 2.030
   * - clk_cfg registers, mean
     - 5.627
     - 5.376
     - 2.026
     - 2.030
   * - clk_up registers, mean
     - 2.883
     -
     - 1.074
     -

The schedule lands within 0.05 ns of its plan at both corners, which answers
DR-11. The tree itself misses. At the slow corner the clk_core insertion is
4.3 to 5.9 ns against the 3.5 ns cap, and the skew outside the schedule is
1.26 ns against 0.6 ns. The path to a register shows where it goes:

::

   clk_core (in)                         0.08
   clk_core_input  clkbuf_16             0.47
   u_clock_mux_core.u_mux  mux2_8        1.14
   7 delay buffers, 0.21 ns each         2.73
   6 tree levels, 0.38 to 0.53 ns each   5.59

The tree builder balances the register tree against the branches behind the
153 clock gates (tree to gate, the gate and two levels below it) and pays
1.5 ns of delay buffers for it. The clk_cfg tree came out 0.25 ns late at the
slow corner after legalisation moved its delay stages.

Repair and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - after the tree, before repair
     - -1.446
     - -0.376
     - placement estimate; chain 7's scan ports left out
   * - after repair
     - -1.080
     - 0.049
     - 249 hold buffers, 534 cells resized
   * - global route
     - -7.351
     - -1.671
     - overflow 2,444 after 10 rounds

Global routing first overflowed by 60,658 with 0.45 and 0.35 held back on
met1 and met2 and two gcells around each macro, mostly vertical in the
channel between the SRAM columns (x 1,000 to 1,500 um), where the crossbar,
banks, pool and writer sit. With 0.15 on met1 and met2 and 0.05 above, and
the tree's double-spacing rules taken off, ten rounds left 2,444. The
routed clock root net then carries 0.80 pF instead of the 0.15 pF estimated
at placement, so the register tree's first two levels take 2 ns and the
setup misses grow to 7 ns on the page pool's link table.

Antenna repair found 1,974 nets over the ratio and inserted 3,997 diodes,
but its reroute of the 3,282 changed nets had not ended after 20 minutes and
was stopped. This pass has no antenna repair. Detailed routing stops after
its first pass, which takes about 20 minutes here.

Sign-off run
------------

``signoff run signoff/urm.toml -j 14 --record`` ran on the routed database
and GDS, in the func and shift modes at the slow, typical and fast corners,
in 67 minutes, all but a few of them in the kit's DRC deck (4,023 s). Its
verdict was SIGNOFF FAIL. These checks passed on the design, and failed only because the
pending list of the run's start still held a row for them: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, sdc, constrained and exceptions. These
failed on the design, each now with a row in signoff/pending: routing (the
router's first pass left its markers), antenna (no repair in this pass),
drc (9,526 met1 and 3,473 met2 spacing errors lead), lvs (2,220 shorts),
electrical, slack and clocks. Goals passed (8,038 Mb/s), and the run wrote
its figures to runs/signoff.csv, among them 173.0 mW of power (an estimate,
since the SRAMs' power is the planned 8 mW each).

In shift mode the worst hold is -4.16 ns at the slow corner, into the
synchronisers' plain first stages, which scan_clk times against the other
domain's flops, whose tree is 3.6 ns shorter.

Worst setup paths, func mode, ss_100C_1v60, extracted:

::

   clk_core  -9.511  u_context_engine.g_bank[0].u_bank.b2_valid -> u_page_pool.link[676]
   clk_core  -9.392  u_context_engine.g_bank[0].u_bank.b2_valid -> u_page_pool.link[815]
   clk_cfg  -10.737  m_axis_tdata[101] -> scan_out[7]
   clk_cfg   -1.910  u_page_pool.link[89] -> scan_out[2]
   clk_up   -15.655  scan_in[7] -> u_async_fifo.abort_beat[150] (SCD)
   clk_up    +0.543  m_axis_tready -> m_axis_tdata[105]

The clk_core misses come from the tree: routed and extracted, the registers
see their clock 5.29 to 9.22 ns after the port at the slow corner, and the
page pool's link table, whose nine write ports draw from every bank, sits at
the late end. Chain 7's scan ports are timed against clk_cfg in the
functional SDC while their flops run on clk_up, so they cross two unrelated
clocks. Hold misses at the slow corner (-2.11 ns, 1,186 endpoints) are on
scan paths between registers that the routed tree pulls apart.

Clock arrivals, routed and extracted (make clock-report, the whole table in
clock_schedule.rst):

::

   corner  clock     min    mean    max    skew
   slow    clk_core  5.287  6.569  9.219  3.932
   slow    clk_cfg   5.527  5.610  5.735  0.209
   slow    clk_up    2.766  2.903  2.976  0.210
   fast    clk_core  1.963  2.408  3.582  1.619
   fast    clk_cfg   1.987  2.011  2.041  0.054
   fast    clk_up    1.038  1.074  1.099  0.061

Routing: 128,127 markers after the router's first pass (shorts and metal
spacing lead), and 1,226 nets over the antenna ratio. Static IR drop at the
workload's power, fed at both ends of every met5 strap: 0.52% on vccd1 and
0.48% on vssd1, against 3% (an estimate, since the SRAM power is the
planned 8 mW each).

The own checks on the final netlist: the scan shift simulation passes on all
eight chains. The four-state check fails, because scan_out[0] shows the last
flop of chain 0, an async FIFO entry without a reset, and is unknown after
reset. The clock script fails at both corners on insertion, skew, schedule
and the clk_cfg offset. Its hold-buffer share first counted decap cells in
the base (0.16%). Without them it is 0.59% of the standard-cell area.

Next run
--------

* Clock tree: fewer levels and no balancing delay, by building the
  clock-gate branches first and hanging registers on the tree at matching
  depth, and routing the trunk and first levels as planned wires on met4
  and met5 ahead of signal routing.
* Floorplan: spread the logic of the channel between the SRAM columns (lower
  density there, or a wider channel) until global routing ends without
  overflow, then antenna repair and the router's full repair rounds.
* SDC: time scan_in[7] and scan_out[7] against clk_up, and end every chain on
  a flop with a reset.
* Timing repair after global routing, with the extracted figures as the
  reference.

Reproduction
------------

A second build from an empty folder at THREADS=8 gave the synthesised
netlist and every database up to detailed placement byte for byte equal to
the ones this pass started from. The stages after placement ran once each,
in this pass, and were not repeated from an empty folder.
