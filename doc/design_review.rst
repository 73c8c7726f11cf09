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
       channels, is held to 6,739 Mb/s by the write port, row E2)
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
       cycles, so every channel's tready falls.
     - serious
     - Open. The reservation rule is safe and stays. Alternating the last
       entries between the crossbar and the reader, or giving the reader's
       single pages their own append port, are the candidate fixes.
     - found by a run of the rule at full size; no bench run measures it yet

   * - E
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
   * - E1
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
   * - E2
     - The in-step four-context pattern enters at no more than 6.22 Gb/s,
       because the four channels' one-word fragment ends meet in one lane at
       the page writer. A run that asks 8,000 Mb/s of it fails whatever the
       reader does.
     - serious
     - Open. The write port is outside this change, and lifting it needs a
       write slot that carries the end of one fragment with the start of the
       next. The workload keeps the in-step pattern and reports 6,201 Mb/s
       against the 8,000 goal. Its 20, 20 and 25-byte pattern of row DR-5,
       now measured on its own and in step, is held the same way to
       6,739 Mb/s. test=interleave holds the in-step four-context pattern to
       delivering what was taken in, and asks 8,000 Mb/s of the patterns
       whose channels are a lane apart.
     - test=workload (uplink_mbps 6,201, in 6,220), test=interleave
   * - E3
     - The added area moves the frozen outline off its 45% utilisation.
     - serious
     - Open. The review's figure left the SRAMs out of the utilisation. With
       them, the synthesised netlist puts the frozen outline at the figure
       given in the specification's RTL freeze section, outside the
       floorplan check's 45 +- 1%. The floorplan script sizes the core from
       45%, so it would also grow the die past the frozen outline. Either
       the outline is re-derived or the read-ahead is cut to the 12 words
       that the header-counted reading needs.
     - make synth; floorplan check
   * - E4
     - The read side's mux count was understated, and two head words would
       do.
     - minor
     - The count is replaced by the synthesised area. The frozen reader
       already had four head words a lane, not two, and four stay, because
       fragments under 16 bytes, which the block must still deliver, can put
       up to four words of a beat in one lane. The queue is banked so that
       each head needs a 6:1 row select and a 4:1 rotation.
     - make synth, test=errors, test=same_context
   * - E5
     - Runs are not limited to four frames. A channel sending contexts of 5,
       7, 5 and 7 words in turn puts two contexts in one lane, and the
       round-robin reads eight such frames back to back. The pool bound also
       added words to pages.
     - minor
     - The derivation is stated over a period, with this case worked
       (``D >= 1.07 n``, ``n <= 9``, ``D >= 9.6``) and the units of the pool
       bound given.
     - test=interleave
   * - E6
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

Row D came from checking the reservation rule at full size beside the
protocol models. Rows E to E6 come from a review of the reader's rate, E
being the case that started it and E1 to E6 what the review of the revised
derivation found. Row F was found when the interleave run failed on the RTL
as Yosys reads it. D, E2 and E3 are open.

Two risks were raised without a failing case and were measured on the
first clock tree. The 3.5 ns insertion cap, against an estimate of 3.1 to
3.2 ns across this die, is missed: clk_core reaches its registers 4.3 to
5.9 ns after the port at the slow corner, because the tree balances its
registers against the branches behind 153 clock gates. The clk_cfg tree
follows clk_core's mean within 0.01 ns at the fast corner and is 0.25 ns late
at the slow one, against the 0.2 ns asked for. Both are open, and the first
full pass in the run records gives the breakdown.
