=============
Design review
=============

The plan was reviewed before any design work against the requirements, with
concrete cases worked through it step by step. Every fault below was shown by
its failing case, and the plan was fixed as stated before the RTL was
written. Rows A to C come from a second reading of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two channels each send a 2,000-byte frame as 125 fragments of 16
       bytes. Every fragment takes a page of its own, so they need 250 of 128
       pages, the intakes wait for pages that only finished frames could
       return, and all four channels stop for good.
     - serious
     - An intake never waits for a page. It cuts the fragment, accepts and
       drops the rest with tready high, and sends the operation truncated, so
       the frame is dropped and its pages return. MAX_FRAME is capped at
       4,096 bytes.
     - test=exhaust, fragments.m
   * - DR-2
     - The reader frees a page every cycle while four failing operations are
       granted in each of two successive cycles. Eight chain releases reach
       B2 with four queue entries free, and four chains are lost with their
       pages.
     - serious
     - The crossbar grants only while the release queue's free entries, less
       the releases that operations in B0 to B2 can still make and the
       reader's push, are at least four. The reader pushes only when one
       entry is left over.
     - test=stall, bank_pipeline.m
   * - DR-3
     - Context 37 has taken the first fragment of a frame when rst_core_n is
       asserted alone. With a sweep that writes IDLE, the rest of the frame
       opens a new one and is delivered without its start.
     - serious
     - The sweep writes STALE, and the first frame of each context after a
       core reset is dropped and counted.
     - test=reset_core, fragments.m
   * - DR-4
     - With the write pointer at 5 and the read pointer at 3, rst_up_n alone
       returns the read pointer to 0 and the up side sends five stale
       entries. Clearing the write pointer instead changes three Gray bits at
       one edge.
     - serious
     - Either reset stops both sides through run flags read across
       synchronisers. Each side clears its own pointers and restarts only
       after the other has seen the stop. The up side forms the abort beat
       itself when the core side is down.
     - test=reset_up, test=reset_core, crossings check of the sign-off run
   * - DR-5
     - Two contexts interleaved on every channel, each 65-byte frame in
       fragments of 20, 20 and 25 bytes, put two lane collisions in every
       frame. The reader takes seven cycles a frame (5.78 Gb/s) against
       6.58 Gb/s in, and the pool fills in about 28 us.
     - serious
     - Each lane has its own read address and read-ahead queue, so a
       collision delays one lane, and the busiest lane over several frames
       sets the rate (five cycles a frame here).
     - test=workload, no drops (its window of this pattern, in step on all
       channels, was held to 6,739 Mb/s by the write port until row R2's
       fix, and carries 8,039 Mb/s since)
   * - DR-6
     - 65-byte frames at full line rate on all four channels with FEC off
       need 20 write slots in 19 cycles, more than the page memory's one a
       cycle.
     - serious
     - A slot never waits for later words, and partial slots of different
       channels share a cycle when their lanes do not overlap. The
       specification derives the burst the intake FIFOs absorb (27 cycles
       from an aligned start, 28 measured), far short of the plan's estimate
       of 150, so the TC block must hold its data during a longer burst. The
       sustained limit needs 0.95 slots a cycle.
     - test=peak
   * - DR-7
     - A page SRAM turned by 90 degrees has its met4 supply bars parallel to
       the met5 straps, so they connect only where a strap happens to lie on
       a bar, about 12% of the time.
     - serious
     - Every SRAM keeps vertical bars (R0, MX, MY or R180). The page SRAMs
       stand in a column, write addresses facing the writer and read
       addresses facing the reader.
     - floorplan check, supply-connection check at global placement, grid
       and macro checks of the sign-off run
   * - DR-8
     - The free list holds one page, head = tail = T. An intake pops T and
       the reader then frees R. The append writes link[T] = R in a page that
       the intake now owns, and head is left stale.
     - serious
     - One anchor page always stays in the list. The list is empty when head
       equals tail, and 127 pages are usable.
     - test=exhaust, bank_pipeline.m
   * - DR-9
     - A dropped 128-byte frame is two pages as one fragment but four pages
       as four fragments of 32 bytes. The bank knows head, tail and bytes but
       not the page count, so the free count drifts by up to two pages a
       drop.
     - serious
     - The pool walks every released chain one page a cycle, appending and
       counting each page.
     - test=exhaust (STATUS reads 123 free pages once idle)
   * - DR-10
     - Fragments A and B of context 4 come from channel 0, with channel 3's
       operation on context 8 granted at the same bank between them. When B
       reads, A's write lands at the same edge and A's value has left the
       write-back register, so B uses stale data and A's pages are lost.
     - serious
     - B3 holds the value written in the previous cycle, and B1 forwards from
       B2 first, then B3, with the matches found in B0.
     - bank_pipeline.m, test=same_context
   * - DR-11
     - The early SRAM clock branch gives about 1 ns at the slow corner and
       0.4 ns at the fast one, so a single planned arrival misses its 0.25 ns
       tolerance by 0.6 ns at one corner.
     - minor
     - The skew schedule states each planned arrival per corner.
     - scripts/clock/clock_report.tcl at both corners; the first tree put
       the context SRAM clocks within 0.05 ns of the plan at both
   * - DR-12
     - The half-cycle read budget used 0.15 ns of setup, but scan flops need
       0.49 to 0.71 ns at the slow corner, and the schedule tolerance and
       clock derate also apply. The window is about 5.4 to 5.6 ns, not 6.3.
     - minor
     - The budget is restated step by step. It still covers the planned
       3.8 ns of logic.
     - placed timing at the slow corner
   * - A
     - A frame whose last fragment never arrives holds its pages until a core
       reset. A few such frames shrink the pool for every channel.
     - serious
     - Ageing sweep operations go through the bank pipeline. An IN_FRAME
       context untouched for three full passes is released on the fourth,
       counted in AGED_DROPS and set to DISCARD.
     - test=ageing
   * - B
     - Each reset asynchronously cleared FIFO flops that the other clock
       domain samples, so a reset could change a pointer or flag in the
       middle of the other side's sample.
     - serious
     - A run-flag handshake between the sides, synchronous clears, and
       exported Gray pointers without an asynchronous reset.
     - test=reset_core, test=reset_up, crossings check of the sign-off run
   * - C
     - After an uplink reset the MAC could join the start of a frame, taken
       before the reset, to the next frame.
     - serious
     - The up side sends an abort beat after every release of rst_up_n, and
       frames lost from the FIFO are counted as drops.
     - test=reset_up
   * - D
     - The walker works through a 10-page chain while the reader frees a page
       every cycle. The release queue fills, then stays one entry short of
       the grant threshold, and the crossbar grants nothing for about 100
       cycles, so every channel's tready falls. test=release_starve on the
       RTL before the fix: tready low for up to 56 cycles, 7,488 of
       8,000 Mb/s in, crossbar_idle_cycles 58.
     - serious
     - The reader hands its pages straight to the free list, the oldest
       chain is spliced whole in the same cycle, and a count pointer counts
       the free pages behind the appends. The queue has 16 entries and takes
       bank chains only. After the fix: no tready low, 7,955 Mb/s in (the
       pace itself), crossbar_idle_cycles 0.
     - test=release_starve (in the run test=stall,release_starve),
       bank_pipeline.m, fragments.m
   * - D.1
     - All four channels on bank 2 and ageing sweeps in the other banks keep
       the queue and the operations in flight at 16. With grants all or
       nothing at four free, the crossbar stops four cycles at a time and a
       channel that loses a conflict waits eight cycles or more.
     - serious
     - The crossbar grants as many operations as there are free entries, up
       to four, a bank held back goes first in the next cycle, and sweeps go
       in only with eight entries available. A stop now lasts one cycle, and
       an assertion in the engine checks it in every run.
     - test=release_starve (ageing beside releases, one bank at full rate),
       assertion in ``urm_context_engine``
   * - D.2
     - At the full input rate a channel brings a word every cycle, so the
       FIFO absorbs less waiting than at 8 Gb/s, and a four-cycle stop makes
       tready fall.
     - serious
     - Stops last one cycle. The specification derives the wait that the
       FIFOs absorb at both rates (two cycles at 8 Gb/s, none at the peak,
       because the write slot round-robin already keeps up to 7 words there).
       A one-cycle stop at the peak needs ageing releases beside heavy
       traffic.
     - test=release_starve, full rate with every fragment released
   * - D.3
     - The first version of test=release_starve released one chain, so it
       could not bring the queue near full, and inferring a stop from tready
       counts conflict waits too.
     - medium
     - The run now adds ageing in all four banks beside releasing traffic,
       and full-rate releases on four banks and on one. The stop limit is
       checked by an assertion inside the engine, and the printed figure is
       called a lower bound. No run brings the grant limit below four, so
       coverage lists the crossbar's held-back branch as unreached and a
       mutant there survives.
     - test=release_starve, assertions in ``urm_context_engine`` and
       ``urm_page_pool``
   * - D.4
     - With the free list empty, an allocation and a returned page in one
       cycle do not both happen, and a returned page is not allocatable at
       once.
     - medium
     - The specification and the interface say that the allocation waits a
       cycle and that the append frees the old anchor.
     - test=exhaust
   * - D.5
     - With three pages the pipeline model's three-entry queue is never
       full, so its overflow check cannot fail, and one bank never pushes
       two chains in a cycle.
     - medium
     - Not enlarged, because the model already takes 246 of its 300 seconds.
       Its reservation invariant fails at once with the rule switched off
       (planted), and the RTL assertions check the four-bank queue in every
       bench run. The specification states what the model leaves out.
     - bank_pipeline.m, bench assertions
   * - D.6
     - The free count was described as the pages from head to C less the
       anchor, which is wrong while C is not the tail.
     - minor
     - It is the pages from the head up to but not including C, as the
       models check.
     - bank_pipeline.m, fragments.m
   * - D.7
     - The list of page owners left out end-of-fragment operations that wait
       or are in B0 to B2.
     - minor
     - Added to the owners.
     - bank_pipeline.m
   * - D.8
     - The one-cycle loop through the reservation count into the grants, and
       the area, were not stated.
     - minor
     - The timing budget lists the grant limit, splice and count pointer
       loops. Synthesis after the change gives 70,808 cells and
       539,467 um2, 3,243 cells and 2.7% of area more than the frozen RTL.
     - synthesis; placed timing not yet rerun after the change
   * - D.9
     - The draft gave STATUS as 0x0000037B without defining bits 9 and 8.
     - minor
     - None needed: the interface defines them (contexts ready, uplink
       running).
     - test=exhaust, test=stall

   * - E
     - A CONTROL clear is taken at a clk_cfg edge and rst_cfg_n is asserted
       half a clk_core cycle later. The asynchronous reset ends the clear
       pulse before clk_core samples it, so the counters keep their counts
       although the port took the write. The same reset changes MAX_FRAME,
       WRR_WEIGHT and AGE_TICK between clk_core edges, where the paths into
       the core are not timed.
     - serious
     - The flops that drive the core (the three registers and the clear
       pulse) have no asynchronous reset and load their reset values at
       clk_cfg edges in the reset. A write that was taken acts once, and
       only its response is dropped.
     - test=reset_writes (on the earlier RTL it read FRAMES_3 = 3 after
       the cut clear, expected 0)

   * - CQ
     - 8 Gb/s in, equal weights, m_axis_tready high. Channel 0 finishes a
       64-byte frame every 20 cycles, and channels 1 to 3 each finish a
       2,000-byte frame just after channel 0's turn. The WRR sends those
       three first (375 cycles), channel 0 finishes 18 or 19 frames
       meanwhile, and about 10 find its 8-entry FIFO full and are dropped
       with the uplink running (8 a round measured).
     - serious
     - The CQ_DEPTH entries are shared, with a linked list per channel, and
       a frame is dropped only when every entry is in use. The crossbar
       grants one LF operation a cycle so that the queue takes one push a
       cycle. Row CQ-1 replaced the shared entries by one per page.
     - test=cq_share (no drops with the uplink running, 116 frames of one
       channel and an uneven load behind a stalled uplink), test=stall
   * - CQ-1
     - With the uplink running, three 2,000-byte frames finish together and
       then all four channels send 64-byte frames at 8 Gb/s. About 75 frames
       wait at once, so 43 are dropped at CQ_DEPTH 32, about 27 at 48 and 11
       at 64. The depth still decides drops on a running uplink.
     - serious
     - The queue keeps each waiting frame at its head page (byte count,
       context and a 7-bit link per page, 128 entries), so it holds every
       frame that the pool can hold and is never full. The banks' queue-full
       drop and CQ_DEPTH are removed. The push is registered beside the
       entries, and the head and link reads take the push register while
       its write is pending, so no cycle is added. The queue alone goes from
       1,273 flops and 50,680 um2 to 4,109 flops and 140,869 um2. This
       departs from the requirements, which plan 48 entries, accept 32 to
       64, and say that the depth sets only how many finished frames wait on
       a stalled uplink. Those two statements cannot both hold, and we chose
       the rule that no frame is dropped while the uplink runs, so the pool
       and not the queue sets how many frames wait.
     - test=cq_share (three 2,000-byte frames at 2 Gb/s a channel, then
       22 frames of 64 bytes on every channel: 91 delivered, none dropped,
       against 37 dropped before), test=stall, reference model
       (test_long_frames_at_two_gigabits_a_channel)
   * - CQ-1.1
     - The requirements plan 48 entries and accept 32 to 64, and say that
       the depth sets only how many finished frames wait on a stalled
       uplink. The queue by head page has 128 entries and the pool sets how
       many frames wait, which the specification did not record as a
       departure.
     - medium
     - Row CQ-1 and the specification's unit section state the departure
       and why it was chosen, and the README's targets list the entries
       against the requirement.
     - specification only
   * - CQ-1.2
     - The 7-bit head register selects in the 128 entries and links, 31
       bits, on the loop from the head through the link read and the
       ten-outcome select back to the head and on the head path to the
       reader. Bit 0 reaches 3,971 loads through 442 buffers in a synthesis
       of the queue alone, and on route-14's placement the pool's 128:1 link
       read lost 3.95 ns to such buffers.
     - medium
     - Eight copies of the head, one for each slice of 16 pages, with the
       keep attribute, and an assertion that each equals the head in every
       cycle. The largest tree is 496 loads under 56 buffers. The queue
       alone (slow corner, ideal clocks, no wires) goes from 4,109 to 4,158
       flops, 16,318 to 16,202 cells and 140,869 to 141,110 um2, register
       to register from 4.92 to 5.24 ns (5.04 ns for the same RTL in
       another statement order), head select to a register from 4.83 to
       4.75 ns and to the head outputs from 5.00 to 4.86 ns. A one-hot head
       read through an AND-OR tree gave 5.58 ns and lengthened the push path
       by 0.8 ns, so it was not taken. Place-25 misses by 0.435 ns at 24
       endpoints of the copies, from the reader's frame store and the push
       register's gate, so the row stays open.
     - the copy assertion in every run; every bench log unchanged;
       place-25
   * - CQ-1.3
     - The sink counts of the specification's clock trees (2,543 ungated
       clk_core flops, 151 gates) predate the queue by head page, which adds
       about 97 clock gates and 736 ungated link flops, and much other
       growth.
     - minor
     - Recounted from the synthesis of commit ad4fc87: 5,348 ungated flops
       and 356 gates on clk_core, at least 2,577 level-A pins, about 20 a
       tap. The tap stage of the insertion budget becomes 235 fF and
       0.31 ns, and a flop at the nominal depth takes 3.58 ns with the
       derate, 0.08 ns over the cap.
     - specification only
   * - CQ-1.4
     - The capacity section bounded a frame's wait at (123 - 1) x 4 = 488
       cycles as if every intake held a spare, but the intakes use their
       spares when the free list is empty, and waiting frames can then hold
       all 127 usable pages.
     - minor
     - The bound is (127 - 1) x 4 = 504 cycles, in the capacity section
       and in row CQ-5.
     - specification only
   * - CQ-1.5
     - Stale text: the queue's unit row still gave 4,145 cells and 47,305
       um2, row CQ still said 32 entries for one channel, a testbench
       comment counted on 32 shared entries, the specification said the
       lone-frame case writes its link in that cycle where the RTL writes
       none, and row CQ-10 said the queue holds no page or context state.
     - minor
     - The unit rows and totals come from the synthesis of commit ad4fc87
       (16,106 cells and 141,245 um2 for the queue), and each statement now
       says what the RTL does.
     - specification only
   * - CQ-2
     - Four channels take the last word of one-fragment frames on four banks
       in one cycle. The LF slot serialises their grants, so the last push
       lands up to three cycles later than the first.
     - minor
     - None in the design. Simultaneous last words of several channels are
       contention, and the page writer already spreads their last slots.
       The slot's holder now goes ahead of its bank's round-robin, so an LF
       operation waits at most three cycles. The aligned rounds measured 5
       to 9 cycles before and 5 to 10 after (one completion of 77 at 10).
       Without contention the 8-cycle budget is unchanged.
     - test=cq_share (aligned rounds), the latency assertion in ``urm`` and
       the LF wait assertion in the crossbar during every run
   * - CQ-3
     - 17-byte frames at 8 Gb/s need two beats each, so the reader sends
       5.3 Gb/s and any queue overflows. Sizes of 17 to 25, 33 to 38 and 49
       to 51 bytes fail the same way.
     - minor
     - None in the design. The interface document expects frames of 64
       bytes or more, where the worst size (65 bytes) needs 8.09 Gb/s of
       beats. The capacity section now states this range. The requirements'
       rate at "any frame size" is therefore not met below 64 bytes, a
       departure that the capacity section records. The workload's pattern
       of 16-byte one-beat frames is below this range, so its rate is
       reported and only its accounting judged (row U.3.4).
     - test=workload (65-byte frames, and the one-beat pattern's
       accounting)
   * - CQ-4
     - Channel 0 holds the LF slot on bank 0 and loses it to channel 1's
       non-LF operation there, while channel 2's LF operation on bank 2 is
       hidden. No LF operation is granted, against the draft's "the others
       wait a cycle".
     - minor
     - The holder's LF operation is now granted ahead of its bank's
       round-robin, so every cycle with grants enabled grants exactly one LF
       operation while any waits. The interface row gives the three-cycle
       bound.
     - LF wait assertion in the crossbar, test=cq_share, test=same_context
   * - CQ-5
     - The draft's 768-cycle wait at the 4,096-byte cap needs 192 pages of
       123, and its "one frame of each other channel" ignored a frame's own
       channel.
     - minor
     - The wait is bounded by the pool, (127 - 1) x 4 = 504 cycles, since
       waiting frames can hold every usable page once the intakes have used
       their spares, and counts every frame ahead.
     - specification only
   * - CQ-6
     - The new entry's index went through the find-first and a binary encode
       into the head, tail and link inputs, about 10.5 ns at CQ_DEPTH 32 and
       12.9 ns at 64. The head read to the reader grew by two mux levels.
     - serious
     - A spare entry is taken from the vacant ones a cycle ahead, so pushes
       use a registered index, and a registered copy of the current head
       index drives the head read (five levels, as before). Static timing
       of the synthesised netlist (ideal clocks, no wires) puts the queue's
       worst path at 7.28 ns against about 12.2 ns required. The queue by
       head page of row CQ-1 has no spare, and its push register keeps the
       page decode off the push path.
     - make synth with static timing of its netlist; placed timing of the
       next full pass
   * - CQ-7
     - The draft's cost of about 3,200 cells did not add up, and 123 entries
       need 7-bit links (39 flops each).
     - minor
     - Replaced by synthesis: 2,649 to 4,128 cells and 35,734 to
       47,394 um2 for the queue alone, and 67,565 to 70,475 cells and
       525,490 to 539,544 um2 for the block. 123 entries would take 4,797
       flops.
     - make synth
   * - CQ-8
     - With 4-page frames on a stalled uplink, 32 frames need 128 pages, so
       the pool truncates first and QUEUE_LEVEL stops near 30.
     - minor
     - Superseded by row CQ-1. The queue is never full, and frames wait
       until the pool runs out.
     - test=cq_share
   * - CQ-9
     - CQ_DEPTH 32 was chosen before the shared queue was synthesised. At 48
       the burst of CQ-1 drops 27 frames instead of 43.
     - minor
     - None at the time. The trial synthesis gave 68,739 cells at 32 and
       69,616 at 48, the requirements accept 32 to 64 after it, and no depth
       in that range cures CQ-1. Superseded by row CQ-1, which removes the
       depth.
     - make synth
   * - CQ-10
     - The protocol models do not state the LF slot, the queue's links or its
       lone-frame bypass, and no test covers the bypass or the worst LF wait.
       Sweeps might compete for a bank.
     - minor
     - A hidden LF operation waits as if offered a cycle later, which the
       models already allow. The queue keeps each frame's byte count,
       context and link at its head page but owns no page and changes no
       context, so the models' checks do not depend on it, which the
       specification now says. Sweeps take only cycles in which
       their bank gets no grant. The crossbar asserts the three-cycle bound,
       and test=cq_share pops a lone frame as its successor is pushed.
     - test=cq_share, LF wait assertion
   * - FP
     - The first layout set each SRAM column 18% of the core width in from
       its edge, so the logic lay in three strips and every large bus
       between them ran through the channels between the SRAMs. Global
       routing overflowed by 60,658 with ordinary layer adjustments.
     - serious
     - The columns stand against the west and east edges, all logic lies in
       one open region between them, and the pins stand in front of the
       channels.
     - global routing of the timing-driven placement before the clock tree
       (0.2 on every layer): no overflow after four extra iterations
   * - FP-1
     - Mux, four inverter levels and level A compute to 3.33 ns at the slow
       corner, 3.49 ns with the 5% derate, so a clk_core sink at the nominal
       depth uses the whole 3.5 ns cap and any later one exceeds it.
     - serious
     - Open. The structure is at its minimum depth for the load, so no net
       may carry much more than its share. The H-tree cuts its pins by load
       and the SRAM branches stay off its nets. On route-13's placement
       clk_core flops reach 2.74 to 3.28 ns at the placement estimate (mean
       3.07 ns), where route-13's tree gave up to 4.17 ns. The routed
       figure is still open.
     - clock-tree step and clock report at both corners
   * - FP-2
     - One clkbuf_8 beside each page SRAM drove clk0 on the west face and
       clk1 at the east end of the north edge, about 1 mm of net, and the
       pins arrived at 3.51 to 3.85 ns.
     - serious
     - Each SRAM clock pin has a clkbuf_8 of its own 10 um out from the pin,
       and a page pin's buffer is a level-A pin of the H-tree. The page pins
       reach 2.73 to 2.87 ns at the placement estimate on route-13's
       placement.
     - clock report at both corners
   * - FP-3
     - clk_up's mux stood on the north edge, so its clock ran from the east
       pin to the north and back, about 2.4 mm further, and its flops
       arrived at 4.33 to 4.85 ns.
     - serious
     - The mux stands at the root of the clk_up tree, the centre of its
       sinks, and the port's wire reaches it through two trunk buffers, so
       scan_clk's branch from the north edge is about 1,050 um long. clk_up
       flops arrive at 2.88 to 3.17 ns at the placement estimate on
       route-13's placement.
     - clock report at both corners
   * - FP-4
     - clk_cfg's four levels carry far lighter loads, so its registers were
       1.35 ns ahead of the clk_core mean and each crossing bit needed about
       0.6 ns of hold delay at the fast corner.
     - serious
     - Each level's inverters are sized down, under a slew floor of
       0.45 ns, until it arrives with clk_core's at the slow corner, and
       delay cells after the clk_cfg mux take up the rest. At the placement
       estimate of route-5 clk_cfg's mean is 3.22 ns slow and 1.21 ns fast
       against clk_core's 3.10 and 1.21 ns, 0.13 ns late at the slow corner
       against the 0.2 ns asked. The routed figure is still open.
     - clock report at both corners, hold on the crossings at sign-off
   * - FP-5
     - The budget table's stage delays did not match the Liberty tables (the
       port 0.09 ns against 0.21 ns, the mux2_8 0.77 ns against 0.92 ns), it
       had no derate or wire delay, and it left out the SRAM branches on the
       pair and tap nets.
     - minor
     - The budget table is recomputed from the ss_100C_1v60 tables with the
       wire, the derate and the SRAM branches.
     - specification only
   * - FP-6
     - With the uplink pins over all five page channels, a pin in the bottom
       channel is about 2.3 mm of wire from the FIFO's output registers,
       which leaves -0.08 ns on the 6.4 ns output budget at the cap.
     - serious
     - The uplink pins stand only in front of the page column's three middle
       channels, at most about 1.8 mm from the FIFO.
     - floorplan check of pin sides, port budgets of the sign-off run
   * - FP-7
     - The early context SRAM clock gains only against the B2 registers,
       which are ordinary clk_core sinks, so the gain ranges from -0.02 to
       +1.12 ns with the tap that feeds each bank's B2 group.
     - serious
     - Open. The read path is judged by its setup slack.
     - setup slack of the B1 read path at sign-off
   * - FP-8
     - A gate with 10 flops within 80 um drives about 53 fF, which gives
       0.167 ns of slew at the typical corner against the 0.15 ns planned.
     - minor
     - Gates drive at most 8 flops.
     - clock-pin slew of the sign-off run after routing
   * - FP-9
     - Scan links between domains and between quadrants of clk_core could
       need up to 2,176 hold buffers at the fast corner, 4.1% of the cell
       area and half of the 8% limit before any functional hold repair.
     - minor
     - Chains stay within one domain and follow the level-A nets. The
       hold-buffer share is measured after repair.
     - hold-buffer share in the clock report after repair
   * - FP-10
     - The scan_en tree is built before the clock gates are copied, so at
       least 539 new SCE pins hang outside it.
     - minor
     - Accepted. repair_design rebuffers the scan-enable leaves that the gate
       copies load.
     - slew, capacitance and fanout checks after clock repair and at
       sign-off
   * - FP-11
     - The draft stated no met4 strap offset for the 30 um strips beside the
       columns, no keep-off at the SRAM pins and no share of the 3% IR limit
       for the block.
     - minor
     - IR drop is judged at the met5 strap ends, where the chip's grid feeds
       the block.
     - IR check of the sign-off run
   * - FP-12
     - The text said that only port wires cross the columns, but each page
       SRAM has six read-address pins, csb1 and clk1 on its outer side, and
       each context SRAM has four read-address pins, csb1 and clk1.
     - minor
     - Text corrected.
     - specification only



   * - R
     - Each channel sends 20-byte fragments of four contexts in turn, so every
       fragment of a context starts in the same lane and an 80-byte frame
       holds 8 of its 20 words there. With the channels in step the
       round-robin reads four such frames back to back, 32 words of one lane
       in 20 beats, about 26 cycles with 6 words of read-ahead against the
       25 in which they arrive. With 200-byte frames staggered the runs are
       50 beats long. The frozen reader carried 7,894 and 6,719 Mb/s of
       8,040 offered and lost 63 frames.
     - serious
     - The specification derives the worst pattern (five-word fragments,
       runs bounded by the pool at 50 beats, read-ahead of 17.8 words). The
       reader's read-ahead grows to 24 words a lane and its descriptor queue
       to 16 pages.
     - test=interleave, run after test=peak (8,041 and 8,045 Mb/s, no
       drops), test=workload
   * - R1
     - Counting 8 Gb/s on payload alone, 17 to 25-byte and some other frames
       under 65 bytes cannot leave at 8 Gb/s at any reader rate, because a
       frame takes whole beats. With the header counted as channel time no
       steady pattern runs the reader short, so the added area rests on the
       convention.
     - serious
     - The convention stays, because the uplink goal is measured on payload,
       and is stated once. The rate is stated for frames of 64 bytes or
       more, as the interface already expects them. Under the header-counted
       reading a 50-beat run at the 9.95 Gb/s peak is still short by 10
       words, so a larger read-ahead is needed either way. No rate runs were
       added for frames under 64 bytes, which the block only delivers.
     - test=interleave
   * - R2
     - The in-step four-context pattern enters at no more than 6.22 Gb/s,
       because the four channels' one-word fragment ends meet in one lane at
       the page writer. A run that asks 8,000 Mb/s of it fails whatever the
       reader does.
     - serious
     - Fixed later in the intake. The row stayed open through the reader's
       change, with the workload at 6,201 Mb/s (6,220 in) and its in-step
       20, 20 and 25-byte pattern of row DR-5 at 6,739 Mb/s, because every
       fragment end stopped its write slot. A slot that ends a fragment now
       carries the next fragment's first words that are in the FIFO, when
       the ending fragment was under way, opened no page in the slot and is
       not dropped, and the spare page is held. The specification derives
       the port's load again: 0.80 slots a cycle for this pattern, and 0.989
       for the worst legal case, 65-byte frames sent whole in step. On
       commit bdb49d5 every workload window carries 8,039 to 8,044 Mb/s and
       the in-step interleave pattern 8,038 of 8,041 Mb/s in. The workload
       gained in-step 16-byte and 16, 16, 16 and 17-byte patterns, the
       second of which took 7,990 Mb/s before the change, and it now fails
       below 8,000 Mb/s, as test=interleave does for its in-step pattern.
     - test=workload (uplink_mbps 8,039, was 6,201), test=interleave, the
       model's write_slots() checks
   * - R2.1
     - An end slot granted in the cycle after a slot of the same channel
       that started a fragment or opened a page finds no spare, although it
       opens no page itself. In worked case 1, channel 0's A4 cannot carry
       B0 to B2. The derivation named only the page-opening end, and its
       bound of 17 words between stops did not hold as written.
     - minor
     - The specification names the second reason. It needs the channel to
       be granted in two cycles running, which happens only when no other
       channel waits, or after a partial partner slot that emptied the FIFO
       or stopped at an end, so a saturated writer never meets it. The page
       count now includes page openings inside a fragment, still at most one
       per 16 bytes.
     - specification; test=workload and test=interleave rates
   * - R2.2
     - 65-byte frames in step at 8 Gb/s keep the writer busy in about 99% of
       cycles. The channel last in the round-robin waits three cycles for
       each of its five slots, its FIFO reaches eight words once or twice a
       frame, and tready falls for a cycle, while the text said that tready
       does not fall at the sustained limit.
     - minor
     - The specification derives the refusals and keeps the sustained rate,
       which is what the requirements ask. The rule before the carry did the
       same, since these frames never carry. test=workload prints the beats
       refused in each window: 243 in the 65-byte window before and after the
       change, none in the other windows after it. A ninth FIFO word would
       avoid them but was not added.
     - test=workload
   * - R2.3
     - Figures and criteria were left stale (the in-step rows of the reader
       table, the interface's pass criteria), and no test was named for the
       carry's cases: no spare at an end, a carried fragment cut in a dry
       pool, errored and badly kept fragments on either side of a carry, a
       cut fragment, an end held by its operation, a carry merged with
       another channel, and rst_core_n in the cycle after a carry.
     - minor
     - The tables and the interface document give the run on f6ff460.
       test=exhaust gained a phase that stalls the uplink until the queued
       frames hold the pool while all channels send 20 and 100-byte
       fragments, and test=errors a burst that carries a bad tkeep beside
       a fragment end. The specification counts, for every case, how often the
       bench runs meet it (from a copy of the RTL with display lines, run
       once outside the flow). A reset in the cycle after a carry is not a
       case of its own: rst_core_n clears the merge and port registers with
       the rest, and nothing written before a core reset is read after it.
       The closest reset to a carry in test=reset_core comes 33 cycles
       after it.
     - test=exhaust, test=errors, test=same_context, test=stall,
       test=reset_core
   * - R2.4
     - The text did not say which beat's tuser a carried start reads. If
       bit 11 counted on any beat, a carried start would miss it on a later
       beat.
     - minor
     - tuser counts on a fragment's first beat only, as the interface
       document states, and the specification now says that a carried start
       reads the same FIFO entry as any start. The bench changes the context
       and error bits of tuser on every later beat, so reading another beat
       fails the frame checks.
     - test=errors, test=stall (carried starts with tuser[11] set)
   * - R2.5
     - The write slot path and the intake's size were not given again after
       the change.
     - minor
     - Synthesis of both commits: the intakes grow from 14,332 to 17,100
       cells (116,224 to 126,185 um2), the flat netlist from 80,561 cells of
       646,518 um2 to 82,549 cells of 653,996 um2. With ideal clocks at the
       slow corner the path into the merge registers goes from 7.39 to
       7.54 ns and the head window loop from 7.24 to 7.47 ns.
     - make synth, the unit measurement and OpenSTA on both netlists; no
       layout run yet
   * - R3
     - The added area moves the frozen outline off its 45% utilisation.
     - serious
     - Fixed in the flow. The outline was frozen with the RTL, and the
       floorplan stage now takes it as given instead of sizing the core
       from 45%, so added cells raise the utilisation at the floorplan
       (47.2% with every change of the second review, a figure the floorplan check
       reports) and leave the die as it is. The review's 52% left the SRAMs
       out of the utilisation.
     - make synth; floorplan check
   * - R4
     - The read side's mux count was understated, and two head words would
       do.
     - minor
     - The count is replaced by the synthesised area. The frozen reader
       already had four head words a lane, not two, and four stay, because
       fragments under 16 bytes, which the block must still deliver, can put
       up to four words of a beat in one lane. The queue is banked so that
       each head needs a 6:1 row select and a 4:1 rotation.
     - make synth, test=errors, test=same_context
   * - R5
     - Runs are not limited to four frames. A channel sending contexts of 5,
       7, 5 and 7 words in turn puts two contexts in one lane, and the
       round-robin reads eight such frames back to back. The pool bound also
       added words to pages.
     - minor
     - The derivation is stated over a period, with this case worked
       (``D >= 1.07 n``, ``n <= 9``, ``D >= 9.6``) and the units of the pool
       bound given.
     - test=interleave
   * - R6
     - The reset behaviour of the reader's larger queues was not stated.
     - minor
     - The existing rules cover them. An uplink stop aborts the frame in
       flight and keeps the following frames queued, and a core reset clears
       every queue and returns every page. The specification now says so for
       the frame queue.
     - test=reset_up, test=reset_core

   * - F
     - The page writer searched for a partner with ``2'(owner + step)``, a
       signed size cast. Yosys read channels 2 and 3 as -2 and -1, out of
       range, so the synthesised writer never paired them, while the
       simulator did. The RTL simulation showed 8,041 Mb/s where the RTL as
       Yosys reads it took 6,221 Mb/s in, and on random requests the two
       readings gave different grants in 2,348 of 20,000 cycles.
     - serious
     - The index is kept as an int, ``(owner + step) % CHANNELS``. Both
       readings then agree on every cycle.
     - make function (the bench on the RTL as Yosys reads it),
       test=interleave
   * - G
     - The placement estimate of the RTL after the release-path change
       misses setup on clk_core by 6.0 ns at the slow corner with ideal
       clocks. The path starts at the pool's tail register, compares head and
       tail for the empty flag, crosses to the intakes, runs through the
       cut and the slot's lanes, the writer's grant and the lane merge, and
       crosses the die again to the write registers beside the page column.
       Wire repeaters take 1.7 ns after the compare and 2.7 ns before the
       write registers.
     - serious
     - The empty flag is registered from the next head and tail, and each
       intake registers no_page from it, so no path leads from the free
       list to the writer in one cycle. The merged writes are registered
       once more beside the page column, which moves every page write one
       cycle later. Nothing seen at the ports changes.
     - make bench, make synth and a slow-corner STA of its netlist, the
       next placement run
   * - T
     - The slow-corner setup report of route-5, the layout run on the RTL
       with row G's fix, after the clock tree and its repair, misses by 1.2
       to 1.5 ns at two endpoint groups. Each intake's head window is reached from
       sN_axis_tvalid, 5.8 ns into the cycle, through the accept gate, the
       FIFO entry write, two 8:1 rotations and the pop mux, about 17 levels
       (15.78 ns against 14.55 ns required).
       The reader's walk page drives the 128:1 muxes of the pool's link,
       start lane and last word tables, and about nine buffer levels on its
       seven bits take 6.1 ns of its loop (16.43 ns against 15.27 ns).
     - serious
     - The head window is built from the stored entries alone, and the
       accepted beat's flags go in through a last 2:1 mux at each position,
       selected from flops and the words taken. The walk page has eight
       copies, each selecting in its own slice of 16 pages, and the
       last-page compare selects between two prepared next pages. Nothing
       seen at the ports changes.
     - an equivalence proof of the block against the RTL before the change,
       run once outside the flow (Yosys, registers matched by name, the
       copies matched to the old walk page), make bench, make synth and a
       slow-corner STA of its netlist, the next layout run
   * - H
     - Route-10's extracted slow-corner setup report misses by 2.22 ns at 14
       endpoints in the banks' B2 registers, on the path from the context
       SRAMs' read data. The data comes late after the falling edge from the
       column at the west edge, and the forward mux, the 13-bit add and the
       length compare then had to fit in what was left of the half cycle.
     - serious
     - The read data goes straight into a B2 read register. The forward
       select, the add and the compare move to a new full-cycle stage B2,
       and the state table and write-back to B3. A write now lands one cycle
       later against its read, so B2 forwards from B3, B4 and B5. The
       release reservation counts B0 to B3. Completion latency becomes
       9 cycles at most, exactly the limit. Apart from that cycle, nothing
       seen at the ports changes.
     - make bench (the latency assertion, test=same_context, test=latency),
       make function, the next layout run
   * - U
     - The extracted slow-corner setup report of route-10 misses by 5.378 ns
       on the reader's walk loop, 56 endpoints: walk page copies, the slice
       muxes of the pool's link, start lane and last word tables, the
       combine, the last-page compare and the next-page select, back into
       the copies. The tables are spread over the logic region, and about
       31 buffers of the loop are wire, so it cannot fit one cycle.
     - serious
     - The metadata read is registered in the reader (``meta_q``), which
       splits the loop into two register-to-register halves. Two walkers
       take turns at the read, each stepping every second cycle.
     - make bench (test=workload, test=interleave), the assertions on the
       walkers' turns and rings, the next layout run
   * - U.1
     - With one walker stepping every second cycle, a frame of 16-byte
       fragments has a page for every beat and is read at half a beat a
       cycle. The interleave run's 80-byte frames of 20-byte fragments came
       out at 6,220 Mb/s, and four of the twelve bench runs lost frames.
     - serious
     - Walker 0 takes the even frames and walker 1 the odd ones, each into
       its own descriptor ring, and the fetchers and the builder change ring
       at each frame's last page. Together the walkers give a page a cycle
       while two frames wait. Long frames of short fragments among short
       frames were estimated to fall to about 6.7 Gb/s when one channel's
       frames have 30 pages of 16-byte fragments and the others' one page.
       The bench measured that mix at 8,038 Mb/s, and row U.3 gives the
       patterns that do fall short.
     - make bench (test=workload, test=interleave, test=same_context)
   * - U.2
     - With the walkers of row U.1 and a frame queue of four, 32-byte frames
       of two 16-byte fragments at 7,955 Mb/s wait longer from pop to
       first words than four frames cover, and the completion queue drops
       eight frames that had to be delivered.
     - serious
     - The frame queue holds eight frames. The WRR run of test=registers
       then keeps up to ten frames of a channel outstanding, because the
       reader holds more of them and the queue must still hold a whole run
       of each channel.
     - test=stall,release_starve, test=registers
   * - U.3
     - Channels 0 and 2 send 480-byte frames of 30 16-byte fragments in step
       and channels 1 and 3 one-page 64-byte frames, 8,040 Mb/s in. A frame
       of channel 1 comes between the two long frames, so by parity both go
       to one walker, which cannot start the second until the first is
       walked. With k pages of the first walked ahead (13 at most), the 120
       beats of each round take 176 - 2k cycles against 149.3 (see the
       specification, Reader rate), and make bench measured
       7,642 Mb/s with frames lost, and 7,165 Mb/s with the 64-byte frames
       in 16-byte fragments.
     - serious
     - Each frame goes to the first walker that is free at its turn, and the
       walker's ring is recorded with the frame in the frame queue. The
       fetchers and the builder follow the recorded ring, each keeping it in
       flops. The second long frame is then walked while the first is
       built, and a round takes about 154 - 2k cycles, as one channel's long
       frames do by parity (8,038 Mb/s). The rings grow to 32 for rows
       U.3.1 and U.3.2. Nothing changes at the ports. Long frames among
       one-beat 16-byte frames are outside the interface's frame range and
       are reported, not judged (row CQ-3).
     - test=workload (the patterns of 480-byte frames), make function
   * - U.3.1
     - Row U.3's third pattern with the long frames not in step, channel 2
       half or a quarter of a frame behind channel 0. The long frame gets a
       walker only when the short frames ahead have theirs, about 20 pages
       ahead of the builder, so it is about 10 pages walked when the builder
       reaches it and the builder waits on it twice a round. A cycle model
       gave 7,943 Mb/s at 480 bytes and 7,440 at 640 with the first free
       walker and rings of 16, worse than parity at 640 bytes.
     - serious
     - Rings of 32. The walker of the short frames behind a long frame then
       runs about one ring ahead, which gives the next long frame enough
       pages. The specification derives the lead needed, ``0.512 p + 4``
       pages, and the ring size (see Reader rate, Page walk). The RTL keeps
       up to 608-byte frames and falls to 8,004 Mb/s at 640 bytes, where the
       pool runs out.
     - test=workload (576-byte frames, half and a quarter behind, 8,041 Mb/s
       each); with rings of 16 the same bench gave 7,589 and 7,439 Mb/s
   * - U.3.2
     - All four channels send long frames of 16-byte fragments, each a
       quarter frame behind the one before. Each frame is walked at most one
       ring (15 pages) ahead, so the builder spends ``2 (p - 15)`` cycles and
       more on it against ``1.244 p``. A cycle model gave 7,962 Mb/s at
       576 bytes and 7,511 at 640, so the reader, not the pool, set the
       limit there.
     - serious
     - Rings of 32, with which the reader holds to about 76 pages and the
       pool sets the limit. The specification now says so for this pattern
       and gives the pool's peak (113 pages at 544 bytes, 120 at 576).
     - test=workload (544-byte frames, 8,045 Mb/s); with rings of 16 the
       same bench gave 7,138 Mb/s with frames lost
   * - U.3.3
     - Frames 5 and 6 both go to ring 0 while frame 4 is on ring 1. While
       frame 5's last beat is held in the beat plan, ring 0's build pointer
       still points at the page where that beat starts, so frame 6's first
       beat would be built from frame 5's last page. Under parity two frames
       in a row never shared a ring.
     - serious
     - When the next frame's ring is the current one, the next frame starts
       at ``plan_next_build``, otherwise at its ring's build pointer. The
       specification states the rule, its timing and an example (see
       Uplink reader).
     - make bench (every run checks each frame's data), the assertions on
       the recorded rings
   * - U.3.4
     - test=workload cannot pass, because its pattern of long frames among
       16-byte one-beat frames stays below 8 Gb/s with frames lost whatever
       the hand-out.
     - minor
     - The pattern stays in the run and is reported (FIGURE
       uplink_one_beat_mbps), not judged. The bench checks instead that
       every frame is delivered whole or counted in DROPS, and that FRAMES
       and BYTES count exactly what was delivered (row CQ-3).
     - test=workload
   * - U.3.5
     - The specification could not be verified from. It gave no reset
       values for the hand-out state, no ring-known state for a fetcher
       waiting for its next frame's walker, no timing for the builder's
       current frame getting its ring while the builder is idle, and no
       assertions in place of the parity ones.
     - minor
     - The specification gives the hand-out registers with their reset
       values, the fetcher's ring-known flag, the builder's ring registers
       loaded from the pointers' next values with the walker's write
       bypassed (known a cycle after the walker takes the frame), and the
       assertions. The idle latency measured 19.16 to 19.93 cycles against
       the 21 stated.
     - test=latency, the assertions in ``urm_uplink_reader`` during every
       run. A probe run outside make bench on six of the runs counted the
       ring sequence 0, 0, 1, 1, 0 69 times, one-beat frames back to back on
       one ring 953 times, and an abort drain ending before a frame on the
       same ring once (test=reset_up).
   * - U.3.6
     - The derivation left out the four cycles from descriptor to usable
       word, which the builder pays on every frame it waits for, so the
       first pattern needs ``k`` of three pages, not one. In the second
       pattern 15 pages are walked ahead, not 16, and the bound of about 13
       pages for ``k`` had no derivation.
     - minor
     - The derivation counts the four cycles and sets ``k`` from the
       walkers' lead over the builder, bounded by the frame queue and the
       ring.
     - test=workload
   * - U.3.7
     - With the first free walker the beat plan's start position chooses
       among two build pointers and ``plan_next_build``, on the reader's
       worst path, and rings of 32 add a mux level to every descriptor read.
     - minor
     - The start select is made from flops only and the added levels are
       budgeted (see Timing budgets, beat plan). On the reader's synthesised
       netlist the beat plan went from 7.68 to 7.89 ns on ideal clocks at
       the slow corner. The rings cost 40,911 um2.
     - make synth, static timing of the synthesised netlist, the next
       layout run
   * - V
     - The same report misses by 1.73 ns at 1,181 endpoints of the reader's
       read-ahead entries. The page SRAMs' read data, which comes after the
       falling edge, runs from the read pins at the east edge of the page
       column across to the 24 gated entries of each lane in half a cycle.
     - serious
     - A 32-bit read register a lane, placed beside the page column, takes
       the data after the falling edge, and the entries take it a cycle
       later. With row H's bank stage it takes the last beat to the first
       uplink beat to 20.89 cycles. That figure is the specification's own,
       not the requirements', so the interface now states at most 21
       cycles. Route-13's placement still showed this class as the largest,
       -3.922 ns at 1,703 endpoints at the estimate (ideal clocks, before
       timing repair).
     - test=latency (at most 21 cycles), make bench, the next layout run
   * - V.1
     - Route-13's placement (ideal clocks, ss, before timing repair) misses
       by 4.209 ns at 816 endpoints from the reader's descriptor release
       pointers into the pool's link table. The freed page went through the
       16:1 descriptor mux and the ring select, across the page column, into
       the write decode of all 128 links in one cycle.
     - serious
     - The reader registers the freed page and its valid, so the pool's
       decode starts from a flop. A page returns to the free list one cycle
       later, which no figure of the interface sees.
     - make bench (test=exhaust, test=stall, test=release_starve and the
       free count of 123 in STATUS), the next layout run
   * - V.2
     - A trial placement of the RTL with rows V and V.1 (ideal clocks, ss,
       before timing repair) misses by 2.409 ns at 32 endpoints and by up
       to 2.2 ns at the B0 registers of every bank, from the release
       queue's count in the pool across the die through the subtraction,
       the grant limit and the bank order into the grants.
     - serious
     - The crossbar takes the pool's free count into a register beside it,
       less the pushes of the same cycle. The register only misses the
       splice of the cycle before, so it never overstates the room, and a
       crossbar stop now lasts at most two cycles instead of one. The
       protocol model still checks the exact count, which the register
       never exceeds.
     - the assertions in ``urm_context_engine`` (room never above the
       pool's count, no three cycles without a grant), make bench
       (test=release_starve, test=stall), the next layout run
   * - W
     - Route-13's extracted slow-corner setup report misses by 1.036 ns from
       channel 0's FIFO count to the page writer's round-robin pointer and
       by 0.914 ns to lane 0's merge register beside the page column. The
       count and the head window pass about 4.5 ns of slot logic in the
       intake (word flags, fragment end, carry, cut and lane rotation)
       before the wire to the writer. On route-13's placement the count
       stands 588 um from the pointer and 1,670 um from the merge register.
       The first path also holds 6.8 ns in a chain of 28 buffers that the
       repair after the clock tree put beside the pointer.
     - serious
     - Each intake registers its slot decision (request, lanes, carried
       lanes, head word flags and cuts), formed at every edge from the
       state that the edge loads. The port's beat picks one of three
       decisions, and the pool's empty flag enters one gate after no_page.
       Slots are offered and granted in the same cycles, so nothing seen at
       the ports changes.
     - the intake's assertion that the register equals the decision of the
       current state, make bench (test=peak with its burst of in-step
       20-byte fragments, test=latency, and test=errors, which cuts every
       channel inside a slot), make synth and a slow-corner STA of its
       netlist, the next layout run
   * - X
     - Route-13's extracted slow-corner setup report misses by 0.870 ns from
       an intake's page close register into an entry of the pool's link
       table (route-12: 33 endpoints at -0.862 ns, and 47 at -0.721 ns from
       the reader's descriptor pointers through its freed page). Every
       intake and every bank had a write port of its own on all 128
       entries, ten link ports and four metadata ports, and their decode
       was 37.8% of the logic region's wire in route-9's placement.
     - serious
     - The page closes wait in a 16-entry queue and the bank links in a
       4-entry queue inside the pool, written one and two a cycle, and the
       pool registers the reader's freed page. Five link ports and one
       metadata port remain. The crossbar grants nothing while two or more
       closes are queued, so every close and link lands before its page is
       read (bounds and proof under Link table write ports). STATUS counts a
       page the reader frees one cycle later. Open: the hold can make an
       operation wait three cycles with four channels exactly in step in
       16-byte fragments, which may lower tready at 8 Gb/s beside a writer
       wait of three cycles (not shown in the bench).
     - make bench (the pool's read-after-write assertions in every run),
       make function, bank_pipeline.m, make synth, a placement estimate
       (the page close, bank link and reader paths now pass, the unchanged
       splice path misses by 1.076 ns), the next layout run
   * - Y
     - Route-13's extracted slow-corner setup report misses by 0.928 ns from
       m_axis_tready to m_axis_tkeep[0] and the other uplink port registers.
       The east pins stand beyond the page column. tready ran to the FIFO's
       read logic, selected between the abort beat and the entry on offer
       for all 158 port registers and their load, and came back within the
       6.0 ns that the 6.4 ns input delay leaves.
     - serious
     - A two-beat output slice at the port: the port registers and a
       holding register, whose empty flag is the ready that the FIFO read
       logic sees. A fetch pointer selects the entry on offer, and the read
       pointer that crosses to the core side still counts the beats taken
       by the MAC. tready now meets 25 flops and two clock gate enables of
       the slice, each through one select, where it reached 184 endpoints.
       After the placement repair its worst slack is +1.820 ns, where
       route-13 had -1.049 ns at that stage. Nothing seen at the ports
       changes.
     - make bench (test=latency, test=reset_core, test=reset_up and the
       runs with random m_axis_tready, against the beat-hold check), the
       slice assertions in ``urm_async_fifo``, make function, make synth
       and a slow-corner STA of its netlist, the placement estimate, the
       next layout run
   * - Z
     - Route-13's extracted slow-corner setup report misses by 0.853 ns at
       128 endpoints of the reader's beat register, from the read-ahead
       head pointers (route-12 missed by 1.145 ns on the same class). The
       head's low bits were compared with each bank number and its row
       stepped with a wrap, and the result fanned out to the 6:1 row muxes
       of 16 banks of 32 bits. That took about 5 ns with its wire buffers,
       ahead of the row mux, a 4:1 rotation, the word select and the keep
       mask.
     - serious
     - The rows of the next head are decoded one-hot into flops in every
       cycle, both outcomes of the take from flops, and the take only
       selects. The rotation folds into the word select. No cycle is added
       and nothing seen at the ports changes. No cycle is freed either, so
       row V's 21 cycles stand.
     - make bench (every run's log as before, cycle for cycle), an assertion
       that the rows follow the head, make function, make synth and a
       slow-corner STA of its netlist, the next layout run
   * - AA
     - Route-14's placement (ideal clocks, ss, before timing repair) misses
       by 2.060 ns at 12 endpoints from the reader's ``plan_last`` to
       ``plan_need``, and the same start reaches ``plan_index`` at
       -1.358 ns, ``plan_next_build`` at -1.213 ns and ``plan_next_word``
       at -0.900 ns. From ``frame_read``, through the next frame's byte
       count, it misses by 1.275 ns into ``plan_next_build`` and 0.375 ns
       into ``plan_valid``. The frame change (the ring compare and the 3:1
       start select) stood in front of the four 32:1 descriptor reads and
       took 4.0 ns with its buffers before the first descriptor mux, where
       the path from ``plan_next_build`` arrives at 2.2 ns and still misses
       by 0.463 ns.
     - serious
     - The position that the next plan starts from is held in flops, which
       every edge loads from the state that the same edge loads. The frame
       change, the start select and the frame entry reads move behind the
       placement into those flops, and the descriptor reads start from
       them. No cycle is added between frames and nothing seen at the ports
       changes. On make synth's netlist (ideal clocks, slow corner) the
       worst path into ``plan_need`` goes from 8.22 to 7.56 ns, and on the
       reader's own netlist from 7.81 to 7.49 ns. The position takes 27
       flops, and three ring flops that only fed the old position select
       (``build_ring_known``, ``next_ring``, ``next_ring_known``) now serve
       the assertions alone and leave the netlist. make synth gives 86,548
       cells of 723,733 um2 against 87,070 of 722,674. Route-15's placement
       of the RTL before the change has the class at -2.517 ns, and the
       path from ``plan_next_build``, which has no frame change in front,
       at -0.575 ns. The change was not placed.
     - make bench (every figure as before, ``bench_cycles`` included), the
       assertion that the flops equal the position formed from the present
       state, make function, make synth and a slow-corner STA of its
       netlist, the next layout run
   * - CT-1
     - The latest clk_core sink reached 3.359 ns at ss on global routes
       (``g_channel[1].u_intake.page_close[18]``). Route-13 rose by 0.111,
       0.138 and 0.362 ns (earliest, mean, latest) from its global-route
       estimate to extracted, which puts this sink at 3.50 to 3.72 ns. The
       flow's layer values are for minimum width, so the wide rule's extra
       capacitance is not in the estimate.
     - serious
     - Not in the flow (tree-5, below). Mostly through CT-2. Open: at the placement estimate the latest sink
       is 3.215 ns (3.279 before), but on the global routes of the repaired
       database it is 3.421 ns, under a sub-quadrant cell of quadrant 2
       that drives 229 fF of wire over 805 um.
     - the run record of tree-5, clock report at both corners on global
       routes; extracted figures wait for the next layout run
   * - CT-2
     - Skew outside the schedule 0.619 ns at ss on global routes. The bank
       inverters were hung on quadrant nets after the cut by load, two
       banks each on quadrants 0 and 1 and none on 2 and 3, so quadrants 0
       and 1 carried 124.9 fF of pins and 351 to 375 fF of wire (out at
       1.488 and 1.520 ns, taps at 2.795 to 2.815 ns) against 81.7 fF and
       206 to 239 fF (1.386 and 1.365 ns, taps at 2.450 to 2.490 ns). The
       page SRAM pins were the earliest sinks outside the schedule (lane 3
       clk1 at 2.740 ns), since a clkbuf_8 drove one pin in 0.35 ns where a
       gate at the same level takes 0.53 ns.
     - serious
     - Not in the flow (tree-5, below). A fifth clkinv_16 beside the quadrant cells on the trunk's last net
       feeds the four bank inverters, so no quadrant carries a bank. The
       page pin buffer is a clkdlybuf4s15_2 (about 0.48 ns at ss). The quadrants now carry 81.7 fF of pins each.
       Open: skew 0.463 ns at the placement estimate, but 0.618 ns on global
       routes, now between flops (2.803 to 3.421 ns).
     - clock report at both corners, at the tree stage and on global
       routes
   * - CT-3
     - The bank branch nets had no rule, so the context schedule depended
       on their routing: 177 to 296 fF of wire on default global routes
       against 169.5 fF at the estimate, and bank 1 clk0 landed +0.276 ns
       from its plan, mostly from its own net.
     - serious
     - Not in the flow (tree-5, below). The branch from the root and each bank's branch take the rule, and
       their cells are held with the others. Open: the branch from the root carries 499 fF of
       wire over 2,182 um, and on global routes the context pins come 0.21
       to 0.35 ns after their plan at ss (+0.120 ns at ff), so the schedule
       misses at ss.
     - clock report (schedule) at ss and ff on global routes
   * - CT-4
     - The cells on the rule's nets went back to PLACED at the end of the
       global route stage, so the diode stage (whose antenna repair
       legalises and routes globally again, where route-13 met GRT-0183 on
       a clock net), the diode round and the ECO could move them and
       reroute the nets with the rule.
     - serious
     - Not in the flow (tree-5, below). The cells stay FIRM from the global route to the final stage, which
       releases them. Every stage finds them from the nets that carry a
       non-default rule, not by name. 150 cells on 50 nets are held in the global
       route, shift hold and diode stages.
     - logs of the global route, shift hold and diode stages; the ECO
       stage is not covered yet
   * - CT-5
     - Shift-mode hold at ff on global routes was +0.037 ns from
       ``u_async_fifo.read_gray[1]`` (clk_up, 1.195 ns through the scan
       branch) to ``u_sync_read_gray.stage_meta[1]`` (clk_core, 1.379 ns
       under quadrant 1), and +0.039 ns from scan_in[3] to
       ``ahead_entry[1158]/SCD``. The functional constraints time no hold
       on these paths, so nothing repaired them, and route-13 lost about
       0.07 ns of hold from this estimate to extracted.
     - serious
     - Not in the flow (tree-5, below). A hold repair with the shift constraints and the 0.12 ns margin
       runs after the global route stage in a session of its own. It keeps
       off the nets into pins with under 1.5 ns of functional setup slack
       at ss and the output nets. On the global routes of tree-5's repaired
       database shift hold at ff went from -0.022 to +0.121 ns with 23
       buffers.
     - shift hold stage log; shift-mode hold at sign-off
   * - CT-6
     - Functional hold stopped at +0.016 ns on global routes with
       RSZ-0064 against the 0.12 ns margin. Route-13 had +0.120 ns there
       and still reached -0.020 ns extracted at ff.
     - minor
     - Not in the flow (tree-5, below). The endpoints left were the scan inputs into the first flops of
       their chains (scan_in[3] into ``ahead_entry[1158]/SCD``, +0.029 ns
       of hold with 0.64 ns of setup at ss under the 10.3 ns north
       budget). The resizer's hold buffer, dlygate4sd3_1, takes 1.2 to
       1.3 ns at ss, more than that setup slack. A second hold pass without
       the delay cells buffers them with cells of about 0.3 ns. In tree-5's global route stage the first pass
       stopped at +0.070 ns and the second reached +0.122 ns.
     - global route stage log, hold at sign-off
   * - CT-7
     - The rule's name pattern missed scan_clk's 1,050 um branch and
       clk_up's root net. In the functional mode the scan branch is a data
       net that repair can buffer (route-12 did), and the shift balance can
       only add delay.
     - minor
     - Not in the flow (tree-5, below). The tree stage gives the rule to the nets it builds, the scan
       branch and every mux output included, and the scan branch is marked
       untouchable until the global route stage's shift balance. 50 nets take the rule and 150 cells are held
       (tree-4's name pattern held 135 and missed the scan branch).
     - tree and global route stage logs
   * - CT-8
     - Bank and page buffer numbers followed the order of the database's
       instances, not g_bank and g_lane, and the bank inverter's side was
       chosen against half the die, where the plan says east.
     - minor
     - Not in the flow (tree-5, below). The macros are found by their generate names, the buffers are
       numbered after the bank or lane, and the bank inverter stands east
       of its macro.
     - tree stage log (four banks and four lanes found by name)
   * - CT-9
     - The budget table's tap row said about 17 pins and 155 fF, where 4,528
       pins sit on 128 taps (about 35 each) and the taps carry 79 to 198 fF
       of pins and 126 to 187 fF of wire at 0.30 to 0.38 ns. The plan
       quoted the 0.55 ns skew and 0.22 ns cap margin of the placement
       estimate and left out the skew miss on global routes.
     - minor
     - Not in the flow (tree-5, below). Text and table corrected (Clock trees, Skew schedule).
     - specification only
   * - CT-10
     - On route-17's global routes the latest clk_core sink is 3.929 ns at
       ss and the mean 3.493 ns. Its trunk is 916 um long, and the trunk
       builder's step of 900 um put a second clkbuf_16 on it, 0.51 ns at ss
       at the placement estimate, where the plan has one buffer driving the
       whole trunk and the four quadrant inputs.
     - serious
     - The step is 1,000 um, so the clk_core trunk has its one buffer again
       (tree-6). At the placement estimate every clk_core sink moves
       0.20 ns earlier (latest 3.615 to 3.412 ns, mean 3.370 to 3.166 ns at
       ss), the skew stays at 0.585 ns, and the trunk's slew is 0.49 ns.
       On the repaired global routes the latest sink is 3.586 ns against
       3.929 ns and the skew 0.713 against 0.813 ns, and setup after the
       repair -0.193 against -0.306 ns. Open: the cap by 0.086 ns and the
       skew by 0.113 ns at ss, at the intakes' FIFO entries.
     - clock report at both corners at the tree stage and on global routes
       (tree-6); extracted figures wait for the next layout run
   * - CT-11
     - On tree-6's repaired global routes at ss the latest clk_core sinks
       are channel 1's intake FIFO entries at 3.586 ns, 0.31 ns after the
       mean of 3.278 ns (route-17 extracted: 4.084 against 3.498 ns, over
       the 0.5 ns window of port registers). Their quadrant net, the
       south-west one, drives two pair cells and the inverters of banks 0
       and 1 over 1,538 um with 351 fF of wire, 0.244 ns of wire delay and
       a 0.676 ns slew at its loads, and its pair cells come 0.23 to
       0.37 ns after those of the east quadrants, which carry no bank.
       Two more clkinv_16 on the trunk's end for the banks made the
       quadrant outputs 0.03 to 0.15 ns later, so the banks cannot leave
       the quadrant nets on cells of that kind.
     - serious
     - The clk_core trunk is driven by a clkinv_16, and the top level is
       eight clkbuf_16 at the root, one for each pair cell, whose 7.5 fF
       inputs put 75 fF on the trunk's end with two clkbuf_16 bank roots
       beside them, against 153 fF for the four quadrant inverters. The
       bank inverters hang on the bank roots, whose nets took the
       clock_trunk rule up to route-20, and the clk_cfg delay step takes the largest
       delay cell that fits its gap (tree-7). At the placement estimate at
       ss, clk_core outside the schedule is 2.590 / 2.813 / 2.962 ns
       (tree-6 2.827 / 3.166 / 3.412 ns), the skew 0.372 ns (0.585 ns), the
       schedule error at most -0.156 ns and clk_cfg +0.049 ns. On global
       routes before the stage's repair it is 2.663 / 2.890 / 3.030 ns
       with 0.367 ns of skew, the latest FIFO entry at 3.025 ns, the
       schedule error at most -0.177 ns and clk_cfg +0.093 ns, and every
       item passes at ff. On the repaired global routes, once the shift
       hold step's incremental route left its overflow to the router, it
       is 2.167 / 2.896 / 3.058 ns with 0.388 ns of skew, the schedule
       error at most -0.129 ns and clk_cfg +0.087 ns, and ff passes.
       Setup after the repair is -0.339 ns (tree-6 -0.193 ns). Not routed
       in detail.
     - clock report at both corners at the tree stage and on repaired
       global routes (tree-7); an extracted run
   * - CT-11.1
     - The congestion report written when tree-7's stage stopped lists
       three overflowing edges, and each carries a rule net
       (clock_core_bank_root_1_net beside context bank 2's halo near
       (542, 1,383) um, clock_core_quadrant_1_net and its pair net near
       (797, 849) um), while the five shift hold buffers stand near
       (1,487, 1,380) um. Tree-7 adds about 6,960 um of rule wire at the
       top level and bank root nets of 1,528 and 1,175 um.
     - serious
     - Open. Move the bank inverters and the bank roots' vertical run
       away from the halo, or trim the rule wire at the top level, and
       run the stage again.
     - global route stage with no overflow and no rule net in its
       congestion reports
   * - CT-11.2
     - The three incremental routes of the global route stage now leave
       their overflow to the detailed router (-allow_congestion), and no
       step counts it, so the overflow passes without a figure.
     - serious
     - Open. Count the gcells over capacity after each incremental route
       in the stage log and the run table, or fail the stage when any is
       left.
     - stage log and run table of the next global route stage
   * - CT-11.3
     - Every context SRAM pin is early at ss on tree-7 (-0.054 to -0.156
       ns at the estimate, -0.129 ns on the repaired global routes).
       Under tree-6 the worst pin moved from -0.226 ns on global routes
       to -0.304 ns extracted (route-18), which would put tree-7 near the
       0.25 ns limit. The north and south bank roots drive 1,175 and
       1,528 um.
     - serious
     - Open. Centre the branch about 0.1 ns later at ss and make the two
       roots' nets equal by placement, with ff kept inside its window.
     - clock report schedule at ss and ff, on repaired global routes and
       extracted
   * - CT-11.4
     - clk_cfg stands +0.087 ns from the clk_core mean on tree-7's
       repaired global routes, and route-18 moved it by about -0.25 ns
       from that estimate to extracted. The delay step stops when no
       table cell fits the gap, which can leave clk_cfg up to 0.15 ns
       early, the way extraction moves it.
     - serious
     - Open. Aim the step at a late target from the measured drift,
       choose the cell that brings the gap nearest zero, and measure
       after legalisation.
     - clock report at ss and ff, extracted
   * - CT-11.5
     - In shift at ff the path from u_async_fifo.read_gray[2] (clk_up)
       into u_sync_read_gray.stage_meta[2] (clk_core) has +0.021 ns of
       hold on tree-7's estimate, and the shift hold step takes only
       clk_up data pins. Route-18's sign-off failed this path by 0.018
       ns.
     - serious
     - The step also takes the first stage of each synchroniser on the
       clk_core side, judged at the corner where hold is least. On
       route-20's tree database it buffered read_gray's four first stages
       (0.045 to 0.140 ns at the estimate) until every data pin had 0.2 ns.
       Open until a routed run is extracted.
     - shift-mode hold at ff on global routes, extracted and at sign-off
   * - CT-11.6
     - clock_core_bank_root_0_net runs 1,528 um, and the bank inverters
       see 0.508 ns of slew at ss at the estimate, above the flow's 0.45
       ns floor.
     - minor
     - Open. Shorten the net or size its driver from the global-route
       figure.
     - slew at the bank inverter inputs on global routes and extracted
   * - CT-11.7
     - The clock report and the flow's arrival measure accept a rising
       sink pin from either clock edge, so an inverted sink would pass
       both. Polarity was checked by hand on tree-7 (every register and
       SRAM clock pin in both modes).
     - minor
     - Open. Fail the report when a sink's rising edge comes from a
       falling clock edge.
     - clock report on every run, in both modes
   * - CT-11.8
     - A trunk over 1,000 um gets a second clkbuf_16 with only a log
       line, and each bank root's side is chosen by the bank inverter's y
       against the root's, with bank 2's inverter 80 um north of it.
     - minor
     - Open. Fail the tree stage when the clk_core trunk has more than
       one cell or a bank root does not get two banks.
     - tree stage log
   * - CT-11.9
     - The plan and the route-18 record compared tree-7's global routes
       before its repair with tree-6's after it.
     - minor
     - The route-18 record and tree-7's record now give the repaired
       figures (3.058 ns, 0.388 ns). The plan's sentence is open.
     - clock report on the repaired global routes
   * - CT-11.10
     - The clock report's comment says the plan is computed from the
       levels, while the code uses fixed offsets of -0.6 and -0.25 ns,
       and the ff offset prints as -0.2.
     - minor
     - Open. Correct the comment and print two decimals.
     - report at ff
   * - CT-11.11
     - Tree-7's eight top-level nets run 537 to 1,202 um, and the pair
       inputs see the edge 1.236 to 1.352 ns after the port at ss, 0.116
       ns of the 0.388 ns skew.
     - minor
     - Open. If the extracted skew passes 0.55 ns, size the buffers on
       the short nets down.
     - extracted skew at ss
   * - AB
     - Route-14's placement (ideal clocks, before timing repair) misses by
       1.814 ns from the pool's head register into an intake's slot request,
       by 1.556, 1.186 and 0.713 ns into cut_slot, cut_now and no_page, by
       1.452 ns at 29 endpoints from an intake's slot request through the
       writer's grant into the slot decision, and by 0.129 ns from an op
       register through the crossbar's op_ready into a slot request. The
       head's select lines took 4.0 ns of buffers to fan out to the 128:1
       link mux before the compare with the next tail, and the empty flag
       then spent 2.9 ns on the wire to the intakes. The grant loop's 39
       cells lie in an area of 120 by 290 um, so its depth is logic: the
       grant selected the next state, and the whole decision followed it.
       Route-15's placement of the RTL of commit 70539c8 misses by 2.217 ns
       on the grant loop and by 2.329 ns on the op path.
     - serious
     - The pool keeps the head also one-hot, reads link[head] through an
       AND-OR tree and leaves the next tail out of the empty flag, since an
       append always leaves a page to give. Each intake forms its decision
       for both outcomes of the writer's grant and of the pool's grant, and
       op_ready enters after the selects. Nothing seen at the ports changes.
       Open: the op path stays long before the intake, where op_valid_next
       is formed 13.31 ns into the cycle in route-15, and two mutants of the
       new decision logic survive make function (see RTL freeze).
     - make bench (every run's log as before, cycle for cycle, but for
       test=exhaust's new episode of page waits at a crossing), assertions
       on the one-hot head and the next empty flag, make function, make
       synth and a slow-corner STA of its netlist, the next layout run
   * - AC
     - Route-14's placement (ideal clocks, ss, after the placement's repair,
       before timing repair) misses by 1.016 ns at 71 link entries from the
       release queue's read pointer. The pointer's fan-out to the 16:1 read
       of the oldest entry took 3.4 ns, the read 1 ns, the wire to the table
       2.3 ns, and the append select and the fan-out to 128 entries the rest.
     - serious
     - The oldest chain is held in a register with a not-empty flag,
       loaded from the second entry when two or more are queued and
       otherwise from the first chain pushed in the cycle. The splice takes
       the same chain in the same cycle, so nothing seen at the ports
       changes, and every bench log is the same as on commit 70539c8. On
       the synthesised netlist (slow corner, ideal clocks) the read pointer
       no longer reaches the table and the oldest chain register has 8.304
       ns of slack into it, against 5.397 ns from the read pointer on
       commit 70539c8. The worst path into the table is now the close
       queue's, at 5.117 ns (5.750 ns before on the same logic).
     - assertions in ``urm_page_pool`` (register equals the oldest entry,
       flag equals a non-empty queue), make function, make synth and a
       slow-corner STA of its netlist, the next layout run
   * - AD
     - The same placement misses by 1.254 ns at five bits of the completion
       queue's current head copy and by 0.932 ns at the current channel,
       from a bank's B3 valid. After the state table and the per-channel
       select the push crossed the die at 4.0 ns and then passed the level's
       add and subtract, its zero test, the next-channel search and the
       head select, about 20 gates. The 9-cycle budget leaves no cycle to
       register the push. Route-15's placement of commit 70539c8 gives
       -1.966 and -1.571 ns on the same paths.
     - serious
     - The next channel, its head index and the turn count are formed from
       registers for each of the ten cases of pop and push, and the pop and
       the push select among them at the end (see Completion queue and
       weighted round-robin). No cycle is added. On the synthesised netlist
       the head copy goes from 3.838 to 5.661 ns of slack, the channel from
       4.008 to 6.235 and the reader's pop into the queue, which route-14
       passed by only 0.162 ns, from 4.518 to 7.576. Every bench log is the
       same as on commit 70539c8.
     - the queue's head copy assertion, test=latency and the completion
       latency assertion (at most 9 cycles), test=cq_share, make function,
       make synth and a slow-corner STA of its netlist, the next layout run
   * - AE
     - Route-15's placement (slow corner, ideal clocks, before timing
       repair) misses by 4.430 ns from a lane fetcher's ring flag into its
       ring-known flag, and by 4.358, 4.284 and 3.488 ns into its ring, its
       frame and its ring positions (24 endpoints), 2.355 ns into its line
       and 1.667 ns into the page read address. The ring flag chose the
       lane's position in that ring, which addressed a 32:1 read of 14-bit
       descriptors spread over the ring's flops. The has-word and final
       compares on the result, the issue and the advance then went back
       into the fetcher, all in one cycle, and 22 wire buffers took
       7.07 ns of the path's 16.21 ns.
     - serious
     - Each fetcher holds the descriptor at its position in each ring in
       flops, and the ring flag only selects between the two. The 32:1
       reads are made a descriptor ahead from the position registers, and
       the advance only chooses whether a head takes its read. A descriptor
       that the walker writes in the same cycle is taken from the walker.
       No cycle is added and nothing seen at the ports changes. On make
       synth's netlist (ideal clocks, no wires) the worst path from the ring
       flags goes from 4.492 ns of slack on commit e2a33e6 to 5.799 ns with
       the heads, and it now ends in a head. make synth gives 87,177 cells
       of 729,392 um2 against 86,548 of 723,733 on that commit.
     - make bench (every run's log as before, cycle for cycle), an assertion
       that each head equals its descriptor, make function, make synth and a
       slow-corner STA of its netlist, the next layout run
   * - AF
     - Place-16's placement (slow corner, ideal clocks, before timing
       repair) misses by 4.331 ns from the walkers' write pointer
       ``descriptor_write`` into a fetcher's ring flag, and by 3.608, 3.012,
       2.681 and 0.353 ns into its ring-known flag, its frame (4
       endpoints), its heads (28) and its ring positions (3). The pointer,
       the heads and the positions are placed near y = 400 um, the ring
       flags and
       ``frame_ring`` near y = 1,450 um. The pointer's compare with the
       lane's position gave the valid flag, which went north to meet the
       credit, came back south for the advance and went north again into
       the ring flag. 27 wire buffers took 8.91 ns of the path's 16.48 ns.
     - serious
     - Each fetcher keeps in flops a flag for a descriptor at its position
       and one for a descriptor after it in each ring, its own valid flag,
       the next frame's ring and walker flag, and its reads in flight. Each
       next value is formed for every outcome of the walker's write and the
       advance, which select last (see Uplink reader). The write pointer
       only feeds the flags' data inputs. No cycle is added, nothing seen at
       the ports changes and every bench log is the same as on commit
       ccaac49. On make synth's netlist (slow corner, ideal clocks) the ring
       flag goes from 5.146 ns of slack to 6.998 ns, the ring-known flag
       from 5.227 to 6.974 and the frame from 5.647 to 6.938. The heads keep
       5.670 ns (5.740 before), now from the ring flag, and the write
       pointer's worst path into a fetcher register, through the walker's
       step, has 6.601 ns. make
       synth gives 90,181 cells of 748,413 um2 against 91,065 of 748,099.
     - make bench (every run's log as before, cycle for cycle), assertions
       that the flags, the valid flag, the next ring and the in-flight count
       equal what they replace, make function, make synth and a slow-corner
       STA of its netlist, the next layout run
   * - AG
     - Place-16's placement (slow corner, ideal clocks, before timing
       repair) misses by 2.468 ns at 12 endpoints from the reader's
       ``position_ring`` into ``plan_need``, by 2.462 ns from the position's
       build pointer (named ``page_slot`` by synthesis) back into itself, by
       2.101 and 2.061 ns into ``position_ring`` and the other position
       flops, by 1.587 ns into ``beat_remaining_next`` and by 1.016 ns into
       ``plan_index``. The ring flag fanned out through eight buffers in a
       chain (5.1 ns) and the build pointer through five (3.9 ns) to the
       selects of the four 32:1 descriptor reads of both rings. The
       boundary chain followed, and then 2.2 ns of wire, because the rings
       stand at the south edge (y 15 to 655 um) and the plan registers
       beside the read-ahead queues (y about 1,490 um). From
       ``read_gray_at_write`` through the FIFO's Gray decode, the full
       compare and the take, the position missed by 1.300 ns.
     - serious
     - The start lane and last word of the four pages from the position
       are held in flops (``position_page``), and the placement starts from
       them. The 32:1 reads are made from registers, four slots past the
       window in the position's ring and at the start of the next frame in
       the other, and the window either moves along by the plan's step or
       takes the other ring's read. A slot written by the walker in the
       same cycle is taken from the walker. The FIFO's full flag compares
       ``read_gray_at_write`` with a registered Gray value of the write
       pointer less eight, so the take no longer waits for the decode. No
       cycle is added and nothing seen at the ports changes. On make synth's
       flat netlist (ideal clocks, no wires) the plan registers are reached
       at 7.15 ns against 8.08 ns on commit ccaac49, the position flops at
       8.06 against 8.37 ns, and ``read_gray_at_write`` reaches the reader at
       7.52 against 8.37 ns. The descriptor flops no longer reach the plan
       registers, and the worst path left is the placement itself, from the
       position's word through the boundary chain and the step into the
       window. make synth gives 91,969 cells of 753,767 um2 against 91,065
       of 748,099 um2. The change was not placed.
     - make bench (every run's log as before, cycle for cycle), assertions
       that the window equals the ring at every written slot, moves only by
       the plan's step and loads from the new position's slot, and that the
       FIFO's full flag equals the decoded one, make function, make synth
       and a slow-corner STA of its netlist, the next layout run
   * - AH
     - Route-17's sign-off (extracted, ss) misses setup by 1.324 ns at 131
       endpoints from an intake's ``op_valid`` and ``op`` into a bank's
       ``b0_bytes``. Its placement (slow corner, ideal clocks, before
       timing repair) misses by 2.043 ns from ``op`` into the slot
       request, by 1.396 and 1.364 ns into B0 (``b0_has_pages``, 46 bits
       of ``b0_bytes``), by 1.277 ns into the context read address (30)
       and by 0.888 ns from ``no_page`` into the slot decision (30). On
       the worst path the LF bit of channel 0's operation reaches the
       crossbar at 1.60 ns and op_ready leaves it at 10.72 ns, after 31
       cells in a row: the LF slot's search from an encoded pointer and
       the requests (14), the bank order from ``first_bank`` (3), the
       count of grants against the limit, bank by bank (9), and the
       round-robin from each bank's encoded last winner (5). Into B0 the
       bank's encoded channel came at about 10 ns and then drove the 4:1
       select of 42 bits. The ``no_page`` path passes the count adders of
       the words popped, the FIFO window and the slot decision, 41 cells
       within intake 3. Place-18 put the operations in registers beside
       the crossbar and missed by 1.391 ns from them into B0, with a
       cycle more on every operation.
     - serious
     - The crossbar keeps one-hot pointers (last LF grant, each bank's
       last winner, first bank), takes the room as a thermometer code and
       forms the slot holder, each bank's round-robin, the room left
       before each bank and the grants as flat sums of products. B0's
       data and address follow the operation offered to the bank, which
       differs from the granted one only when B0 does not load. The
       intake's decision register carries the words popped and their
       counts, and the engine forms the next count of operations in B0 to
       B3 for each number of loads (see Context engine, Write slots and
       the page writer, Release queue and its reservation). No cycle is
       added and nothing seen at the ports changes. On make synth's
       netlist (slow corner, ideal clocks, no wires) ``op`` reaches the
       slot request at 6.70 ns through 28 cells against 7.70 ns through
       39 on commit d8a68d1, B0 at 5.81 against 7.85 ns, the read address
       at 5.02 against 7.89 ns, and the worst path into the slot decision
       ends at 7.32 against 7.85 ns. make synth gives 91,342 cells of
       757,141 um2 against 91,615 of 754,246 um2. Place-24 (all three
       changes) has no class from ``op`` or ``no_page`` left and misses
       by 2.009 ns (TNS -44.96, 35 endpoints) against 2.972 ns (TNS
       -175.45, 231) on route-17's placement. Open: its worst intake class
       is the pool's head into intake 3's slot request at -1.590 ns (-0.055
       ns into cut_now on route-17's placement), whose logic did not grow
       on make synth's netlist (6.05 against 6.14 ns) but whose placement
       crosses the die twice, and survivor 107 of make function (see RTL
       freeze).
     - make bench (every run's log as before, cycle for cycle), assertions
       that the grants, each bank's channel and the next first bank equal
       a reference arbiter's, that B0's offered operation is the granted
       one at every load and that the registered pops equal those of
       ``no_page``, a trial outside the bench with the room cut to one to
       four grants in turns, make function, make synth and a slow-corner
       STA of its netlist, place-23 and place-24
   * - AI
     - Place-17's placement (slow corner, ideal clocks, before timing
       repair) misses by 2.265 ns from intake 3's ``slot_request`` into the
       page writer's merge addresses (3 endpoints, lane 2) and by 0.100 ns
       into its merge data (2). The request flop is placed inside intake 3
       (y = 1,358 um), where the intake's own loads of the request hold it,
       and reaches the writer's round-robin (y about 495 um) 1.77 ns after
       the clock edge. The round-robin and the partner choice then take
       3.4 ns in 15 cells beside the writer, the grant runs south to
       y = 65 um and back (1.7 ns), and the lane address mux ends about
       1,000 um west of the merge register at x = 1,901 um, through 13 wire
       buffers (3.7 ns).
     - serious
     - Each intake loads its request into two flops from the same next
       decision. The intake reads one, and the writer reads the other,
       which has no other load, so it can be placed beside the round-robin.
       Both carry the keep attribute, because Yosys merges the two
       otherwise. No cycle is added and nothing seen at the ports changes.
       On make synth's netlist (slow corner, ideal clocks, no wires) the
       writer's copy reaches the merge registers with 5.390 ns of slack
       through 25 cells, against 5.140 ns through 22 cells from the single
       flop on commit f59e97c, so the gain lies in placement only. The
       grant's detour and the wire from the address mux to the merge
       register are not changed here. make synth gives 91,704 cells of
       754,895 um2 against 91,657 of 754,555 um2.
     - make bench (every run's log as before, cycle for cycle), an
       assertion that both copies equal the decision's request, make
   * - AJ
     - Place-17's placement (slow corner, ideal clocks, before timing
       repair) misses by 1.619 ns at 24 endpoints from the walker's
       ``meta_q`` into ``position_page``, and by 0.301 ns into ``position``
       (3 endpoints). The page's last word in ``meta_q`` crosses 1.0 ns of
       wire to the walker's last-page compare, which decides whether a
       walker starts a frame in this cycle. That picked the ring of a frame
       that gets its walker in the same cycle, then the builder's ring after
       the edge (at 9.54 ns), the new position's ring (10.56 ns), and the
       ring compare fanned out to the 24 selects of the window (13.41 ns),
       37 cells after the flop.
     - serious
     - The new position and the window's load decision are formed for both
       outcomes of the last-page compare, and the compare only selects
       between them. The logic is the same, so no cycle is added and
       nothing seen at the ports changes. On make synth's flat netlist
       (slow corner, ideal clocks, no wires) ``meta_q`` reaches the window
       at 6.57 ns against 7.37 ns on commit acfba02 (22 cells after the flop
       against 32) and the position at 6.15 against 7.13 ns. From
       ``walk_left`` the figures are 6.41 against 7.62 ns and 5.98 against
       7.38 ns. The worst path into the window is now the placement's own,
       from the position's word through the boundary chain and the step
       (7.94 against 7.80 ns). make synth gives 91,438 cells of 754,874 um2
       against 91,657 of 754,555 um2. The change was not placed.
     - make bench (every run's log as before, cycle for cycle), make
       function, make synth and a slow-corner STA of its netlist, the next
       layout run
   * - PK
     - Legal fragmented traffic loses frames whose data fits the pool.
       Channel 1 alone sends 2,000-byte frames as 125 fragments of 16 bytes
       at 1 Gb/s, and every frame is truncated, because each fragment takes
       a fresh page and 125 pages are more than the 123 left for frames.
       Four interleaved contexts a channel in 20-byte fragments at
       7,990 Mb/s lose 54 of 228 frames with about 3.8 KB open. Two
       672-byte frames of 16-byte fragments half a frame apart need a page
       a beat from the walkers, which step every second cycle on one frame,
       so the uplink falls to 7,861 Mb/s and 5 frames are lost.
     - serious
     - Fixed by held and parked pages (see Held pages). Each intake keeps
       the part-filled page of its channel's last non-LF fragment in a hold
       register, and a fragment of another context parks that page in a
       table of three entries, or swaps it with the entry of its own
       context, without an operation. A page brought back moves the lane
       pointer to the page's next position, so the fragments of up to four
       contexts a channel go on in their frames' pages. The head word's
       compare with the table is registered and the slot decision reads a
       flag formed from it, so the decision gets no new late input, and a
       fragment is never carried onto the spare while a page is parked.
       With the table full the held page is flushed as before, so a fifth
       context on a channel still costs a page a round. Seed 1, make
       function on commit b12756e (RTL of commit d9c8638): case a delivers
       6 of 6 frames at 1,000 Mb/s, case b none of 228 dropped at
       7,993 Mb/s, case c none of 272 at 7,973 Mb/s, case d none of 737 at
       7,989 Mb/s, against 7,990 offered. Seeds 2 and 3 give the same for b
       and c (make open-cases OPEN_CASES="b c" OPEN_SEED=2). The same runs
       on the RTL of commit 1a8beb5 drop 41 of 228 frames in case b at
       6,242 Mb/s and 17 of 272 in case c at 7,428 Mb/s. A hold table was
       first specified and dropped for row PK.5's regressions, which the
       registered compare and the carry while nothing is parked avoid
       (test=peak 28 cycles, test=workload 8,037 Mb/s on the same run).
       test=interleave, whose contexts interleave on every channel, now
       holds a beat back for up to 25 cycles a round with its input still
       at 8,040 Mb/s (see Write port load), and a fold needs a fifth context
       with the table full, which test=held_pages phase j sends. make synth
       gives 107,872 cells and 869,334 um2 on commit
       b12756e, against 104,762 and 848,300 um2 on commit e8dc21c.
     - test=fragment_pool, cases b, a and d in one CI run and case c after
       test=registers, test=held_pages phases d, h and j, the intake's
       assertions
   * - PK.1
     - Held pages make interface statements false or incomplete: fragments
       of one context from two channels were both appended and the frame
       belonged to the channel of its LF fragment, STATUS at idle ignored
       held pages, AGE_TICK 0 did not say that held pages stay, and the
       causes of DROPS_n lacked a frame dropped for its channel.
     - medium
     - Fixed in the interface document (Channel fragments, Registers, Where
       requests meet).
     - interface document only
   * - PK.2
     - One context sent on two channels at a frame boundary. Channel 2's
       first fragment of the next frame is granted before channel 1's LF
       fragment, so the complete frame of channel 1 is dropped, and the
       next frame can be delivered without its first fragment.
     - medium
     - Open. Accepted as the outcome of sending one context on two channels
       at once, which the interface document states (Where requests meet).
     - interface document only
   * - PK.3
     - A flush reset the frame's age, so a frame abandoned with a page held
       lived 4 to 6 ageing passes instead of 3 to 4.
     - medium
     - Fixed. A flush leaves the age alone, in the bank and in the
       held-page model.
     - page_hold.m. No bench run times the passes.
   * - PK.4
     - With AGE_TICK at 0 a held page stays until its channel's next
       fragment.
     - minor
     - Accepted, because it is at most four pages a channel, and stated in
       the interface document (Registers).
     - interface document only
   * - PK.5
     - The hold table's write-port and peak-burst regressions. In an RTL
       trial of the lookup before each fragment start, test=peak's in-step
       burst lowered tready 14 cycles in, against the 27 of Peak burst
       before tready falls, and a cycle model of the plan put the page
       writer at 99% busy for 20, 20 and 25-byte fragments at 8,040 Mb/s.
     - serious
     - The table was dropped for one held page a channel, which needs no
       lookup. With it test=peak measures 28 cycles and test=workload
       passes (seed 1, RTL of commit 60cbb42). The parked table of row PK
       looks up only while pages are parked, from registers, and keeps the
       same two figures.
     - test=peak, test=workload
   * - PK.6
     - A fragment of another context made its first slot while a page was
       held, and the intake's crossing flag read the held page's room. With
       13 words held and a 20-byte fragment of another context, that slot
       closed the held page as if it had left it and handed it to the new
       frame as well, so the page went to two frames (a random test of the
       intake alone against a page and bank model failed within 20,000
       cycles on every seed).
     - serious
     - The crossing flag counts only for a fragment that owns or continues
       the page, an assertion checks that only such a fragment leaves a
       page, and a fragment of another context now waits until the held
       page is parked, swapped or flushed, so it never starts beside a held
       page. The same random
       test passes 20 seeds of 50,000 cycles (commit 60cbb42).
     - test=held_pages phase i, the intake's assertions
   * - PK.7
     - A flush that waited in registers of its own while the next fragment
       went on kept a fourth page an intake out of the close queue, its
       current page, spare and close register besides, so the close queue's
       bound of 13 no longer held.
     - moderate
     - The flush goes first, closing the held page and loading its
       operation in one cycle once the op register is free, so the held
       page is the intake's current page until then.
     - the pool's close-queue assertion in every run
   * - PK.8
     - The worked example of Held pages said that A's operation hands no
       page either way, which is false when B's first word arrives at the
       edge that A's last word goes out.
     - minor
     - The example states that case.
     - none (document)
   * - PK.9
     - The completion latency table has no row for the wait of a fragment
       of another context behind the held page's flush.
     - minor
     - The flush takes one cycle once the op register is free, and a
       fragment of 16 bytes or more is still arriving then, so its end is
       not moved. The latency assertion holds in every run.
     - the latency assertion in every run
   * - PK.10
     - test=release_starve no longer makes every fragment take and release
       a page of its own, because its frames of one context now pack into
       held pages, so it no longer loads the release queue as its text
       says. With traffic that alternates two dropped contexts a channel,
       so that every fragment releases its own page again, the RTL of
       commit 60cbb42 lowers tready for up to 3 cycles where ageing meets
       the releases (1,145 of 4,721 operations in that window are flushes,
       and the close queue holds the crossbar for 4 cycles) and for 2
       cycles at full rate on one bank, where a flush waits behind a bank
       that grants every cycle. The same traffic on the RTL before held
       pages gives no refusal.
     - moderate
     - Fixed. A flush also closed the held page, and that close followed
       no slot. Four channels that changed context in one cycle pushed four
       closes, and a flush's close beside another channel's end close made
       two, so beside ageing the close queue held the crossbar in 1,516 of
       3,822 cycles, for up to six at a time, while the channels'
       operations waited. At full rate on one bank a flush operation waited
       four cycles behind the bank's round-robin. The kept page is now
       closed at its fragment's end, so every close follows a slot or a
       cut, and a flush folds the page into the kept fragment's operation
       while that still waits, which then hands the page as an unkept end
       would and adds no operation. The crossbar-stop analysis counts the
       flush operations that remain. Seed 1 on commit 9e9bacc: no refusal
       beside ageing, at 8,000 Mb/s or at full rate, no close hold beside
       ageing, and 45 of 46 flushes folded at full rate on one bank. Seeds
       2 to 4 pass. Case b of row PK now drops 54 of 228 frames against 50
       (see Test in the specification). The op offer's next state now
       reads the fold, which op_ready selects late in the cycle. Placed as
       place-27, the intake's FIFO read pointer into its decision register
       leads at -1.223 ns (-0.476 ns on place-26), not yet traced to the
       fold.
     - test=release_alternate in the CI bench (make function, after
       test=held_pages), page_hold.m for the fold
   * - AK
     - Two cases of a reset asserted inside a clock edge's capture window.
       (1) rst_core_n falls at a clk_core edge with write_fire at 1 and
       write_pointer at 5. write_pointer, write_seen and the reader's beat
       register clear and settle at different times while write_gray and
       the entry clock gates, which have no reset, load. The entry decode
       can pass through 4 and clock a partly cleared beat into entry 4,
       which the up side has not read, and write_gray can take a code that
       is neither the old pointer nor the next. If that beat carries tlast,
       the MAC takes a wrong frame with no abort. (2) The MAC takes a FIFO
       beat at a clk_up edge and rst_up_n falls inside its window.
       read_gray loads to_gray(read_pointer + 1) of a partly cleared
       read_pointer, the core side walks the lost frames from the wrong
       entry, and DROPS_n and its channel are wrong.
     - serious
     - Each ``urm_reset_sync`` gives a clocked copy of its reset
       (``stage_clocked``, loaded from ``stage_out``, no reset). The flops
       that form the next state of write_gray, the entry clock-gate enables
       and read_gray, before (async: cleared by the reset at once) and after
       (edge: the clocked copy, none: no reset):

       * write_gray: ``write_pointer`` async, now none. ``write_fire`` from
         the reader's ``out_valid``, ``write_seen``,
         ``read_run_at_write``, ``read_seen_at_write``,
         ``read_gray_at_write`` and ``full_gray``, all async, now edge
         (``read_gray_at_write`` and ``full_gray`` none). ``write_clear``
         from ``write_run``, ``read_seen_at_write`` and ``walk_arm``, all
         async, now ``write_run`` async and the others edge.
       * entry enables: ``write_fire`` and ``write_pointer`` as above.
         Entry data, the reader's ``out_beat``, async, now edge.
       * read_gray: ``read_pointer`` async, now none. ``read_clear`` from
         ``read_run``, ``write_run_at_read`` and ``write_seen_at_read``, all
         async, now ``write_run_at_read`` edge. ``out_counts`` from
         ``out_valid``, ``out_from_fifo``, ``read_seen`` and the two
         synchronised flags, unchanged but for ``write_run_at_read``.

       Two async flags remain, each only a select between the old code
       and the next. ``write_run`` holds write_gray from the first edge
       after a core reset, so that a beat that the edge-cleared beat
       register caught partly cleared at the assertion edge is written only
       into the next entry, which is never offered. ``out_valid`` is
       m_axis_tvalid, which must fall at once, and says whether the MAC
       took the beat. With ``write_run_at_read`` edge and
       ``write_seen_at_read`` reset to the 1 that it holds while linked,
       read_clear stays low through an up reset. Nothing seen at the ports
       changes.
     - make bench (test=reset_core, test=reset_up and test=reset_writes
       unchanged, every other run passes), make function. Two-state
       simulation clears every flop at once and cannot show either case,
       so the path list stands in for a test. The crossings check takes
       the pointer and entry crossings with their reasons but does not
       judge reset domains.
   * - RT
     - The RTL after the completion queue by head page and held pages
       (107,155 cells at synthesis) does not route in the frozen outline.
       Route-21 took place-26's placement through the tree: the
       legalisation after the SRAM pin drivers moved cells out of the full
       corner beside page lane 3 by up to 221 um (-2.071 ns), and the global
       route left 6,815 of overflow after 30 iterations, half of it over
       lane 3's SRAM, with routes sent round it giving -46.7 ns through the
       queue's read mux. Place-26's own routability rounds ended with 36.9%
       of their tiles over capacity. The reader (2.27 m of 9.28 m of
       half-perimeter wire, 3,072 flops of read-ahead and 896 of descriptor
       rings) and the completion queue (0.68 m, 128 entries) grew from under
       0.5 m since route-10, and both lie in the east half.
     - serious
     - Fixed as far as the global route by synthesis without ABC's
       buffers (below); detailed routing and sign-off are open. Placement
       settings did not cure it, and the outline is fixed, so the east
       half's wire was brought down in the RTL first, above all in
       the reader's read-ahead and the queue's entries, with the reader
       rate (rows R to R6) and the queue capacity (row CQ-1) held. Counted
       by the register that each cell feeds, place-27 gives the reader with
       its beat builder 40,885 of 125,749 placed cells and 32% of the cell
       area, the queue 10,910 cells and 12%, the intakes 21,162 and the
       pool's tables 13,875, and the reader, the beat builder, the page
       writer, the queue's entries and the uplink FIFO fill the logic
       between 1,250 and 2,000 um from the west edge, beside the page
       column. Synthesis for area (place-28) takes 18% of the cells but 4%
       of the area, and the placer's congestion estimate moves from 1.175
       to 1.157, so the mapping is no cure. Four reductions that keep every
       size and rate (read-ahead data without reset, the queue's links and
       the rings clock-gated, 13-bit byte counts) take 4.2% of the cells
       and 4.8% of the pins with the bench unchanged (place-30). The
       placer's estimate moves no more than between runs of one RTL, but
       that estimate ended over its target on route-3 too, which then
       routed, so only a global route after the tree can judge them. Two
       of them turn choices of the specification around: the links' enable
       muxes, kept for the clock tree's sake, give way to 128 gates with
       two copies each at level A (256 more level-A pins for 896 muxes and
       56 leaf buffers fewer), and a core reset no longer clears the
       read-ahead data, which no port can show (Completion queue and
       weighted round-robin, and Uplink reader, in the specification).
       The first three are in the RTL, with the writer's oldest-first
       grants (row XB). The descriptor slots' gates (commit 58976c1,
       102,411 cells at synthesis) split into 741 copies for 896 flops at
       route-22's clock leaves, so the slots keep their enable muxes.
       Route-22 (commit 432dd4e) reached the global route with 209 of
       overflow at 56.5% of the tracks and none in the corner beside lane
       3, the scan chains now stitched in 40 um bands. Route-23 (commit
       e8dc21c) overflowed by 8,581 at 61.2%, at the uplink FIFO, which its
       placement packed against the page column's middle channel in 60% of
       the height that route-22's gave it. A partial blockage at 30% in
       front of lane 2 through the global placement (route-24) spread the
       FIFO to half that density and cleared lane 2's face, but the reader
       moved north and the queue was pressed against the north edge, where
       the probe after the tree's repair found 20,234 of overflow. Each cap
       on one area moves the packing to the next unit that the pins pull
       towards an edge. Synthesis without ABC's
       buffer step (route-25, commit 217b6fe) cured it as far as the
       global route. ABC buffered each net by its fanout before anything was
       placed, and we take those buffers, which sat between sinks that the
       placer then pulled apart, to be the cause, though the RTL changed
       between route-23 and route-25 as well. Without them the placer's
       routability rounds inflate the cells by 3.9% in place of
       about a third, the probe after the tree's repair uses 46.2% of the
       tracks with 36 of overflow, and the global route stage's route has
       none at 46.1%. The blockage no longer decides (route-26, the same
       without it, 25 in that probe). The cost is placed timing, -5.860 ns
       before repair against -1.622 ns on route-23, since ABC no longer
       buffers for delay; the repair after the tree reaches -0.195 ns.
       Route-25's global route stage
       found no overflow and ended at -0.452 ns of setup at the route's
       estimate; detailed routing was running when this row was written.
     - route-21 (runs/34), place-28 (runs/36), place-29 and place-30
       (runs/37), route-22 (runs/38), route-23 (runs/39), route-24
       (runs/40), route-25 and route-26 (runs/41)
   * - XB
     - Every channel's contexts in one bank, frames of two 16-byte fragments
       at 8,000 Mb/s with the channels in step, beside a chain release and
       then beside ageing releases. With the channels' lane pointers apart
       (0, 2, 1, 0), tready falls with a beat offered in 167 and 70 cycles
       of the two windows, and no frame is lost. In one trace channel 0's
       operation waited six cycles while bank 3 granted channels 3, 2, 3
       and 1: the LF slot's holder went ahead of its bank's round-robin and
       the slot passed by a round-robin of its own, so a waiting operation
       was passed again and again by later ones.
     - moderate
     - Fixed. The crossbar grants oldest first: each intake shows when its
       operation was loaded (op_waiting), the crossbar keeps the order in an
       age matrix, the oldest LF operation holds the slot, each bank grants
       its oldest request and the room goes to the oldest picks, so no
       operation is passed by a later one. The page writer grants the oldest
       slot first. The pool's close queue writes two closes a cycle, and
       the crossbar is held only while eleven or more wait, the most that
       still lets every close land before its page is read. With one close
       a cycle and the hold from two, two end slots granted in one cycle
       held the crossbar, holds a few cycles apart chained, and with the
       channels a cycle or a few apart bank 3 could grant about 17
       operations in 24 cycles against 19 brought. Fragments of 16 bytes or
       more now never queue more than eight closes, so the crossbar is not
       held in that traffic, and an operation finds at most two older ones
       when it is offered. A fragment's slot wait, its operation's wait and
       the next fragment's slot wait then add up to eight cycles at most,
       all of the margin that step 3 of Crossbar stops and the intake FIFOs
       in the specification gives, so a crossbar stop in the same cycles
       could still lower tready.
       make one-bank-sweep refused in 4 and 7 of its 768 offset rounds
       (seeds 1 and 2) on the RTL of commit 1a8beb5 and refuses in none of
       its 2,332 rounds with seeds 1, 2 and 3 on commit 84f4520. The CI
       run's 129 offset rounds refuse in 2 on commit 1a8beb5's RTL (11
       cycles) and in none on commit 84f4520 (make function).
     - test=one_bank_release with 129 offset rounds in the CI bench (after
       test=ageing); make one-bank-sweep outside CI

Row D came from checking the reservation rule at full size beside the
protocol models. Its fix changed the release path after RTL freeze, and rows
D.1 to D.9 are the findings of the review of that change. Row E came from a
directed test of register writes across a reset of each domain after the RTL
freeze. Rows CQ to CQ-10 come from the review of the shared completion
queue, and rows CQ-1.1 to CQ-1.5 from the review of the queue by head page. Rows R to R6 come from a review of the reader's rate, R being the case
that started it and R1 to R6 what the review of the revised derivation
found. Row F was found when the interleave run failed on the RTL as Yosys
reads it. Row PK was found with directed runs of fragmented traffic whose
data fits the pool, rows PK.1 to PK.5 come from the review of the
first held-page plan and its RTL trial, and rows PK.6 to PK.9 from the
review of the built change (PK.10 from the bench's release run with its
traffic made to release a page a fragment again). Row G was found on the placement
estimate of the RTL after the release-path change. Row T was found in the setup report of route-5, the
layout run with row G's fix. Rows H and U were found in the extracted
setup report of route-10, and rows U.1 and U.2 in the bench runs of
row U's first fixes, and row V in the same report. Row U.3 came from
working the walkers' rate through the worst legal traffic, with each pattern
then added to the workload run. Rows U.3.1 to U.3.7 are the findings of the
review of row U.3's change. Row W was found in the
extracted setup report of route-13, rows V.1 and V.2 in route-13's
placement estimate and a trial placement after it, and rows X, Y and Z in route-13's
extracted report. Rows AA to AD were found in route-14's placement
estimate, row AE in route-15's placement, rows AF to AH in place-16's and rows AI
and AJ in place-17's. Row AK came from working a reset asserted inside a
clock edge's capture window through the uplink FIFO. Row RT was found in
route-21's global route, and row XB with a directed run of every channel on
one bank beside releases. Row AH was taken up again from route-17's sign-off
and placement, and its fix was placed as place-23 (the crossbar alone) and
place-24. Rows FP to FP-12 come from the
review of the
redesigned floorplan and clock structure, and the figures in their
fixes from the placement
estimate of the frozen RTL. Row R2 was fixed by a later change to the
intake's write slots, and rows R2.1 to R2.5 are the findings of the review
of that change. FP-1 and FP-7 are still open.

Rows CT-1 to CT-9 come from the review of the reworked clock structure
(the tree cut by load, with SRAM and scan branches of their own and the
wide rule on the nets near the roots), with the figures of their cases
taken from the global-route estimate of route-13's placement at ss. The
figures in their fixes come from the run record of tree-5 on the same
placement. Row CT-10 was found in the clock stages of route-17's tree, and row CT-11
in those of tree-6's global routes. Rows CT-11.1 to CT-11.11 are the
findings of the review of tree-7 before its first routed run, made on its
tree stage and global routes. CT-1 stays open until an extracted run confirms the cap. Tree-5 made every fix in its scripts and ran
them on route-13's placement up to the diode stage, but its tree change left
the latest sink at 3.421 ns, the skew at 0.618 ns, the context schedule at
+0.348 ns and clk_cfg at +0.276 ns on global routes, worse than tree-4 on
three of them, and setup after the repair at -0.881 ns against -0.503 ns.
Its global route stage was not run again after its last fix, and the flow
kept tree-4 until tree-6 and then tree-7 replaced it. Every row stays open
until a tree that meets them is routed and extracted.

Two risks were raised without a failing case and were measured on the
first clock tree. The 3.5 ns insertion cap, against an estimate of 3.1 to
3.2 ns across this die, is missed: clk_core reaches its registers 4.3 to
5.9 ns after the port at the slow corner, because the tree balances its
registers against the branches behind 153 clock gates. The clk_cfg tree
follows clk_core's mean within 0.01 ns at the fast corner and is 0.25 ns late
at the slow one, against the 0.2 ns asked for. Both are open, and the first
full pass in the run records gives the breakdown.
