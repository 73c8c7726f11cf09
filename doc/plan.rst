==========================
Yucamane-URM specification
==========================

Yucamane-URM is the upstream XGEM reassembly and merge block of our
four-wavelength NG-PON2 OLT. Each wavelength's TC block hands us delineated
XGEM fragments on one of four 32-bit channel inputs, already on the OLT clock.
We write every fragment into a page pool as it arrives, chain the fragments of
each XGEM port (a context) into frames, and send finished frames to the MAC
over one 128-bit uplink that runs on the SerDes reference clock.

The block is one flat level with top module ``urm``, built on
sky130_fd_sc_hd with eight SRAM macros. It has about 36,000 instances
(estimate) and runs at 77.76 MHz. The ports, formats and registers are given
in the Yucamane-URM interface document.


Data flow
=========

A word entering on channel 2 takes this path. The channel's intake puts it
in an 8-word FIFO and later hands it, with up to three neighbours, to the page
writer as one write slot. The writer puts the slot into the page memory, one
32-bit lane SRAM per word. When the fragment's last word has been written, the
intake sends one end-of-fragment operation to the context engine. The engine
reads the context, links the fragment's pages onto the frame, and, on the last
fragment of a frame, pushes a completion into channel 2's completion queue.
The uplink reader picks frames from the four queues by weighted round-robin,
reads their pages back four words a cycle, builds 128-bit beats and frees
each page after its last word. The beats cross to clk_up in an asynchronous
FIFO.

.. list-table:: Units
   :header-rows: 1
   :widths: 24 8 56 12

   * - Unit (module)
     - Clock
     - Job
     - Cells (estimate)
   * - ``urm_intake`` x4
     - core
     - 8-word input FIFO, fragment byte count and error flag, one spare page,
       lane rotation, write slots, page close, end-of-fragment operation
     - 4 x 1,900
   * - ``urm_page_writer``
     - core
     - round-robin of the four channels' slots onto the page memory write
       port, with lane merging
     - 600
   * - ``urm_context_engine``
     - core
     - ``urm_context_crossbar``, four ``urm_context_bank`` pipelines, reset
       sweep, ageing, release-queue reservation
     - 5,000
   * - ``urm_page_pool``
     - core
     - page links and metadata in flops, free list, release queue and walker
     - 7,500
   * - ``urm_completion_queue``
     - core
     - four per-channel FIFOs of CQ_DEPTH/4 entries, weighted round-robin
     - 4,000
   * - ``urm_uplink_reader``
     - core
     - page walk, per-lane fetch and read-ahead, beat building, page release
     - 2,500 (planned before the read-ahead grew to 24 words)
   * - ``urm_async_fifo``
     - core, up
     - 8 beats of 158 bits, Gray pointers, run handshake, ``m_axis_`` output
       register, abort beat
     - 3,500
   * - ``urm_registers``, ``urm_counters``
     - cfg, core
     - AXI4-Lite slave, configuration, status, frame, byte and drop counters
     - 3,000
   * - wrappers
     -
     - ``urm_context_ram``, ``urm_page_ram``, ``urm_clock_gate``,
       ``urm_clock_mux``, ``urm_sync``, ``urm_reset_sync``
     - 500

CQ_DEPTH is a parameter of ``urm``, the total number of completion-queue
entries, a multiple of 4 from 32 to 64. It was planned at 48 and is set to 32,
eight entries per channel, because the first synthesis came out far above the
planned 36,000 instances (68,739 cells at 32 and 69,616 at 48) and 32 comes
nearest. The queue depth sets only how many finished frames can wait on a
stalled uplink.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 42

   * - Use
     - Macro (LEF size)
     - Count
     - Ports and addressing
   * - contexts
     - sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um)
     - 4
     - one per bank (bank = context[1:0]), address context[9:2], port 1
       reads, port 0 writes
   * - page data
     - sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um)
     - 4
     - one per lane, port 0 writes (page writer), port 1 reads (reader),
       address page x 4 + line

Both macros capture their inputs at the rising edge and give read data after
the following falling edge, 0.34 to 0.48 ns after it for the context macro
and 0.38 to 0.53 ns for the page macro in the typical view. Only typical views exist, so every figure in this document that rests
on an SRAM path is an estimate. The reading unit captures the data at the
second rising edge after it presented the address. Port 0's read data is not
used.

Pages and lane rotation
-----------------------

A page is 64 bytes, 16 words, or 4 lines of the page memory. Lane SRAM ``L``
holds line ``n`` of page ``P`` at address ``P x 4 + n``. Each page has a start
lane ``S``, and word ``k`` of the page lies in lane ``(S + k) mod 4``, line
``k / 4``. The pool keeps each page's metadata in flops: next page [6:0],
start lane [1:0] and last word index [3:0] (words in the page minus one).

A fragment always starts on a fresh page, so no context lookup is needed
before its data is written. Every channel has a lane pointer that continues
from its previous word across fragments and frames, and only rst_core_n
returns it to 0. A new page's start lane is the channel's lane pointer, so
four consecutive words of a channel always fall in four different lanes.

For example, if channel 1's pointer is at lane 2 and a 24-byte fragment
arrives, its six words go to lanes 2, 3, 0, 1, 2 and 3 of a new page with
start lane 2. The page's last word index is 5, and the channel's pointer
moves on to lane 0.

Write slots and the page writer
-------------------------------

A write slot holds the next words of one channel's current fragment, up to
four, with one lane address each. The intake offers a slot when it holds four
words, or the fragment's last word, or at least one word after a cycle in
which the channel took no beat. A slot never waits for later words and never
mixes two fragments. It may straddle two pages of one fragment, which is how
a fragment moves from a full page onto its next.

Each cycle the writer picks one requesting channel by round-robin and adds at
most one more whose lanes do not overlap the first one's, taking the first
such channel after it in round-robin order. Both are granted in the cycle of
the request, and the merged lane writes are registered onto port 0 of the
four lane SRAMs. Partial slots appear only after an input gap or at a
fragment's end, so merging mostly pairs the short last slots of frames.

An intake never waits for a page. It holds one spare page and asks the pool
for another as soon as it has used it. When a word needs a new page and the
pool is empty, the intake writes the words that fit, accepts and drops the
rest of the fragment with tready high, and sends its operation with truncated
set, so that the frame is dropped and its pages come back.

