=========================
Yucamane-URM release 1.0
=========================

Release 1.0 is the hard block ``urm`` as the flow builds it at the tagged
commit, with its hand-off views, for chip integration. It is **not signed
off**. Its sign-off run, route-13 (make signoff and make handoff from an
empty build folder with the flow of commit 54662c4), ended in SIGNOFF FAIL,
and the misses that closure could not remove are listed under Known limits
and in signoff/pending with their figures and causes.

Contents
========

The block reassembles XGEM frames from the four wavelengths' TC blocks and
sends them to the MAC over one uplink.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Contents
   * - channel intakes (4)
     - 32-bit AXI4-Stream inputs with their fragment FIFOs, head windows and
       write slots
   * - page writer and crossbar
     - fragments into the page SRAMs, four lanes with one write port each
   * - context engine
     - four banks, each with its own context SRAM (1,024 contexts in all)
       and a read, forward and write-back pipeline
   * - page pool
     - 128 pages of 64 bytes, the free list and the page link, start lane
       and last word tables
   * - completion queue
     - 32 entries shared by the channels, weighted round-robin between them
   * - uplink reader
     - two page walkers, a 24-word read-ahead queue for each lane and the
       128-bit beat builder
   * - asynchronous FIFO
     - the crossing to clk_up and the 128-bit AXI4-Stream uplink
   * - registers and counters
     - AXI4-Lite on clk_cfg
   * - memories
     - four sky130_sram_1kbyte_1rw1r_32x256_8 (contexts) on the west edge
       and four sky130_sram_2kbyte_1rw1r_32x512_8 (page data) on the east
       edge
   * - test
     - eight scan chains (six on clk_core, one on clk_cfg, one on clk_up),
       scan_clk at 20 MHz, test_mode and scan_en

The ports, formats and registers are in the Yucamane-URM interface
document, the design and its budgets in the Yucamane-URM specification, and
the views and how to connect the block in the Yucamane-URM integration
notes.

Figures
=======

Every figure below comes from route-13, extracted where it is a layout
figure. runs/13-route-13.rst has the run's record and the README the full
table of targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Target
   * - uplink payload rate, slowest workload pattern
     - 8,039 Mb/s
     - at least 8,000 Mb/s
   * - last beat in to first uplink beat, idle
     - 19 cycles measured, 20 at worst
     - at most 20 clk_core cycles
   * - synthesis
     - 88,375 cells, 698,700 um2
     - the specification's unit table
   * - outline
     - 2,667.615 x 2,056.63 um
     - frozen
   * - detailed routing markers
     - 0
     - none
   * - DRC, the kit's deck
     - 0 errors (density not checked)
     - none
   * - LVS
     - clean
     - clean
   * - antenna rule
     - 4 nets over
     - none
   * - setup at ss
     - -1.036 ns (902 endpoints, TNS -143.8 ns)
     - no negative slack
   * - hold
     - -0.051 ns on one input at every corner; shift removal -0.512 ns at ss
     - no negative slack
   * - slew at ss
     - 134 pins over 0.75 ns, worst 0.988 ns
     - none over
   * - clk_core insertion delay at ss
     - 2.266 to 4.594 ns, 1.751 ns of skew outside the schedule
     - at most 3.5 ns and 0.6 ns
   * - clk_core port registers from the mean at ss
     - 1.246 ns
     - at most 0.5 ns
   * - power, workload activity
     - 217.7 mW (estimate, SRAMs at 8 mW each)
     - none stated
   * - static IR drop
     - 0.50% on vccd1, 0.51% on vssd1 (estimate)
     - at most 3% per rail
   * - scan shift, four-state check
     - both pass, all 8 chains
     - every chain shifts, no control output unknown after reset

Known limits
============

* Setup misses by up to 1.036 ns at ss, on the intakes' paths into the
  page writer and the pool's link table, the beat builder and
  m_axis_tready into the uplink registers. At the slow corner the block
  does not run at 77.76 MHz. The ECO stage reached -0.178 ns by its own
  estimate on route-12's routes but is not part of the flow's sign-off run.
* The clk_core tree reaches its latest sinks, the intakes' FIFO entries,
  4.594 ns after the port at ss, against the 3.5 ns cap, and the port
  registers stand up to 1.246 ns from the mean. The chip's tree must match
  the mean arrivals that the integration notes give, and the west inputs'
  hold budget is 0.051 ns short on one bit.
* In shift mode the clk_core and clk_cfg reset synchronisers miss removal
  by up to 0.512 ns at ss, so a reset released while scan_clk runs can
  come out of reset a cycle late in that domain.
* 134 pins exceed the 0.75 ns slew limit at ss, mostly context SRAM inputs
  and the context SRAM clock buffers, and one context SRAM output is 0.2 fF
  over its load limit. 4 nets break an antenna rule.
* Every figure on an SRAM path rests on the typical-only SRAM views and is
  an estimate.
* Two cases of the design review stay open: the completion queue drops
  frames in the review's worst burst with the uplink running (row CQ-1),
  and long frames of 16-byte fragments among short frames are read at
  about 6.7 Gb/s (row U.1, derived, not in the bench).
* The release bars were not run, and the views are not for tape-out.

Reproducing the release
=======================

``make signoff`` and then ``make handoff`` on a clean checkout of the tagged
commit rebuild the database, the sign-off reports, the own checks and the
views. Route-13 started from an empty build folder on a clean clone and
reached its final database in three calls of make, as the flow's last
fixes landed. Each stage was built from inputs whose content is the tagged
commit's, and make redoes a stage only when that content changes. The release bars (``signoff run
signoff/urm.toml --release``) were not run, because the design is not
signed off.