When a page fills or the fragment ends in it, the intake writes the page's
start lane and last word index to the pool, with the link to the next page if
the fragment continues. When the fragment's last slot has been granted, the
intake offers the operation ``{context, LF, errored, truncated, has_pages,
first page, last page, bytes}`` and holds it until the crossbar takes it. Only
one operation waits per intake, so a channel's operations stay in order.

Context engine
--------------

The crossbar sends each operation to bank context[1:0]. Each bank takes one
operation a cycle and grants by round-robin among the channels that target
it. A conflict costs the loser one cycle. Every bank runs the same pipeline.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - X
     - crossbar grant, operation registered into B0
   * - B0
     - address to SRAM port 1, context compared with the operations now in B1
       and B2, matches registered
   * - B1
     - read data arrives after the falling edge, forwarded data chosen (B2
       first, then B3, else the SRAM), state table applied, result into B2
   * - B2
     - context written on port 0, completion or release pushed, link from
       the old tail to the fragment's first page written
   * - B3
     - holds the context and value written in the previous cycle

The operation in B1 reads stale data for the contexts in B2 and B3, because
the SRAM has not written them yet when the read is made. B3 matters when
fragments A and B of context 4 come from channel 0 and channel 3's operation
on context 8 is granted at the same bank between them. When B is in B1, A's value was written at the same edge as B's read and has already left
B2, which now holds context 8. Only B3 still has it. The matches are found in
B0, a cycle ahead, so the half cycle after the read holds only the forward
mux, the byte-count add and the state select.

A context word is head page [6:0], tail page [13:7], byte count [27:14], state
[29:28] and age [31:30]. The states are IDLE (0), IN_FRAME (1), DISCARD (2)
and STALE (3). In the table, bytes is the context's count plus the fragment's
bytes, a fragment is bad when it is errored or truncated or bytes exceeds
MAX_FRAME, and releasing the frame means the chain from the context's head to
the fragment's last page.

.. list-table:: Context state table
   :header-rows: 1
   :widths: 14 12 74

   * - State
     - Fragment
     - Action and next state
   * - IDLE
     - good
     - head = first, tail = last, count = bytes. With LF push a completion
       and stay IDLE, else go to IN_FRAME.
   * - IN_FRAME
     - good
     - link old tail to first, tail = last, count = bytes. With LF push a
       completion and go to IDLE.
   * - IDLE or IN_FRAME
     - bad
     - release the frame (from IDLE only the fragment's pages), count a drop.
       IDLE with LF, else DISCARD.
   * - DISCARD
     - any
     - release the fragment's pages. IDLE with LF, else stay.
   * - STALE
     - any
     - release the fragment's pages. With LF count a drop and go to IDLE,
       else stay.

A fragment without pages (has_pages = 0, cut before its first word) releases
nothing of its own, but a bad one still releases the frame it ends. Every
operation sets age to 0. When a completion finds its channel's queue full in
B2, the bank releases the frame instead and counts a drop. A drop is counted
once per frame, against the channel of the fragment that caused it.

After rst_core_n the sweep writes every context to STALE, all four banks in
parallel over 256 cycles, and contexts_ready rises after it. XGEM has no
first-fragment flag, so a context that was in mid-frame at the reset could
otherwise deliver a frame without its start. The first frame of each context
after a core reset is therefore dropped and counted.

Page pool and free list
-----------------------

The free list is linked through the same link table as the frames, with head
and tail registers and a count of usable pages. After reset page ``i`` links
to ``i + 1``, the head is page 0, the tail page 127 and the count 127. One
page, the anchor, always stays in the list and is never handed out, so the
list's tail is always owned by the list and the list is empty when head
equals tail. Without the anchor, an intake could pop the last page while the
walker appends a released page behind it, writing a link in a page the
intake now owns.

Allocation gives one page a cycle, by round-robin among the intakes that
ask, and sets head to link[head]. The walker appends one released page a
cycle at the tail (link[tail] = page, tail = page, count + 1). Both can happen
in one cycle, at opposite ends of the list.

Every page has one owner at a time: the free list, an intake (its spare and
the pages of its current fragment), a frame (in a context or a completion),
the release queue, or the reader. Only the owner writes a page's link, so two
writes never reach one link in a cycle.

Release queue and its reservation
---------------------------------

Released chains ``{head, tail}`` wait in an 8-entry release queue. The four
banks (chains) and the reader (single pages) can push in one cycle, up to
five entries. The walker takes one chain and appends it page by page,
following the links, because a frame's page count is not stored. An entry
counts as occupied until its last page is appended.

Every operation makes at most one release, when it reaches B2. We define
available as the queue's free entries less the valid operations in B0, B1
and B2 of all four banks, sweep operations included. The reader may push only
when available is at least 1, and the crossbar grants (up to four operations)
only when available, less the reader's push in that cycle, is at least 4. So
a burst of errored fragments on every channel cannot overflow the queue while
the reader frees a page every cycle. Ageing sweep operations obey the same
rule.

The rule is safe but can starve the crossbar. Suppose the walker is busy on a
10-page chain while the reader frees a page every cycle (frames of 16-byte
fragments, one beat a page). The queue fills, and from then on the walker
retires one single-page entry a cycle while the reader adds one, so available
stays at 1 and no operation is granted until the reader runs out of pages,
about 100 cycles later. The intake FIFOs fill within a few cycles, so tready
falls for that long. This is a known weakness of the current design and is
listed as open in the design review. Two cures are under study: alternating
the last entries between the crossbar and the reader, or a second append port
on the free list for the reader's single pages.

Completion queue and weighted round-robin
-----------------------------------------

A completion ``{head page, byte count, context}`` goes to the FIFO of the
channel whose fragment finished the frame. Operations of one channel reach B2
in different cycles, so each FIFO takes at most one push a cycle. The weighted
round-robin works by frame. The current channel keeps the head for up to its
weight in frames (a weight of 0 counts as 1), and then the next channel
holding a frame takes over. A channel with nothing queued is skipped at once.
With weights 3, 1, 1, 1 and all channels backlogged, channel 0 sends three of
every six frames.

Uplink reader
-------------

The reader pops a frame into a frame queue of four, and a page walker follows
its chain through the pool metadata, one page a cycle, into a descriptor
queue of 16 pages. It walks on into the next frames while both queues have
room. Each lane has its own fetcher with its own read address and a
read-ahead queue of 24 words, in which the reads still in flight (two cycles)
count. A fetcher reads its lane's next word of the frame, or of a later frame
in the descriptor queue, whenever its queue has room. A page's words in lane
``L`` are words ``(L - S) mod 4 + 4m``. The sizes come from the reader rate
(see Rates, latency and capacity).

The beat builder takes the frame's next four words (fewer at its end) from the
queue heads in frame order, and two words of one beat in one lane simply take
that lane's first two entries. It writes one beat a cycle into the FIFO, and
the next frame's first beat can follow in the next cycle. Each page goes back
to the pool after its last word has been taken and every fetcher has moved
past it. frame_done pulses with the channel and byte count when a frame's last
beat enters the FIFO.

When the uplink side stops (uplink_running low), the reader writes no more
beats, aborts the frame in flight, releases its remaining pages and counts one
drop for it. The following frames stay in the frame and completion queues
until the uplink runs again. A core reset clears every queue of the reader,
and the free list gets all its pages back.

Asynchronous FIFO and its reset handshake
-----------------------------------------

The FIFO has 8 entries of 158 bits (128 data, 16 keep, last, 13 user), held in
the core domain. Each side keeps a Gray pointer and reads the other side's
pointer through a two-flop ``urm_sync``. The up side registers every
``m_axis_`` output.

Neither reset reaches the other clock's flops. Each side has a run flag,
cleared by its own reset, and a seen flag that says it has seen the other
side run and has finished cleaning up after the other side's last stop. Both
flags cross through ``urm_sync``. A side that sees the other side's run flag
fall stops using the FIFO and clears its pointers synchronously. After its
own reset a side raises its run flag only once the other side no longer
reports it as seen, which shows that the other side has noticed the stop. The
FIFO carries beats only while both sides run and report seen
(uplink_running). The exported Gray pointers and the entries have no
asynchronous reset, so a reset on one side can never change a value in the
middle of the other side's sample.

When the up side stops, the core side walks the unread entries, one a cycle,
and pulses lost_frame once for each frame whose last beat was among them.
When the core side stops while the MAC has taken part of a frame, the up side
closes that frame with a beat of its own (tlast and abort set, tkeep 0, the
frame's context and channel). After every release of rst_up_n, the up side
sends one such abort beat with context 0 and channel 0 before anything else,
so that a MAC which had part of a frame open when the reset came will not join
it to the next frame.

Eight entries cover the pointer round trip. From a write until the core side
sees that entry free again takes about seven cycles: the Gray pointer
register, two synchroniser stages on clk_up, the output register and the
MAC's acceptance, the read pointer register, and two synchroniser stages back
on clk_core. So eight entries keep one beat a cycle flowing.

Registers and counters
----------------------

``urm_registers`` is the AXI4-Lite slave on clk_cfg. It holds MAX_FRAME,
WRR_WEIGHT and AGE_TICK, and drives them into the core domain as levels over
timed paths, because clk_cfg and clk_core come from one source. A write of 1
to CONTROL bit 0 raises a one-cycle clk_cfg pulse, and ``urm_counters`` clears
on its rising edge, once even though clk_core sees each clk_cfg cycle twice.
We use a pulse rather than a toggle because a toggle would return to 0 in a
reset of clk_cfg alone and clear the counters.

The counters are 32 bits, wrap, and are reset only by rst_core_n. Events are
registered first and counted one cycle later, and a clear at the same edge as
a count wins. The register read mux reads the counters straight from their
core flops. The map is in the interface document.

Ageing of abandoned frames
--------------------------

A frame whose last fragment never arrives would hold its pages until a core
reset, and a few such frames would starve every channel. Each bank therefore
inserts a sweep operation every AGE_TICK cycles, in a cycle where the crossbar
gives it none, visiting its 256 contexts in address order. A sweep operation
on an IN_FRAME context with age 3 releases the frame, counts an aged drop and
sets the context to DISCARD. On IN_FRAME with a lower age it writes age + 1,
and it writes every other state back unchanged. Sweep operations go through
B0 to B3 and forwarding like any other.

A frame is thus released between three and four full passes after its last
fragment. At the reset value of AGE_TICK (1,024 cycles) a pass takes
256 x 1,024 = 262,144 cycles, or 3.37 ms, so an abandoned frame is freed
after 10.1 to 13.5 ms. AGE_TICK = 0 turns ageing off.


Rates, latency and capacity
===========================

Write port load
---------------

A 65-byte frame, the worst size for us, is 17 words (16 full and one with a
single byte), so it needs five slots of 4, 4, 4, 4 and 1 words. The page
memory takes one slot a cycle.

At the 8 Gb/s sustained limit, counted on the words carried:

#. 8 Gb/s x 12.86 ns = 102.9 bits a cycle, or 3.215 words a cycle over the
   four channels.
#. 3.215 / 17 = 0.189 frames a cycle.
#. 0.189 x 5 = 0.95 slots a cycle, below one.

At the 9.95 Gb/s peak (4 x 32 bits x 77.76 MHz) with FEC off, each channel
carries one word a cycle except during the 8-byte XGEM header, which the TC
block strips:

#. Each channel takes 17 words in every 19 cycles (17 words plus two word
   times of header).
#. Four channels need 4 x 5 = 20 slots in those 19 cycles, 1.053 a cycle.

So the intake FIFOs fill at peak and must carry the burst.

Peak burst before tready falls
------------------------------

We take the worst start. All four channels begin 65-byte frames at full line
rate in the same cycle, with equal lane pointers, as they are after a core
reset. A beat accepted at edge ``n`` is in the FIFO from edge ``n``, and a
channel's tready is low in a cycle that starts with 8 words in its FIFO.

#. A channel alone holds at most 4 words, because its slot is offered in the
   cycle its fourth word is in the FIFO and is granted in that cycle. It has
   4 words of headroom, so its tready falls when one of its 4-word slots waits
   4 cycles.
#. The four channels offer their slots in the same cycle and the writer grants
   one a cycle. The round-robin pointer moves to the channel after the one
   granted, so the order stays 0, 1, 2, 3 and channel 3 waits 3 cycles for
   every slot. Its FIFO peaks at 7 words in the first frame.
#. The 4-word slots keep the writer exactly busy during the 17 words of a
   frame. The four 1-word slots at the frame ends all fall in the same lane,
   because the lane pointers are equal, so none can merge. They take 4 cycles
   against the 2 cycles of header gap, and each frame leaves the writer one
   cycle later than the last (20 slots in 19 cycles).
#. In the second frame the writer therefore reaches channel 3 after 4 cycles
   instead of 3. Channel 3's FIFO holds 8 words at the start of cycle 27
   (19 + 8), counting the first word's cycle as 0, so its tready is low when
   the ninth word of its second frame is due.

So the intake FIFOs absorb about 27 cycles, one frame and eight words, of
peak input from an aligned start. The testbench measures 28 (test=peak) and
fails below 27. The plan's first estimate of about 150 cycles took the whole
FIFO as headroom, but the round-robin already keeps up to 7 words in a
streaming channel's FIFO. This figure assumes the slot timing above,
and each extra cycle between a word's acceptance and its slot request takes
one word of headroom. When the channels start out of step the round-robin
wait is shorter. When their lane pointers differ, the 1-word slots of two
channels can share a cycle, which brings the need down to 19 or 18 slots per
19 cycles, and then the FIFOs may never fill. After tready falls the input
runs at one slot a cycle, which for this frame size is also the reader's one
beat a cycle, so the backlog does not grow elsewhere. At the sustained limit
(0.95 slots a cycle) tready does not fall in steady state.

Reader rate
-----------

The uplink must carry 8 Gb/s at any frame size. A 65-byte frame takes five
beats (4 x 16 bytes and 1 byte), so at one beat a cycle it sends 520 bits in
5 x 12.86 ns, which is 8.09 Gb/s. The reader may therefore lose no cycle
between frames, and the next frame's first beat follows the previous frame's
last beat in the next cycle. The words of a whole frame go round the four
lanes, so each beat finds its four words in four lanes.

We count the 8 Gb/s on the payload words carried and give the 8-byte XGEM
header no time on the channel, as for the write port. The uplink rate in the
workload run is measured the same way. This is the stricter reading, and
where the other one matters it is given below. The rate holds for frames of
64 bytes or more. A shorter frame still takes whole beats, so a stream of
17-byte frames could not leave faster than 5.3 Gb/s at any reader rate.

At 8,000 Mb/s a 16-byte beat arrives every 16 ns, or 1.244 clk_core cycles.
That is the reader's time per beat, on average, at the sustained limit.

**Where a fragmented frame's words lie.** Inside a fragment the words go
round the lanes from its start lane, so a fragment of ``w = 4q + r`` words
puts ``q + 1`` words in ``r`` lanes and ``q`` in the others. It starts in
whatever lane its channel had reached, which depends on the fragments of
other contexts sent in between. When those add up to a multiple of four
words, the frame's next fragment starts in the same lane as its last one and
their extra words pile up there. We call such a frame crowded. Each lane
gives the reader one word a cycle, so a crowded frame needs ``4 (q + 1) / w``
cycles a beat from its busiest lane:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fragment
     - Busiest lane
     - Cycles a beat
   * - 5 words (17 to 20 bytes)
     - 2 of 5
     - 1.60
   * - 6 words
     - 2 of 6
     - 1.33
   * - 7 words
     - 2 of 7
     - 1.14
   * - 9 words
     - 3 of 9
     - 1.33
   * - 13 words
     - 4 of 13
     - 1.23
   * - whole lines
     - w / 4
     - 1.00

A fragment never puts more than one extra word in a lane, so no frame needs
more than 1.6 cycles a beat. Two words of one beat in one lane cost nothing
extra, because the read-ahead holds the second. In the example of two
contexts A and B with 65-byte frames in fragments of 20, 20 and 25 bytes, A's
fragments start in lanes 0, 2 and 0, its 17 words lie 5, 4, 5 and 3 in lanes
0 to 3, and the frame takes its five beats.

**Runs.** A crowded frame alone costs nothing, because its busy lane fetches
ahead during the frames before it. What costs is a run, crowded frames of one
lane read back to back. Take each channel sending one 20-byte fragment of
each of four contexts in turn. Between two fragments of context A come 15
words of the other three, which with A's own 5 make 20, so every fragment of
A starts in the same lane and an 80-byte frame of A has 8 of its 20 words
there. When the four channels have the same lane pointers, the round-robin
reads A of channels 0 to 3 back to back: 32 words of one lane in 20 beats.
The B frames follow, crowded in the next lane, and so on round the lanes.
Runs can be longer. A channel sending A (5 words), X (7), B (5) and Y (7) in
turn has A and B crowded in the same lane, and at the reset weights the
round-robin reads eight such frames in a row.

A lane can fetch a run's words only once the run's frames are in the reader,
and then at most ``D`` words ahead of the builder, where ``D`` is its
read-ahead. A run of ``b`` beats crowded in one lane therefore takes at least
``1.6 b - D`` cycles. Over any period of the input the runs must fit in its
arrival time. When every frame is crowded and the runs take the lanes in
turn, no run leaves time to spare for the next, and each must fit on its
own:

   1.6 b - D <= 1.244 b, that is D >= 0.356 b.

For the 20-beat runs of 80-byte frames that asks for 7.1 words. In the A, X,
B, Y case the X and Y frames are crowded less (2 of 7 words), and over a
period the two runs of ``n``-fragment frames need ``32 n - 2 D`` cycles
against ``29.9 n``, that is ``D >= 1.07 n``.

**Longest run.** Longer frames make longer runs, and the pool bounds them,
because every fragment holds its own page until its frame is read. Take the
four-context pattern with frames of ``n`` fragments and the contexts of each
channel a quarter frame apart, so that each quarter period one context of
every channel ends a frame.

#. When a run's four frames are complete, each channel holds its run frame
   (``n`` pages) and the open frames of its other three contexts
   (``3n/4``, ``n/2`` and ``n/4`` pages), 10n pages for the four channels.
#. The next run's busy lane can reach its first words only while that run is
   complete and about ``D`` pages of the current run are still unread, since
   the lane has one word in each of those pages. So the pool holds about
   ``10 n + D`` pages of the 123 that the anchor and the four spares leave.
#. A run is ``b = 5 n`` beats, so ``D = 1.78 n`` and ``11.78 n <= 123``,
   which gives ``n <= 10``.
#. The longest run that the pool lets through is therefore four 200-byte
   frames, 50 beats, and needs ``D >= 17.8``.

If all four contexts end their frames in the same round, the pool holds
``16 n`` pages and ``n <= 7``. The first run of each period then has no
read-ahead, and ``8 n + 3 (8 n - D) <= 24.9 n`` gives ``D >= 16.6``. In the
A, X, B, Y case the pool holds about ``12 n`` pages, so ``n <= 9`` and
``D >= 9.6``. Traffic with longer runs than these cannot stay in the pool at
8 Gb/s whatever the reader does, and loses frames to cut fragments. The
240-byte frames of the four-context pattern are such traffic.

**The other reading.** If the header counts as channel time, a fragment of
``w`` words arrives in ``w + 2`` word times, so beats arrive every
``1.244 (w + 2) / w`` cycles at 8 Gb/s, 1.74 for five-word fragments against
the 1.6 that a crowded run needs, and no steady pattern runs short. At the
9.95 Gb/s peak a beat of five-word fragments arrives every 1.4 cycles,
though, and a 50-beat run is short by ``0.2 x 50 = 10`` words. With the old
6 words the reader would fall behind for as long as a peak burst of such
traffic lasts, until the pool ran out. So a read-ahead larger than 6 words is
needed under either reading, and ours sets its size.

**Sizes.** The read-ahead is 24 words a lane. That covers the 17.8 with the
two reads in flight, which count against the queue but are not yet usable,
and a little margin. The descriptor queue must let the busy lane of the next
run fetch its first 24 words before that run starts. That lane holds two
words of every page of its run, so they lie in 12 pages, and with the pages
of the beat in hand and those waiting for release that makes 16
descriptors. While the lane is light it cannot run a full 24 words ahead
within 16 pages, but it does not need to, because its queue refills as fast
as the builder moves on. Four
frame entries cover 16 pages of 80-byte frames, so the frame queue stays at
four. Each read-ahead queue is built as four banks of six entries, entry
``e`` in bank ``e mod 4``, so that its four oldest entries lie in four banks
and need a 6:1 row select and a 4:1 rotation rather than four 24:1 muxes.

**Cost.** make synth gives 75,980 cells and 613,735 um2 for the block,
against 67,565 and 525,490 um2 at freeze, so these sizes cost 8,415 cells
and 88,245 um2 (17%), the page writer's index fix included. Most of it is the 2,304 flops of the added read-ahead
words, about 46,000 um2, and the head and descriptor muxes. The floorplan
consequence is given under RTL freeze. On the synthesised netlist with ideal
clocks at the slow corner, the reader's worst path into a register is the
beat plan (7.74 ns, 4.43 ns of slack), so the larger queues do not set the
clock. Placed timing remains to be run. The header-counted reading would
need only about 12 words, which would roughly halve the added area.

A start-lane rule that spreads every frame evenly over the lanes would have
made the read-ahead unnecessary, but it needs the frame's last lane before
the fragment's first word is written. That is the context's state, which the
bank reads only at the fragment's end. A rule that uses only what the channel
has seen can be matched by an interleave, as the four-context pattern matches
the lane pointer. A lookup at every fragment's start would double the bank
operations (16-byte fragments on four channels would need two a cycle on one
bank), and a per-context lane table in flops costs more than the read-ahead.

**Measured.** test=interleave offers 8,040 Mb/s of the four-context pattern
for about 6,000 cycles in three ways, and test=workload has two of them
among its four patterns (see the Yucamane-URM interface document, Figures
the testbench checks). In the two that must reach 8,000 Mb/s a short frame
first moves channel ``c``'s lane pointer to ``c``, so that the channels' runs
are crowded in the same lane while their fragment ends reach the page writer
in different lanes. The bench runs test=interleave after
test=peak in one run, because the sign-off bench takes at most twelve runs.
In that run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pattern
     - Frozen reader (6, 8), out and in
     - Reader (24, 16), out and in
     - Frames dropped, frozen and now
   * - all channels in step, 80-byte frames
     - 6,215 of 6,221 Mb/s
     - 6,180 of 6,221 Mb/s
     - 0 and 0
   * - lane pointers a lane apart, 80-byte frames staggered
     - 7,894 of 8,041 Mb/s
     - 8,041 of 8,041 Mb/s
     - 63 over both, and 0
   * - lane pointers a lane apart, 200-byte frames staggered
     - 6,719 of 7,497 Mb/s
     - 8,045 of 8,040 Mb/s
     -

Sizing runs of an earlier form of the same test (alone, with the channels
set apart in time rather than by lane) on copies of the reader with other
sizes (read-ahead, descriptors, frames) gave, for the 200-byte frames
staggered: 16, 32, 8 and 20, 32, 8 dropped 2 frames each, 24, 8, 4 dropped
6, and 24, 16, 4 (the sizes chosen) dropped none. With 240-byte frames every
size dropped 23 to 38 frames, as the pool bound says.

**Write port.** The in-step pattern does not reach the reader at 8 Gb/s.
Each 20-byte fragment needs a 4-word and a 1-word write slot, and with equal
lane pointers the four channels' 1-word slots come in the same cycles and in
the same lane, so none can share a cycle. A round of 80 words takes 32 write
cycles, 2.5 words a cycle or 6.22 Gb/s, and tready falls (in 2,748 of 3,664
cycles of the run above). The same holds for the in-step 20, 20 and 25-byte
pattern of the workload, which goes in at 6,738 Mb/s. With the lane pointers
a lane apart, the 1-word slots fall in different lanes and pair up. This limit is the write
port's, and it is open. Lifting it needs a slot that carries the end of one
fragment with the start of the next. Under the other reading the in-step
pattern needs only 0.92 slots a cycle.

Completion latency
------------------

A frame's last word must reach the completion queue within 9 clk_core cycles
when nothing else contends. We give each step a budget, counting from the
edge at which the last beat is accepted (edge 0):

.. list-table::
   :header-rows: 1
   :widths: 56 20 24

   * - Step
     - Cycles allowed
     - Done by edge, at the latest
   * - last word in the intake FIFO
     - 1
     - 1
   * - last slot granted, words popped
     - 1 to 2
     - 2 to 3
   * - operation registered, op_valid
     - 1
     - 3 to 4
   * - X, crossbar grant into B0
     - 1
     - 4 to 5
   * - B0, address into the context SRAM
     - 1
     - 5 to 6
   * - B1, read, forward, add and state into B2
     - 1
     - 6 to 7
   * - B2, completion into its queue
     - 1
     - 7 to 8

That is 8 cycles at most, one under the limit. A step may take less, but none
may take more. The second slot cycle is for a last word that arrives behind a
full slot of the same fragment.

Pool capacity and the frame length cap
--------------------------------------

The page memory is four lanes of 512 words, 8 KiB, or 128 pages of 64 bytes.
The anchor page leaves 127 usable, and each of the four intakes holds a spare,
so 123 pages (7,872 bytes) are left for frames. With no frame open and
nothing waiting, the free-page count in STATUS reads 123.

A frame takes one page per 64 bytes of each fragment, rounded up, because
every fragment starts a fresh page. A 2,000-byte frame sent as one fragment
takes 32 pages, but sent as 125 fragments of 16 bytes it takes 125, more than
the pool holds. That is why an intake truncates instead of waiting, so
heavily fragmented frames are dropped and the pool never locks up.

MAX_FRAME is capped at 4,096 bytes. A frame of that length written in
fragments that fill their pages takes 64 pages, which leaves 59 for the other
channels and the frames waiting in the queues. A frame above 123 pages could
never be stored at all. The 14-bit byte count saturates at 16,383, far above
any frame the pool can hold, so over-length is always detected.


Protocol models
===============

We checked the message protocol and the bank pipeline with two Murphi models
(rumur) before the RTL was written. ``make model`` runs them outside CI, and
each must finish within five minutes.

The message model (``protocol/fragments.m``) has two channels and two
contexts on one bank, and a pool of four pages (the anchor and three usable).
Fragments take one or two pages and can be LF, errored, truncated or over
length, with the largest frame at two pages. The completion queue holds one
entry per channel and can be full, the release queue holds two entries, the
reader frees a frame's pages one at a time and ageing releases a frame after
one idle visit. Every context starts STALE, with the source anywhere in a
frame, as a core reset leaves it. A message that a state does not expect is
an error (a good fragment without pages, a push into a full queue, a read of
an undefined link or field).

The pipeline model (``protocol/bank_pipeline.m``) steps one clk_core cycle at
a time through X, B0, B1, B2 and B3 of one bank, with the matches registered
in B0, forwarding from B2 first and then B3, and the SRAM write landing at the
end of B2 so that a read at the same edge returns the old word. It has the
release queue (three entries) with the reservation rule, the walker, the free
list with its anchor at three pages, a reader that frees a page a cycle and
ageing sweeps in idle grant cycles. Channel 0 sends fragments of context 4
and channel 1 whole frames of context 8 on the same bank.

Both models check that every page has exactly one owner and that the free
count matches the list, that a delivered frame holds exactly its fragments'
pages in order and never an errored page, that a context's frames leave in
order, and that from every state all pages can return to the free list (no
deadlock and no lost page). The pipeline model also checks that B1 uses the
latest value of its context, that the reservation invariant holds and no push
finds the queue full, and that no link has two writers in a cycle.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (2 threads)
   * - fragments.m
     - 1,031,801
     - 52 s
   * - bank_pipeline.m
     - 588,252
     - 156 s

Each model was seen to fail on a planted fault: the reset sweep writing IDLE
(DR-3), a drop that releases the frame without linking the fragment, a walker
that runs only when its queue is full, forwarding from B2 only or from B3
first (DR-10), a reader or crossbar that ignores the reservation (DR-2), and a
free list without the anchor page (DR-8).

The models leave out the real sizes (128 pages, four channels and banks,
1,024 contexts, an 8-entry release queue), count bytes in whole pages and use
an age limit of 1. Lane rotation, write slots, the intake FIFO, the
asynchronous FIFO, uplink resets, counters and the initialisation sweep are
not modelled, and round-robin and WRR choices are left free. The pipeline
model has one bank, so grants in several banks in one cycle are not covered
by it; the testbench covers them.

What the models made us decide:

- The engine applies a context's operations in grant order. When one context
  arrives on two channels at once, the order between them is free, and the
  result follows the grant order (the model found a frame made of an old
  tail after a core reset when the second channel's whole frame was granted
  first).
- A context's frames leave in order only while it stays on one channel. Once
  it moves, its frames sit in two completion queues and the WRR order
  decides.
- A full completion queue is judged at the start of the B2 cycle, so a pop
  in the same cycle does not save the frame.
- A fragment without pages must be truncated, and a sweep writes back any
  context that is not IN_FRAME unchanged.
- The walker reads a page's link in the cycle it appends the page and never
  reads the link of a chain's tail. The reader reads a page's link before it
  frees the page.

A short run of the reservation rule at full size found the starvation case
described under Release queue and its reservation. It is not yet fixed.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Clock
     - Frequency
     - Period
     - Source and relation
   * - clk_core
     - 77.76 MHz
     - 12.86 ns
     - line rate / 32, main clock
   * - clk_cfg
     - 38.88 MHz
     - 25.72 ns
     - clk_core's source divided by two, rising edges on every second
       clk_core edge
   * - clk_up
     - 78.125 MHz
     - 12.8 ns
     - uplink SerDes reference, asynchronous
   * - scan_clk
     - 20 MHz
     - 50 ns
     - scan shift only

Paths between clk_cfg and clk_core are timed with no synchronisers, and each
gets one clk_core period. We build the clk_cfg tree to clk_core's mean
insertion delay within 0.2 ns, so these paths need no hold repair. clk_up
crosses only through the asynchronous FIFO and ``urm_sync`` synchronisers,
and those paths are bounded by one clk_up period with no hold check. Each
functional clock passes one ``urm_clock_mux`` before its tree.

Insertion delay must stay at or below 3.5 ns at every clk_core and clk_up
sink, scheduled ones included, to match the TC and MAC blocks. Skew must stay
within 0.6 ns outside the schedule below.


Resets
======

The three resets are active low, asserted asynchronously and released through
a ``urm_reset_sync`` (two flops) in their own domain. test_mode bypasses the
synchronisers. While a domain is in reset, no port that it serves accepts a
transfer. In a core reset and through the sweep after it, every
sN_axis_tready is low. In a cfg reset the AXI4-Lite readies and valids are
low, and in an uplink reset m_axis_tvalid is low.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What a reset of this domain alone does
   * - rst_core_n
     - Clears the intakes, writer, engine, pool, completion queue, reader,
       the core side of the FIFO and the counters. The free list returns to
       all 127 usable pages, so every page in flight comes back. After the
       release the sweep writes every context to STALE in 256 cycles, and
       every sN_axis_tready stays low until it ends (contexts_ready). The
       first frame of each context is then dropped and counted. On the
       uplink, a beat already valid stays until the MAC takes it. If the MAC
       had taken part of a frame, the up side then sends an abort beat for it.
       Unread entries are discarded. The registers keep their values.
   * - rst_up_n
     - Clears the up side of the FIFO and the output register, so
       m_axis_tvalid is low. The reader aborts the frame in flight, releases
       its pages and counts a drop. Frames whose last beat was unread in the
       FIFO are counted as drops (lost_frame). Intake and engine go on, and
       finished frames wait in the completion queue, where a full queue drops
       and counts further frames. After the release the up side sends the
       abort beat first, and frames follow once the handshake with the core
       side is done.
   * - rst_cfg_n
     - Returns MAX_FRAME, WRR_WEIGHT and AGE_TICK to their reset values and
       drops any pending AXI4-Lite response. Counters and traffic go on, now
       with the default configuration. No counter is cleared.

An access in the first cycle after a reset pin rises waits for the
synchronised release, two or three edges of that domain's clock. A beat
offered on a channel then waits further, through the 256-cycle sweep, because
sN_axis_tready rises no earlier than the cycle after contexts_ready (STATUS
bit 8). It lands on a STALE context, so its pages are released, and if it is
an LF fragment the frame is counted as a drop. After rst_up_n the MAC first sees m_axis_tvalid low and then the abort
beat. An AXI4-Lite access after rst_cfg_n is taken as soon as the readies
rise and sees reset values.

Every clock must keep running after its reset is released, and both clk_core
and clk_up must run for the FIFO handshake to complete, because its pointers
and flags settle through synchronous clears.


Test
====

Scan replaces every flop but the synchronisers' first stages. There are
eight chains, each within one domain: six on clk_core, one on clk_cfg and one
on clk_up. They are stitched after detailed placement in bands of 60 um that
run west to east and back, and the clk_core order is cut into six equal
chains. The 15 first stages stay plain flops outside the chains, so that
each sees only its foreign input. In shift mode every chain runs on scan_clk
at 20 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Chain
     - Domain
     - Flops
     - Ports
   * - 0 to 5
     - clk_core
     - 1,568 or 1,569
     - scan_in[0..5], scan_out[0..5]
   * - 6
     - clk_cfg
     - 99
     - scan_in[6], scan_out[6]
   * - 7
     - clk_up
     - 194
     - scan_in[7], scan_out[7]

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - test_mode
     - scan_en
     - Notes
   * - func
     - 0
     - 0
     - functional clocks through the clock muxes, reset synchronisers in use
   * - shift
     - 1
     - 1
     - every ``urm_clock_mux`` selects scan_clk, resets bypass their
       synchronisers, every clock gate is forced open

Each clock mux (``u_mux`` inside ``urm_clock_mux``) is one
sky130_fd_sc_hd__mux2_2 with test_mode on its select, which the flow sizes up
to mux2_8 before the clock tree, because the mux2_2 took 1 ns at the slow
corner to drive the tree's root buffers. Register groups of 16
bits or more with one enable are clocked through ``urm_clock_gate``, a
sky130_fd_sc_hd__sdlclkp_2 whose SCE pin is scan_en. Kit cells are
instantiated only inside these wrappers.


Floorplan
=========

Utilisation counts standard cells and macros over the core area, as
OpenROAD's initialize_floorplan does, and starts at 45% at 1.3:1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - four context SRAMs, 479.78 x 397.5 um each
     - 0.763 mm2
   * - four page SRAMs, 683.1 x 416.54 um each
     - 1.138 mm2
   * - standard cells (estimate)
     - 0.43 mm2
   * - total
     - 2.331 mm2
   * - core at 45% (2.331 / 0.45)
     - 5.180 mm2
   * - width x height at 1.3:1 (height = sqrt(5.180 / 1.3))
     - 2,595 x 1,996 um

RTL freeze
----------

The RTL is frozen at commit 688e358. Its synthesised netlist (CQ_DEPTH 32)
has 67,565 standard cells of 525,490 um2 and the eight SRAMs of
1,901,004 um2. At 45% utilisation and 1.3:1 that gives the outline below,
which initialize_floorplan snaps to whole rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width x height (um)
     - Area (um2)
   * - core
     - 2,647.30 x 2,034.56
     - 5,386,091
   * - die, 10 um around the core
     - 2,667.615 x 2,056.63
     - 5,486,297

After freeze an RTL change needs a reason from a report, a review or a
failing test.

Two changes have been made since. The reader's read-ahead and descriptor
queue grew (see Reader rate), and the page writer's partner search now
indexes the channels with unsigned values, because Yosys read the signed
index that it had as out of range for channels 2 and 3 and never paired them.
With both the synthesised netlist has 75,980 cells of 613,735 um2, and the
floorplan stage, which sizes the core from 45% utilisation, makes a die of
2,715.33 x 2,093.33 um (5,684,082 um2), 3.6% above the frozen outline. Kept at the frozen outline, the same netlist would
start at 46.7% utilisation, outside the floorplan check's 45 +- 1%. Which of
the two gives way is open.

Data flows west to east and the SRAMs stand in two columns across it, each
inset 18% of the core width from its own edge. From west to east that gives a
467 um strip for the intakes next to the channel pins, the context column
(480 um), a 498 um strip for the crossbar, banks, pool, writer and registers,
the page column (683 um), and a 467 um strip for the reader, completion queue
and FIFO next to the uplink pins. Bank 0 and lane 0 are at the bottom of
their columns.

Both SRAM types have pins on all four edges. Port 0's data is on the south
edge and its address mostly on the west, port 1's data is on the north edge
and its address mostly on the east. In R0 the page column's write addresses
face the writer and its read addresses face the reader. Each column shares
its spare height equally among the five gaps above, below and between its
SRAMs:

* context column: (1,996 - 4 x 397.5) / 5 = 81 um per channel
* page column: (1,996 - 4 x 416.54) / 5 = 66 um per channel

Every SRAM keeps at least 40 um of routing channel on each edge with pins,
and the data buses run through the channels. Each bank's B1 logic must stay
within about 100 um of its SRAM's read data pins, which lie on the north edge
between 141 and 335 um from the macro's west edge. That logic is therefore
placed in the channel above its SRAM, next to those pins. Soft blockages keep
the global placer out of the rest of the channels, so that cells do not choke
the routing at their mouths. The columns and channels are refined from
the first placement's congestion map and timing.

The SRAMs' supply pins are met4 bars on their west and east sides, which only
met5 straps running east to west can reach. Every SRAM therefore keeps an
orientation with vertical bars (R0, MX, MY or R180), and we place all eight
R0. A macro turned by 90 degrees would meet a strap only where one happens to
lie on a bar.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 62 26

   * - Side
     - Ports
     - Pins
   * - west
     - s0_axis_* to s3_axis_*, channel 0 at the bottom, in quarters
     - 204
   * - east
     - m_axis_*, clk_up, rst_up_n
     - 162
   * - north
     - s_axil_*, clk_core, clk_cfg, scan_clk, rst_core_n, rst_cfg_n,
       scan_in, scan_out, scan_en, test_mode, between the SRAM columns
     - 129

That is 495 signal pins. The registers sit at the north edge between the
columns, under their pins.


Power
=====

Rails are on met1 and straps on met4 (vertical) and met5 (horizontal).
Signals use met1 to met5. Each SRAM's met4 bars join every met5 strap that
crosses them. The chip's grid meets the block only at the ends of the met5
straps on the west and east edges, and the IR analysis feeds only those
points.

Static drop must stay within 3% of the supply on each rail, 48 mV at 1.60 V.
We size the straps for this load (all figures estimates):

#. The SRAMs take 8 x 8 mW = 64 mW at full rate.
#. The logic takes about 56 mW, until the workload run gives its activity.
#. The total is about 120 mW, or 75 mA per rail at 1.60 V.
#. met5 straps 3.2 um wide at a 60 um pitch per net give 1,996 / 60 = 33
   straps per net, 2.3 mA each.
#. One strap across the block is 0.0285 ohm/sq x 2,595 / 3.2 = 23 ohm.
#. Fed from both ends and loaded evenly, it drops I x R / 8 = 2.3 mA x
   23 ohm / 8 = 6.6 mV at the centre, 0.4% of the supply.

The rest of the 48 mV is left for the vias, the rails, the SRAMs' local
current and the chip above. The met4 straps (1.6 um at 60 um) only carry
current from the rails to the nearest met5 strap, 30 um away at most. The
same pitch crosses each SRAM's bars six or seven times (397.5 / 60). The IR
run with the workload's activity confirms or changes these sizes.


Timing budgets
==============

The block is timed flat, as one level, so there is no hierarchy to time
across and no block timing model inside it.

All figures are at the slow corner (ss, 1.60 V, 100 C, 12.86 ns) with 3%
setup uncertainty and a 5% derate, 10% on the SRAMs. Hold is also checked at
the fast corner (ff, 1.95 V, -40 C) with 50 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - context SRAM read to the B2 register
     - half a cycle plus the 1 ns schedule, about 5.4 to 5.6 ns for the
       forward mux, the 14-bit add and the state select (derived below)
   * - free-list pop
     - one cycle from the head register, through the 128:1 mux of 7 bits
       that reads link[head] and the allocation grant, back into head
   * - release walk
     - one cycle from the walker's page register through link[page] and the
       tail append, back into the walker
   * - last word in to completion queue
     - 9 clk_core cycles without contention (at most 8 budgeted, see above)
   * - west ports
     - 5.8 ns in and out against clk_core, leaving 12.86 - 5.8 - 0.39 =
       6.67 ns inside. Inputs go straight into the intake FIFO and
       sN_axis_tready comes from a flop.
   * - east ports
     - 6.4 ns against clk_up, leaving 12.8 - 6.4 - 0.38 = 6.0 ns inside. The
       outputs come straight from flops, and m_axis_tready feeds only the
       output register's load and the read pointer.
   * - north ports
     - 10.3 ns against clk_cfg, leaving 25.72 - 10.3 - 0.77 = 14.6 ns
       inside
   * - clk_cfg to and from clk_core
     - one clk_core period, timed with hold
   * - clk_core to and from clk_up
     - at most one clk_up period, no hold check

The half-cycle read path is the hard one. The bank presents the address at a
rising edge, the SRAM gives the data after the falling edge, and the B2
register captures at the next rising edge. Step by step:

#. Half a period is 12.86 / 2 = 6.43 ns.
#. Less the context SRAM's read delay after the falling edge, at most
   0.48 ns in the typical view and 0.53 ns with the 10% derate (estimate).
   5.90 ns left.
#. Less the setup uncertainty, 3% of 12.86 = 0.39 ns. 5.51 ns left.
#. Less the capturing scan flop's setup, 0.49 to 0.71 ns at the slow corner.
   4.80 to 5.02 ns left.
#. Less the schedule's 0.25 ns tolerance. 4.55 to 4.77 ns left.
#. Less the clock derate, 5% of about 3.5 ns, 0.18 ns. 4.37 to 4.59 ns left.
#. Plus the SRAM clock scheduled 1 ns early at the slow corner. 5.37 to
   5.59 ns left.

The forward mux, the 14-bit add and the state select are planned at about
3.8 ns after derate, so the path keeps 1.5 ns or more. Without the schedule
the margin would be about 0.6 ns on a typical-only model, which is why we
schedule. Placed timing at the slow corner reports this path's slack.


Skew schedule
=============

The clock pins of the four context SRAMs (clk0 and clk1 of
``u_context_ram.g_bank[0..3].u_sram``, eight pins) are scheduled early
against the bank registers. That turns the SRAM's typical-only read into
margin on the half-cycle path. The writes and addresses into those SRAMs
start from registers and have most of a cycle to spare, so they can give up
the 1 ns. On the read side the data leaves after the falling edge, so an
early clock adds no hold risk.

The early branch is the same tree with fewer stages, so its offset scales with
cell delay. It gives about 1 ns at the slow corner and only about 0.4 ns at
the fast one, and the schedule states each corner's arrival on its own.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Sinks
     - Planned, slow corner
     - Planned, fast corner
     - Tolerance
   * - context SRAM clk0 and clk1, 8 pins
     - 1.0 ns before the clk_core mean
     - 0.4 ns before the clk_core mean
     - 0.25 ns of the plan
   * - every other clk_core and clk_up sink
     - at its clock's mean
     - at its clock's mean
     - skew 0.6 ns at most
   * - clk_cfg sinks
     - clk_core mean
     - clk_core mean
     - 0.2 ns

Each SRAM column has a branch of its own from the clk_core mux: a root
buffer, a column buffer in the middle channel and one buffer under each SRAM
that drives both of its clock pins. The branch is built after the register
tree and then lengthened by clkbuf_4 stages at its root until it reaches its
planned arrival at the slow corner. The clk_cfg tree is lengthened in the
same way to the clk_core mean. The page SRAMs are planned at the clk_core
mean. The achieved arrivals are in the run records.

Insertion delay stays at or below 3.5 ns at every clk_core and clk_up sink,
the scheduled ones included. A first estimate across this die is 3.1 to
3.2 ns, so the tree is planned rather than left to defaults. The absolute
arrivals are fixed from the first placed timing and handed off with each
offset's reason and the achieved arrival.
