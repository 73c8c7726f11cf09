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
fragment of a frame, appends a completion to channel 2's list in the
completion queue, which keeps it at the frame's head page. The uplink reader picks
frames from the four lists by weighted round-robin,
reads their pages back four words a cycle, builds 128-bit beats and frees
each page after its last word. The beats cross to clk_up in an asynchronous
FIFO.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 46 12 12

   * - Unit (module)
     - Clock
     - Job
     - Cells
     - Area (um2)
   * - ``urm_intake`` x4
     - core
     - 8-word input FIFO, fragment byte count and error flag, one spare page,
       a held page and three parked ones, lane rotation, write slots, page
       close, end-of-fragment operation
     - 21,553
     - 150,362
   * - ``urm_page_writer``
     - core
     - oldest-first grants of the four channels' slots onto the page memory write
       port, with lane merging
     - 2,155
     - 17,190
   * - ``urm_context_engine``
     - core
     - ``urm_context_crossbar``, four ``urm_context_bank`` pipelines, reset
       sweep, ageing, release-queue reservation
     - 7,348
     - 68,021
   * - ``urm_page_pool``
     - core
     - page links and metadata in flops, free list and its count pointer,
       release queue, page close and bank link queues
     - 24,296
     - 166,271
   * - ``urm_completion_queue``
     - core
     - an entry at each frame's head page, one linked list per channel,
       weighted round-robin
     - 16,106
     - 141,245
   * - ``urm_uplink_reader``
     - core
     - page walk, per-lane fetch and 24-word read-ahead, beat building, page
       release
     - 28,310
     - 249,762
   * - ``urm_async_fifo``
     - core, up
     - 8 beats of 158 bits, Gray pointers, run handshake, ``m_axis_`` output
       register, abort beat
     - 4,473
     - 48,852
   * - ``urm_registers``, ``urm_counters``
     - cfg, core
     - AXI4-Lite slave, configuration, status, frame, byte and drop counters
     - 4,466
     - 31,237
   * - wrappers and shared parts
     -
     - ``urm_context_ram``, ``urm_page_ram``, ``urm_clock_gate``,
       ``urm_clock_mux``, ``urm_sync``, ``urm_reset_sync``, and
       ``urm_age_order``, the age order that the crossbar and the page
       writer grant by (its cells are counted in theirs)
     - 45
     - 288
   * - total, unit by unit
     -
     -
     - 108,752
     - 873,229
   * - total, flat netlist of the flow
     -
     -
     - 102,220
     - 845,393

The planned size was about 36,000 instances. The full-size design
synthesises to the figures above, which replace that plan. The unit rows
come from a synthesis that keeps the hierarchy
(scripts/floorplan/unit_measure.tcl, with the flow's ABC script, summed by
scripts/floorplan/unit_flow.py) and the last row from make synth, both on
the RTL of commit ad4fc87. The flow's own netlist is flat, where synthesis
shares logic across the units, and comes out about 3% smaller. The uplink
reader, the page pool, the intakes and the completion queue make up four
fifths of it. In the same kind of synthesis the head rows of design review
row Z took the reader from 23,752 cells and 205,308 um2 on commit d153e7b to
20,178 cells and 194,567 um2 on commit a97b120. The run records give each
count with its commit.

The flow maps with ABC for delay but leaves buffering to the placement
repair. ABC's own buffer step put about 7,400 buffers into the netlist of
commit 217b6fe (parked pages and two close heads), 110,842 cells against
the size check's limit of 1.5 times the planned 72,000 cells. Without it
make synth gives 103,461 cells and 853,635 um2. The placement then
inflated the cells for routability by 3.9%, where route-23's, on the RTL
before parked pages and with ABC's buffers, inflated them by about a third,
and the probe after the tree's repair used 46% of the tracks against 59%
(route-25 in the run records). The RTL differs between the two runs too,
so that comparison does not isolate the buffers.

The requirements plan the completion queue at 48 entries and accept 32 to
64, and they say that the depth sets only how many finished frames wait on
a stalled uplink. The two cannot both hold, because no depth in that range
keeps a running uplink from dropping frames (design review row CQ-1). We
keep the rule that no frame is dropped while the uplink runs, and depart
from the planned depth: the queue keeps one entry per page, 128 in all, and
holds every frame that the pool can hold (see Completion queue capacity). It is
about 94,000 um2 larger than the queue of 32 shared entries, which had
4,145 cells and 47,305 um2 in the unit synthesis of commit bdb49d5.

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

A fragment starts either on a fresh page or in the page that its context's
previous fragment on the same channel left part-filled (see Held pages
below). Every channel has a lane pointer that gives the lane of its next
word. It moves on by one lane a word, rst_core_n returns it to 0, and a
fragment that brings back a parked page moves it to that page's next
position. A fresh page's start lane is the channel's lane pointer. A
fragment that continues a held page keeps that page's start lane, and its
first word takes the page's next position, in the lane where the pointer
then stands. Every page that a fragment
moves on to keeps the start lane of the page before it, so four
consecutive words of a fragment always fall in four different lanes.

For example, if channel 1's pointer is at lane 2 and a 24-byte fragment
arrives, its six words go to lanes 2, 3, 0, 1, 2 and 3 of a new page with
start lane 2. The page's last word index is 5, and the channel's pointer
moves on to lane 0.

Held pages
----------

A frame sent in short fragments would take a page for every fragment if
each fragment started a fresh page, so a 2,000-byte frame of 16-byte
fragments would need 125 pages. Instead, a non-LF fragment that ends in a
part-filled page leaves that page open with its intake (held), and the
context's next fragment on the channel goes on writing in it. A fragment of
another context in between moves the held page into a small table of
parked pages and brings it back for the context's next fragment. So a
frame whose channel carries up to four contexts at a time has all its pages
full but its last, except where the breaks listed under What it does not
cover occur, and the reader walks a page for every 16 words.

Each intake has one hold register, for the page of the channel's last
fragment, and a table of three parked pages (``PARKED``), so it keeps the
pages of up to four contexts. The held page, its fill, the lane pointer
and the start lane stay where the fragment left them, so the next
fragment's words take the next lanes exactly as if the fragment had gone
on. A held or parked page is owned by its intake and is not in any frame's
chain. Its metadata is written when the fragment that keeps it ends, as for
any page that a fragment ends in, and again by each fragment that goes on
in it, so the last write holds the page's final fill.

**Same context.** Each beat that starts a fragment is compared at the port
with the context of the channel's previous fragment, and the result is
stored with the word in the FIFO. The compare ends late in the cycle, so the
slot decision treats a word that arrived at the last edge as unknown for
one cycle.

**End of a fragment.** A slot that ends a fragment F keeps F's last page
when F is not LF, is not being dropped after a cut, carries nothing, and
leaves room in the page, unless the word after F's end is already in the
FIFO and belongs to another context. The page is closed as at any
fragment end, with its last word at fill - 1, but it stays with the
intake, and F's operation hands the bank only F's other pages, from its
first page to the page before the held one, with has_pages clear when
there are none.

**Carrying.** When the word after F's end is known to be of F's context,
the slot carries the next fragment G's first words as before, but in F's
page, at the positions after F's last word and as far as the page reaches.
Nothing is closed, F's operation hands on its other pages as above, and G
starts with F's page as its first page. When the word after the end is of
another context, or not yet known, G is carried on the spare page as
before, and F's page is closed. G is carried on the spare only while no
page is parked, because G's context could have a parked page, and G's
frame would then get a fresh page ahead of it.

**Continuing.** With a page held and no fragment active, a head word known
to be of the held context starts its fragment in the held page, without
the spare. A word not yet known waits a cycle for its flag. A word of
another context first parks the held page or swaps it with its own
(below), and only when the table is full and the word has no entry is
the held page flushed. The word then starts on the spare as any fragment
does.

**Parked pages.** An entry holds what the hold register holds: context,
page, start lane, fill in words (1 to 15) and the recent flag, with a
valid bit and a flag for a pending ageing flush. A context is held or
parked at most once on a channel. With no fragment active and a head word
whose context is known, one of three moves is made in a cycle of its own,
and none of them makes an operation or touches the pool, since the page
was closed when its fragment ended:

- Park. A page is held, the word is of another context, it has no entry,
  and an entry is free. The held page moves into the lowest free entry.
- Swap. A page is held and the word's context has an entry. The held page
  and the entry change places.
- Restore. No page is held and the word's context has an entry. The entry
  moves into the hold register.

A swap and a restore load the page's fill and set the lane pointer to
(start lane + fill) mod 4, so the word takes the page's next position,
where it would have gone had its fragment followed at once, and the
fragment then goes on in the held page as any continuing fragment does. A
flag (``restored``) tells the slot decision that the head word continues
the held page, since its same-context flag compares it with the previous
fragment and not with the page that was brought back.

The head word's context is compared with the three entries from the FIFO
entry and the table, both flops, and the result is registered with a
flag that says it holds for the current head and table (``parked_hit``,
``parked_known``). The flag is clear for a cycle after the head word
changes and after a swap or a restore. The moves read these registers,
and the slot decision reads a flag of its own that is formed from them
for the next state (``head_clear``: the word is known to have no entry,
or the table is empty), so no new late input reaches the decision
register. A fresh fragment starts only when ``head_clear`` is set. With the
table empty a word starts as before, and while pages are parked its first
slot comes two cycles later than that. A swap or a restore gives the word
its slot in the second cycle after it reaches the head, one cycle after a
word of the held context would have it.

**Flush.** A flush hands the held page to the bank in one cycle, without
a slot, and writes nothing to the pool, because the page was closed when F
ended. When F's operation still waits in the op register, the flush folds
the page into it: the operation gets has_pages, the held page as its last
page, and as its first page too when it had none, which is the operation
that F would have made without keeping the page. The op register is not
offered to the crossbar in the cycle of the fold, so the crossbar never
takes a half-changed operation. Otherwise the flush loads a flush
operation {context, page} into the op register and waits only for the
register to be free. Either way the page reaches the engine before any
later operation of the channel. Each ageing pass (see Ageing of abandoned frames) ends a period. A held
page that was neither kept nor continued since the end of the previous
period is flushed at the end of the next one, unless a word of its context
is at the head, so a hold lives one to two passes without use. Parked
pages age in the same way, and a parked page keeps the recent and pending
flags that it had in the hold register. An entry due for its flush loads
a flush operation {context, page} once the op register is free and no
end slot is being loaded, one entry at a time, and only while no fragment
start can be of its context: a fragment is active, the FIFO is empty, or
the registered compare says that the head word is of another context. With
AGE_TICK at 0 there are no passes, and held and parked pages stay until
their context's next fragment on the channel. rst_core_n clears the hold
register and the table together with the pool.

For example, channel 1 sends context 12 in 20-byte fragments A, B, C and D
with the lane pointer at 0. A's first slot writes words 0 to 3 of a fresh
page P with start lane 0. If B's first word is in the FIFO and known when
A's fifth word goes out, that slot carries B's first three words into P (positions 5
to 7, lanes 1 to 3); otherwise A's fifth word goes out alone, P is held
with fill 5, and B's first slot starts at position 5 in lane 1. Either way
A's operation hands no page. Only when B's first word arrives at the edge
that A's fifth word goes out, so that its flag is not yet known, is B
carried on the spare, P closed with five words and handed on by A's
operation. Otherwise D's slots move on to the spare page Q when
P is full at position 16. D holds Q, and its operation hands P.

If B is of context 13 instead and its first word arrives a cycle after A's
fifth word went out, P is held with fill 5 and closed with five words. B's
first word is known a cycle later, nothing is parked, and P is parked in
entry 0 in that cycle, while B starts on the spare in the next. When C of
context 12 follows B, B's page is held, and C's first word swaps it with
entry 0. The lane pointer moves to lane 1, and C's five words go to
positions 5 to 9 of P. Had four pages been held or parked already, with
none of context 13, P would have been flushed instead. If A's operation
is still waiting then, the flush folds P into it and A's operation hands
P, as it would have without the hold. If the crossbar took A's operation
in the cycle after A's end, the flush loads a flush operation for P, and
B's end slot waits for its grant.

**At the bank.** A context word records the channel of the frame's
fragments and whether the frame has a linked page yet, and an operation
says whether its first page was held (continued) and whether it is a
flush. A frame's fragments must come on one channel, and a fragment from
another channel drops the frame, because the frame's last words may sit in
the first channel's held page. A continued operation is good only when its
context has a frame open on its own channel. Any other continued operation
is stale, its held page having outlived the frame, and it is treated as a
bad fragment. A flush of an open frame on its own channel appends the page.
Any other flush releases its page and changes nothing else, so a stale
hold never drops a frame that another channel has opened since.

A stale hold therefore costs one more frame in one case only. When a frame
moves from channel 1 to channel 2 and is dropped, channel 1 may still hold
its page. If the context's next fragment on channel 1 comes before that
page is flushed, it continues the page and its frame is dropped as well.

The bank needs no change for parked pages. Each context still sees the
operations that it would see alone on its channel: continued operations
for the fragments that go on in its page, and a flush only when its page
is handed on without its next fragment, by ageing or with the table full.

**What it does not cover.** A frame still gets a part-filled page in
mid-frame at these breaks:

- a fifth context on the channel while four pages are held and parked,
  which flushes the held page,
- an ageing flush of the held page or a parked one,
- an end slot that finds the next fragment's first word of another context
  in the FIFO, where the page is not kept, as before parked pages,
- a next fragment carried in the ending slot before its first word was
  known to be of the same context.

A channel that sends five or more contexts in turn therefore flushes a page
in every round, and a fresh page for every fragment is the limit again
when many contexts interleave. Held and parked pages count against the
pool like spares, up to four per intake (see Pool capacity and the frame
length cap). A held or parked page belongs to an open frame, or to a
dropped one until its stale hold is flushed or continued.

Write slots and the page writer
-------------------------------

A write slot holds up to four words of one channel, taken from the head of
its FIFO in arrival order, with one lane address each. The words of a channel
go round the lanes, so the words of one slot never share a lane. The intake
offers a slot when it holds four words, or a fragment's last word, or at
least one word after a cycle in which the channel took no beat. A slot never
waits for later words. It may straddle two pages of one fragment, which is
how a fragment moves from a full page onto its next, and it may carry the end
of one fragment together with the start of the next (below).

The slot decision starts from flops. Each intake keeps the flags of its four
head words (last, keep error and byte count) in a head window register, which
is loaded every cycle with the FIFO entries from the read pointer on, moved
past the words that the slot or a drop takes. A beat accepted in the same
cycle can land in the window. It arrives 5.8 ns into the cycle, so its flags
(the keep check and the byte count) are formed from the port while the stored
entries are rotated, and they enter through one 2:1 mux at each window
position. The mux selects the beat where the write pointer's distance from
the read pointer equals the position plus the words taken, which depends on
flops and the slot only. For example, with three words in the FIFO and a slot
that takes two, a beat accepted in that cycle goes to window position 1.
The window holds no tuser, so a carried start reads its context and flags
from the FIFO entry of its first word, which only loads registers.

**The registered decision.** What a slot takes is decided from the FIFO
count, the window's last flags, the fragment's state, the page room, the
spare and the waiting operation. Each intake keeps that decision in a
register of its own: the request, the lanes that the slot writes, the lanes
that carry the next fragment, and the head words' valid, last and carried
flags that the pops and the booking use. At every edge the register loads the
decision for the state that the same edge loads, so it always equals what the
current state gives, and the page writer sees each intake's request and
lanes straight from flops. An assertion in the intake compares the register
with the decision formed from the current state in every cycle.

The request is also loaded into two flops of its own from the same next
decision. The intake's pops, loads and page closes read one of them, and the
page writer reads the other, which has no other load and can therefore be
placed beside the writer's round-robin. Both carry the keep attribute,
because synthesis merges equal flops otherwise, and an assertion checks in
every cycle that both equal the request bit of the decision register.

Five inputs of the next state come late, and each enters near the register.
The writer's grant comes back across the gap between the intakes and the
writer, so every next state that the decision reads is formed twice, for the
slot held and for the slot taken, and the decision is formed from each. The
pool's grant of a spare page also crosses the die, so each of these is
formed with the new spare and with the spare that the intake keeps without
it. The beat on the port arrives 5.8 ns into the cycle, so each is formed
once more for no beat, a beat without tlast and a beat with tlast. That
makes twelve copies of the decision. The writer's grant, the beat and the
pool's grant select among them in that order. The pool's empty flag then
reaches only the request and the two cut flags, one gate beyond the one that
forms no_page_next. The crossbar's op_ready comes last of all. It changes only
the request of a slot that ends a fragment and whether a flush folds into
the waiting operation or loads one of its own, through the op register's
next state, so the result is formed for both of its values and op_ready
selects at the register. When the spare is
missing, the lanes leave out the words beyond the page whether or not the
pool is empty, because without the spare a slot is offered only as a cut.
So the lanes differ from the combinational ones only in cycles without a
request, which the writer does not read.

The same holds for the words that the slot or a drop pops, so the register
also carries them and their counts, formed from the spare as the lanes are.
In every cycle that pops they equal the words that the registered empty
flag gives, which an assertion checks. The pops, the next FIFO count and
window and the next decision therefore start from the register and not
from the count adders behind the empty flag. On a synthesis of the intake
alone (slow corner, ideal clocks) this took the worst path into the
decision register from 7.09 to 5.79 ns. Before it, route-17's placement
missed by 0.888 ns from no_page into the decision (30 endpoints), 41 cells
within intake 3.

For example, channel 0 holds three words of a fragment, and its fourth beat
is on the port in cycle n - 1 and accepted at edge n. At edge n the register
loads the copy formed for a beat without tlast, which sees four words, and
the slot is requested in cycle n, the cycle in which the combinational
request came before. Slots are offered and granted in the same cycles as
before, so the completion latency budget, the peak burst and every bench
figure stay as they were (see Completion latency and Peak burst before
tready falls).

**The next fragment in the same slot.** A slot holds at most one fragment
end. When its words reach the last word of a fragment F, the slot goes on
with the first words of the channel's next fragment G that are already in the
FIFO, up to four words in all, if all of these hold:

#. F was under way before this slot, so its first words went out in an
   earlier slot.
#. The slot takes no new page for F, that is, none of F's words in it lies
   beyond F's current page.
#. F is not being dropped after a cut.
#. The intake holds its spare page and has no page parked, unless G stays
   in F's page (below).

The slot never takes G's last word, so that it never holds two ends. Since a
fragment of 16 bytes or more has four words or more, this matters only for
shorter ones. If a condition fails, the slot stops at F's end, and G starts
in a later slot as any fragment does.

When F is not LF and G is known to be of F's context, G stays in F's page
as far as the page reaches, and nothing is closed (see Held pages,
Carrying). Any other G starts on the spare page. Its start lane is the lane
after F's last word, where the lane pointer stands anyway, and its carried
words lie on line 0 of that page. The slot's lane addresses then point into two pages, the line of
F's last word and G's first line. When the slot is granted the intake books
both fragments:

- F's page is closed with its start lane and last word index, and F's
  operation is loaded with the bytes and error flag of F's words alone,
  exactly as for a slot that ends F on its own.
- G's fields are loaded from the carried words: context and LF from the
  tuser of G's first beat, the error flag from its bit 11 and the keep
  checks of the carried words, their bytes, the spare as first and current
  page, and the words on that page. tuser counts on a fragment's first beat
  only (see the interface document), and a carried start reads exactly the
  FIFO entry that a start in a slot of its own would read.
- The spare is used, and the intake asks the pool for another from the next
  cycle, as after any fragment start.

A slot that is offered but not granted is formed again in the next cycle from
the words then in the FIFO. A waiting end slot therefore picks up G's words
as they arrive, while an end slot that the writer grants at once goes out
with only what was there.

The conditions come from what an intake holds. It has one spare page, so a
slot cannot open a page for F and another for G, and one operation register,
so one end per slot. The other cases stay as they were:

- Without a spare, F's end slot carries only a G that stays in F's page.
  Any other G's first slot then waits for the spare as a fragment start
  always has, and with the pool empty G is cut at its start, writes
  nothing, and its beats are dropped with tready high.
- An errored F (tuser[11] or a bad tkeep) is written as usual and may carry
  G, and the bank drops F's frame when the operation arrives. An errored G is
  flagged from its first beat as before.
- A cut F is dropping. Its remaining words are popped up to its end with
  nothing written, and G starts in a later cycle.
- While F's predecessor's operation waits for the crossbar, F's end slot is
  not offered, carry or not.
- rst_core_n clears the FIFO, the fragment registers, the spare and the lane
  pointer, so no part of a carry outlives the reset.

**Worked cases.** The intake's FIFO is taken to hold enough words at each
grant (the writer is busy), except in the last case. Each word is named by
its fragment and its index in it.

#. 20-byte fragments, four contexts in turn on every channel, all channels
   in step with their lane pointers at 0. Channel 1 sends A, B, C and D of
   five words each. Its slots are A0 to A3 in lanes 0 to 3; A4 in lane 0
   (A's page, line 1) with B0 to B2 in lanes 1 to 3 (a new page with start
   lane 1); B3 and B4 in lanes 0 and 1 with C0 and C1 in lanes 2 and 3; C2
   to C4 in lanes 0 to 2 with D0 in lane 3; D1 to D4 in lanes 0 to 3, where
   D ends on a full slot and nothing more is carried. The 20 words take five
   slots instead of eight, and each of the last four slots closes one page
   and loads one operation. The other channels do the same in the same
   lanes, but every slot is full, so the writer needs one slot a cycle for
   four words of input. When the channels start together, channel 0's A4
   goes out alone as before, but channels 1 to 3 wait one to three cycles
   behind it and take one to three of their B words along.
#. 16-byte fragments. While a channel's slots line up with its fragments,
   each slot holds one whole fragment and nothing is carried. An input gap
   that leaves a slot of E0 and E1 shifts the channel by two words, and
   from then on each slot holds the end of one fragment and the start of
   the next (E2, E3, F0, F1, then F2, F3, G0, G1). Every slot then takes the
   spare. The spare used at cycle n is asked for at n + 1 and, with no other
   intake asking, granted then and held from n + 2. The operation register
   keeps the channel's next fragment end out of cycle n + 1, so the next
   carry finds the spare. If another intake wins the pool in cycle n + 1, a
   slot in cycle n + 2 ends at F3, and the channel's slots line up with its
   fragments again.
#. A 17-byte fragment. Only an LF fragment can end in a partial word, so a
   17-byte fragment is the end of a frame, five words with one byte in the
   last. Its slots are those of a 20-byte fragment, since slots count words.
   A 65-byte frame in fragments of 16, 16, 16 and 17 bytes is 17 words,
   which go out in full slots, four and a quarter slots a frame. The same
   frame sent whole is also 17 words, but its word 16 opens the frame's
   second page, so its end slot cannot carry and holds that word alone, five
   slots a frame (see Write port load).
#. An input gap. Channel 2 sends a 20-byte fragment H and then nothing for
   three cycles. H4 reaches the FIFO alone, the slot is offered with H4 only
   and, with the writer free, goes out as a 1-word slot, as it did before.
   The next fragment's first words arrive later and start a slot of their
   own.

**Cases in the bench.** The bench sees only the ports, so we counted how
often its runs meet each case once, outside the flow, on a copy of the RTL
with display lines added to the intake and the writer (commit 04422a5,
seed 1). Every run checks the delivered frames, drops and
counters against what it sent, so a case that goes wrong fails the run that
meets it.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Case
     - Runs that meet it (times)
   * - carries
     - all but test=latency (over 19,000)
   * - an errored F carries G, and a G errored by tuser[11]
     - test=errors (31, 9), test=stall (173, 175)
   * - G with a bad tkeep on a carried word
     - test=errors (12)
   * - G's own end in the window stops the carry (fragments under 16 bytes)
     - test=same_context (34), test=errors, test=exhaust, test=stall
   * - an end with G's words waiting and no spare
     - test=exhaust (33, all with the pool empty), test=same_context (14),
       three other runs
   * - a carried G cut where it needs its second page
     - test=exhaust (4)
   * - a cut F dropped to its end with G's words waiting
     - test=exhaust (2)
   * - an end slot held by the waiting operation with G's words in it
     - test=same_context (11)
   * - a carry merged with another channel's slot in one cycle
     - test=same_context (29), test=errors (18), test=reset_core (14) and
       five other runs
   * - an end that opens a page, or whose fragment started in the slot, with
       G's words waiting
     - every run but test=latency

The last phase of test=exhaust was added for the dry-pool cases. With the
uplink stalled, all four channels send 20 and 100-byte fragments in turn at
full rate until the queued frames hold the pool, four times over. test=errors
gained 20-byte fragments at full rate on all channels, each followed by one
with a bad tkeep on its second beat, for the carried keep error.

**Latency.** The end slot is offered in the same cycle as before, and
without contention it is granted in that cycle, so F's operation is
registered at the same edge and the completion latency budget below is
unchanged. Carrying adds no cycle to F, and it moves G's first words out
earlier.

Each cycle the writer picks the oldest requesting channel and adds at most
one more whose lanes do not overlap the first one's, the oldest such
channel. Both are granted in the cycle of the request. A request counts as
waiting only while it goes ungranted, since an intake can raise its next
slot in the cycle after a grant with its request still high. A request that
has just been raised is younger than every waiting one. Of two raised in
the same cycle, one whose channel was granted in the cycle before is the
younger, so that a channel streaming slots gives way to one that raises its
first, and otherwise the lower channel is the older. A slot is partial after an input gap, at a fragment end that
the next fragment's words have not reached, and at an end that cannot carry,
so merging mostly pairs the short slots of channels that have caught up.

The merged lane writes are registered twice: in the merge registers beside
the writer and in the port registers beside the page column, which drive
port 0 of the four lane SRAMs. A word granted in cycle ``n`` is therefore
written into its SRAM at edge ``n + 3``. The second register gives the run
from the writer to the page column a cycle of its own (see Timing budgets).
The write is still far ahead of any read of the word, because the reader only
reads frames from the completion queue. The fragment's operation is
registered at edge ``n + 1`` and its completion is pushed in B3 at edge
``n + 6`` at the earliest, so the reader can present the word's address at
edge ``n + 7`` at the earliest.

An intake never waits for a page. It holds one spare page and asks the pool
for another as soon as it has used it. When a word needs a new page and the
pool is empty, the intake writes the words that fit, accepts and drops the
rest of the fragment with tready high, and sends its operation with truncated
set, so that the frame is dropped and its pages come back.

When a page fills or the fragment ends in it, the intake writes the page's
start lane and last word index to the pool, with the link to the next page if
the fragment continues. A carried start closes no page, because G's carried
words fill at most three words of its first page. When the fragment's last
slot has been granted, the intake offers the operation ``{context, LF,
errored, truncated, has_pages, first page, last page, bytes}`` and holds it
until the crossbar takes it. The offer is a flop of its own beside the op
register, low only in the cycle of a fold (see Held pages, Flush). Only one
operation waits per intake, so a channel's operations stay in order.

Context engine
--------------

The crossbar sends each operation to bank context[1:0]. Each bank takes one
operation a cycle, and every grant goes to the oldest operation that competes
for it, so an operation is never passed by one that its intake loaded later.
Every bank runs the same pipeline.

An operation's age counts from the cycle in which its intake loads it, when
the intake's ``op_waiting`` rises. The intake keeps ``op_waiting`` low for at
least one cycle after each grant, so every new operation is seen to arrive.
The crossbar keeps the order of the waiting operations in a pairwise matrix
(``older[i][j]`` for channels i < j), set when an operation arrives against
every operation already waiting. Of two operations that arrive in the same
cycle, the lower channel's is older. A fold rewrites a waiting operation
without changing its age, because ``op_valid`` is low in the fold's cycle but
``op_waiting`` stays high.

At most one LF operation is granted per cycle over all four banks, so that
the completion queue gets at most one push a cycle. The oldest waiting LF
operation holds this LF slot, and the other LF operations are hidden from
their banks for that cycle, so those banks can still grant a non-LF
operation. Each bank picks the oldest of its requests, which are its non-LF
operations and the holder when the holder targets it. The room that the
engine gives goes to the oldest picks, since a bank grants when fewer older
picks stand in other banks than there is room for. Sweep operations take
only cycles in which the crossbar gives their bank nothing, so they never
compete for a grant.

In a cycle in which all four banks may grant, an operation that is offered
and not granted always sees an older one granted: its bank's pick, the
holder, or the pick at the holder's bank. No more than three operations are
older than it, so it waits at most three such cycles. A non-LF operation can
lose its bank to an older holder, and the holder can lose its bank to an
older non-LF operation, in which case no LF operation is granted in that
cycle.

For example, channels 0 and 2 both wait with LF operations on banks 0 and 2,
channel 1 waits with a non-LF operation on bank 0, and the three operations
arrived in the order 1, 2, 0. Channel 2 holds the slot and is granted at
bank 2, and bank 0 grants channel 1, while channel 0's operation is hidden.
In the next cycle channel 0 holds the slot and is granted at bank 0. With
room for one grant only, channel 1 would go first and bank 2 would wait a
cycle.

The order, the slot and the picks are decided from the intakes' operation
registers and the crossbar's own flops. The grants go back to the intakes as
op_ready, where they select the next slot decision, and they choose the
operation that each bank's B0 registers take, both in the X cycle and across
the die. The crossbar therefore forms every grant as a flat sum of products,
in which no bank or channel waits for the one before it:

* the order of two waiting operations, from the crossbar's flops alone (an
  operation not seen waiting in the cycle before is the younger);
* the slot holder, from the LF operations offered and their order;
* each bank's pick, from its requests and their order;
* the room left for each pick, from the older picks in other banks.

The engine gives the room as a thermometer code (``grant_room``), whose bit
k is set when k + 1 grants may be made. B0's data and its address select
follow the operation offered to the bank, which does not wait for the room.
The offered and the granted operation differ only in cycles in which B0
does not load, because a sweep step needs room for eight releases and the
crossbar then grants every bank that it offers to. An assertion in the bank
checks that the two agree at every B0 load. A reference arbiter in the
crossbar stamps each operation with the cycle of its arrival and takes the
channels one at a time in order of stamp, and an assertion compares every
grant and every bank's offer and channel with it in every cycle. Other
assertions check that the order is transitive and that no operation waits
more than three cycles in which all four banks may grant, and the intake
checks that ``op_waiting`` falls after every grant.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - X
     - crossbar grant, operation registered into B0
   * - B0
     - address to SRAM port 1, fragment length checked against MAX_FRAME
   * - B1
     - read data arrives after the falling edge and goes straight into the
       B2 read register, context compared with the operations now in B2, B3
       and B4, matches registered
   * - B2
     - forwarded data chosen (B3 first, then B4, then B5, else the read
       register), byte-count add and length compare into B3
   * - B3
     - state table applied, context written on port 0, completion or release
       pushed, link from the old tail to the fragment's first page written
   * - B4
     - holds the context and value written in the previous cycle
   * - B5
     - holds the value written two cycles before

The operation in B2 has stale data for the contexts in B3, B4 and B5, because
the SRAM had not written them yet when its read was made. B5 matters when
fragments A and B of context 4 come from channel 0, and operations on
contexts 8 and 12 are granted at the same bank between them. When B is in
B2, A's value was written at the same edge as B's read, and B3 and B4 now
hold contexts 12 and 8. Only B5 still has A's value. The matches are found
in B1, a cycle ahead, so B2 starts from registers only.

The read data crosses the half cycle after the falling edge into a plain
register, with no logic in front of it. We had the forward mux, the add and
the length compare there before, and route-10's extracted slow-corner setup
report missed on that path by 2.22 ns at 14 endpoints in the banks' B2
registers. The context column stands against the west edge, so the wire
from the read pins takes most of what the half cycle leaves after the
macro's late output. The register costs one cycle between the read and the
write-back, which the completion latency budget had spare, and one more word
of forwarding.

A context word is head page [6:0], tail page [13:7], word count [24:14],
linked [25], channel [27:26], state [29:28] and age [31:30]. The states are
IDLE (0), IN_FRAME (1), DISCARD (2) and STALE (3). Every fragment before a
frame's LF fragment is whole words, so the count of an open frame is kept
in words, and a kept frame never exceeds 4,096 bytes (1,024 words). Linked
is set once the frame has a page in its chain. Until then its words are all
in a held page, and head and tail mean nothing. Channel is the channel of
the frame's fragments.

In the table, bytes is the context's count in bytes plus the fragment's
bytes. A fragment is bad when it is errored or truncated, when bytes
exceeds MAX_FRAME, when it is continued and its context is not IN_FRAME,
or when its context is IN_FRAME on another channel. Adding the fragment's
pages means head = first when the frame is not linked, else a link from the
old tail to first, and then tail = last and linked set. Releasing the frame
means the frame's chain (when linked) together with the fragment's pages.

.. list-table:: Context state table
   :header-rows: 1
   :widths: 14 12 74

   * - State
     - Fragment
     - Action and next state
   * - IDLE
     - good
     - linked clear, then add the fragment's pages (if any), count = bytes,
       channel = the fragment's. With LF push a completion and stay IDLE,
       else go to IN_FRAME.
   * - IN_FRAME
     - good
     - add the fragment's pages (if any), count = bytes. With LF push a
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
   * - IN_FRAME on the flush's channel
     - flush
     - add the flushed page.
   * - any other
     - flush
     - release the flushed page, nothing else changes.

A fragment without pages releases nothing of its own, but a bad one still
releases the frame it ends. A good fragment without pages is one whose
words all went into the page that its intake holds. Every operation but a
flush sets age to 0, because a flush says nothing of the source. The completion queue takes every
completion, so a frame that completes is never released by the bank. A
drop is counted once per frame, against the channel of the fragment that
caused it.

After rst_core_n the sweep writes every context to STALE, all four banks in
parallel over 256 cycles, and contexts_ready rises after it. XGEM has no
first-fragment flag, so a context that was in mid-frame at the reset could
otherwise deliver a frame without its start. The first frame of each context
after a core reset is therefore dropped and counted.

Page pool and free list
-----------------------

The free list is linked through the same link table as the frames, with head
and tail registers. After reset page ``i`` links to ``i + 1``, the head is
page 0 and the tail page 127. One page, the anchor, always stays in the list
and is never handed out, so the list's tail is always owned by the list and
the list is empty when head equals tail. Without the anchor, an intake could
pop the last page while a release appends behind it, writing a link in a
page the intake now owns.

The empty flag is registered. The pool forms the flag for the head and
tail that it is about to load, so the flag equals head = tail in every
cycle, but allocation and the intakes start from a flop. Each intake
registers the next flag again together with its next spare state, as
no_page (no spare and the list empty), and its cut decision and slot
request start from that flop. Nothing seen at the ports changes.

The next flag needs no compare with the next tail. An append brings pages
from outside the list, so after it the list always has a page to give,
whatever the allocation does. Without an append the tail stays, and the
list runs empty exactly when an allocation takes the head while link[head]
is the tail. So the next flag is set when no append comes and either the
list is empty and nothing is allocated, or an allocation meets link[head] =
tail. The head is also held one-hot beside its binary copy, and link[head]
is read through an AND-OR tree of the table's entries, so that no select
line has to fan out to all 128 entries. Allocation takes its next head from
the same read. For example, with pages 5 and 9 in the list (head 5, tail 9)
an allocation of page 5 with no release in that cycle reads link[5] = 9,
which equals the tail, so the flag is set and page 9 stays as the anchor.

Allocation gives one page a cycle, by round-robin among the intakes that
ask, and sets head to link[head]. Pages come back at the tail, up to two
appends a cycle: the page that the reader hands back, and the oldest chain in
the release queue, spliced whole whatever its length. When both come in one
cycle the reader's page goes first.

.. list-table:: Appends in one cycle
   :header-rows: 1
   :widths: 30 70

   * - Appended
     - Writes
   * - reader page R
     - link[tail] = R, tail = R
   * - chain {F, L}
     - link[tail] = F, tail = L
   * - both
     - link[tail] = R, link[R] = F, tail = L

Allocation and appends can happen in the same cycle, at opposite ends of the
list. Allocation never takes the tail, and the appends write only link[tail]
and the link of the reader's page, which is not in the list yet. When the
list is empty (head = tail = T), an allocation waits, and an append in that
cycle makes T the next page to hand out. So a returned page is not itself
allocatable at once. It becomes the anchor, and the page before it (the old
tail) is the one that the append frees for allocation, one cycle later.

Every page has one owner at a time: the free list, an intake (its spare and
the pages of its current fragment), an end-of-fragment operation (waiting or
in B0 to B3), a frame (in a context or a completion), the release queue, or
the reader. Only the owner issues a write of a page's link, and the free list
writes the links of the pages that it takes in. An intake's or a bank's
write may still wait in the pool's queues when the page has passed on (see
Link table write ports), but it always lands before the next owner reads or
writes the link, so two writes never reach one link in a cycle.

The free count is kept by a count pointer ``C``, because a spliced chain does
not say how many pages it brought (a frame's page count is not stored). C
follows the list behind the appends. In each cycle where C is not the tail,
C moves to link[C] and the count rises by one, and each allocation lowers the
count by one. The count is therefore the number of pages from the head up to
but not including C. After reset C is page 127 and the count is 127.

When an allocation takes the page that C stands on, C is not the tail
(allocation needs head and tail to differ), so C moves in the same cycle to
link[C], the new head, and the count stays the same. So C is never behind
the head, and it never reads the link of the tail, which an append may be
writing, nor of a page that has left the list. A returned page is counted
when C reaches it, one page a cycle, so STATUS can read low while pages come
back. A page that the reader frees reaches the list a cycle later, through
the pool's register, so STATUS is exact once no page has come back for 128
cycles.

Link table write ports
----------------------

The link table has six write ports and the metadata tables two. The free
list writes its own links directly, while the intakes' page closes and the
banks' links wait in two queues inside the pool and are written from their
two oldest entries. Every port therefore starts from a register beside the
table.

.. list-table:: Writers of the page tables
   :header-rows: 1
   :widths: 24 26 30 20

   * - Port
     - Pushed by
     - Writes
     - Written
   * - close queue, two heads (16 entries)
     - any intake's page close, in channel order
     - start lane and last word, and the link when a page is left full
     - two a cycle, see below
   * - bank link queue, two heads (4 entries)
     - any bank in B3, in bank order
     - link of the old tail to the fragment's first page
     - two a cycle, within two cycles of the push
   * - tail append
     - free list
     - link[tail] = the reader's page or the chain's head
     - at once
   * - reader page
     - free list, when both appends come in one cycle
     - link[R] = the chain's head
     - at once

The pool registers the reader's freed page before it appends it, so the
append comes one cycle after the reader lets the page go. Before this,
every intake and every bank had a port of its own, ten link ports and four
metadata ports, and their write decode with its wire was 37.8% of the logic
region's wire in route-9's placement (see the run records). Route-13 still
missed setup by 0.870 ns from an intake's page close register into a link
entry.

A queued write must land before its page's link or metadata is next read,
and before any later write of it. The table is read by the allocation
(link[head]), by the count pointer (link[C]) and by the reader's walk, which
registers a page's metadata and link into ``meta_q``. A page reaches any of
them only through an operation that has passed B3, as a released chain or as
a completion. Counting from the operation's B3 cycle ``m``:

#. A chain pushed into the release queue in ``m`` is spliced in ``m + 1`` at
   the earliest. The splice writes the old tail's link, which the allocation
   or the count pointer reads in ``m + 2``, and the chain head's link is read
   in ``m + 3`` at the earliest.
#. A completion pushed in ``m`` is taken by the reader in ``m + 1``, a walker
   loads the frame's head into the walk page at the end of ``m + 2``, and
   ``meta_q`` takes the head's metadata and link at the end of ``m + 3``.
   Each walker steps every second cycle, so the second page follows at the end
   of ``m + 5``.
#. So a write to a frame's first page must land by the end of ``m + 2``, and
   a write to any later page by the end of ``m + 4``.

Bank links. A bank pushes its link in ``m``, and the old tail may be the
frame's first page, so the link must land by the end of ``m + 2``. An intake
gets its operation granted at most every second cycle, because its operation
register still holds the granted operation in the grant cycle and loads the
next one at the end of the following cycle at the earliest. Ageing sweeps
link nothing. So at most four links arrive in any two cycles running,
and with two written a cycle no link waits behind more than two others of the
previous cycle. Each is written by the end of ``m + 2``, and the queue never
holds more than four.

Page closes. An intake pushes a close in the cycle after the slot that
leaves a page full or ends the fragment in it, or after a cut, and a slot
that ends the fragment makes its operation valid in that same cycle. This
holds for a page that the fragment keeps (see Held pages) as for any
other. A fragment that goes on in a kept page closes it again, and a flush
or a fold closes nothing, so the kept page's close is in the queue before
any operation that hands the page is offered. A slot
that leaves one page and ends the fragment in the next pushes the second
close a cycle later. That pending close writes no link and is never the
fragment's first page. So every close of an operation's pages is pushed by
its first valid cycle, or one cycle after it for a pending close.

The queue writes its two oldest closes in every cycle, and while it holds
eleven or more at the start of a cycle the pool holds the crossbar
(``close_hold``, a register), which then grants nothing. Each intake pushes
at most one close a cycle, so a close has at most three of its own cycle
ahead of it. Take an operation granted in cycle ``g``, so that ``m = g +
4``. At most ten closes wait at the start of ``g``:

#. Its closes pushed before ``g`` are among those ten and are written by
   the end of ``g + 4``, which is ``m``. This covers a pending close when
   the operation waited.
#. A close pushed in ``g`` finds at most eight of the ten left after the
   two written in ``g``, and three of its own cycle. It is at most twelfth
   at the start of ``g + 1`` and is written by the end of ``g + 6``, which
   is ``m + 2``.
#. A pending close pushed in ``g + 1`` finds at most ten of those twelve
   left, and three of its own cycle. It is at most fourteenth at the start
   of ``g + 2`` and is written by the end of ``g + 8``, which is ``m + 4``.

Ten is therefore the most that a grant may find. With eleven, a close
pushed in the grant cycle could land in ``m + 3``, a cycle late for the
walk of a frame's first page, so the crossbar is held from eleven. The
hold's next value is formed from the count and the close valids of the
cycle, without the count's adder, because the valids come from the intakes
across the die. Traffic of 16-byte or longer fragments never queues more
than eight closes (see Crossbar stops and the intake FIFOs), so it is never
held.

A kept page is closed at its fragment's end and again when the next slot
fills it, so the two heads can name the same page in one cycle. The second
is the later close, and its start lane and last word are the ones written.
Only a close that leaves a page full writes a link, and a page is left full
once before it is allocated again, so the two heads never write one link.

The queue holds at most 13 closes. Each intake holds at most three pages
that it has not yet closed into the queue (its spare, its current page and
the page in its close register, or the pending close in place of the
current page), and a page is allocated, one a cycle, before it can be
closed again. While the queue is not empty it writes at least one close a
cycle, so the closes queued and the pages held together grow only from a
cycle in which the queue starts empty, and then to 12 + 1 at most.

For example, channels 0 and 2 each take a slot in cycle 10 that leaves a
page and ends the fragment in the next, and channels 1 and 3 such a slot in
cycle 11. The queue takes the first closes of 0 and 2 in cycle 11 and writes
both in cycle 12. In cycle 12 it takes the pending closes of 0 and 2 and the
first closes of 1 and 3, in channel order, and writes them in cycles 13 and
14. The pending closes of 1 and 3 come in cycle 13 and are written in cycle
15. The queue never holds more than four, so the crossbar grants
throughout. The operations of 0 and 2 are offered and granted in cycle 11,
so ``m`` is 15 for both, and their pending closes land in cycles 13 and 14.
Those of 1 and 3 are offered in cycle 12, and their closes are all written
by cycle 15.

Assertions in the pool check, in every bench run, that no allocation, count
pointer step or walker step takes a link or metadata whose write is still
queued, that no direct write lands on a page with a queued write, that no
bank link waits more than two cycles, that the close queue never holds
more than 13 and that the hold register follows the count. The crossbar's
stop check leaves out the held cycles.

Static timing of the synthesised netlists (OpenSTA, slow corner, ideal
clocks, no wires, so estimates) gives the paths into and out of the pool
below. The page close registers now end in the queue entries, 16 of them in
one place instead of every entry of the three tables, and the paths into
the tables start from registers inside the pool.

.. list-table:: Pool paths, slack at the slow corner (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Commit 31332ac
     - Queued writes
   * - intake page close registers to their first register
     - 6.65 (a link entry)
     - 7.47 (a close queue entry)
   * - bank B3 registers to their first register
     - 4.86 (a link entry)
     - 6.02 (a link queue entry)
   * - reader descriptor pointers to their first pool register
     - 4.12 (a link entry)
     - 6.38 (the reader's page register)
   * - worst into the link entries
     - 4.12
     - 5.25 (from the release queue)
   * - worst into the start lane and last word entries
     - 7.20
     - 5.03 (from the close queue's read pointer)

On placement the change was tried once, with ``make placed`` on commit
13d6189, against route-13's placed database of the RTL before it. Both are
the flow's placement estimate at the slow corner with ideal clocks, after
the placement repair, so the figures are estimates.

.. list-table:: Pool paths after placement, slack at the slow corner (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Route-13
     - Queued writes
   * - intake page close registers to their first register
     - -1.222 (a link entry)
     - +4.365 (a close queue entry)
   * - bank B3 registers to their first pool register
     - -1.130 (a link entry)
     - +3.168 (a link queue entry)
   * - reader descriptor pointers to their first pool register
     - -4.295 (a link entry)
     - +3.764 (the reader's page register)
   * - release queue pointer through the splice into the link entries
     - +2.079
     - -1.076, now the worst into the link table
   * - worst into the start lane and last word entries
     - +3.600
     - +0.442
   * - failing endpoints in the pool
     - 825
     - 137
   * - whole block, every clock
     - WNS -4.735, TNS -3,474.0
     - WNS -3.201, TNS -2,250.2

The splice path did not change in the RTL then. It ran from the release
queue's read pointer through the oldest entry and the append select to every
link entry, and this placement spread the table further from the queue.
Route-14 showed it at -1.016 ns, and the splice now starts from a register
of the oldest chain (see Release queue and its reservation).

The second close head adds a port to every entry's write decode. On the
netlist of ``make synth`` (OpenSTA once outside the flow, slow corner, ideal
clocks, no wires), the worst path into the link entries stays at 5.18 ns
and the worst into the start lane and last word entries goes from 5.47 to
4.96 ns, both from the close queue's read pointer (commit 84f4520 against
commit 1a8beb5). Route-18's worst setup path started there too.

A copy of the RTL of commit 2a6aef8 with counters added to the pool (run
once outside the flow, all twelve bench runs and the CI run's offset rounds,
seed 1) gives the figures below. No run reaches the hold, so the
assertions above check the two heads and the deadlines but not the hold
itself.

.. list-table:: Queues and hold in the bench
   :header-rows: 1
   :widths: 64 36

   * - Figure
     - Worst over the runs
   * - closes queued at the start of a cycle
     - 3 (bound 13, hold from 11)
   * - bank links queued at the start of a cycle
     - 3 (bound 4)
   * - closes pushed in one cycle
     - 3
   * - cycles held
     - 0 (test=workload: 0 of 81,759)
   * - fewest cycles from a close's write to a read of its page
     - 6
   * - fewest cycles from a bank link's write to a read of its page
     - 2

Release queue and its reservation
---------------------------------

Released chains ``{head, tail}`` wait in a 16-entry release queue. The four
banks push into it, up to four chains a cycle, and the splice takes the
oldest entry out each cycle. The reader does not use the queue. It hands its
pages to the free list through a register in the reader and one in the pool,
one a cycle, and
never waits.

The splice starts from registers. The oldest chain is held in a register
beside the queue, together with a flag that the queue is not empty. In each
cycle the register takes the second entry when two or more chains are
queued, and otherwise the first chain pushed in that cycle (lowest bank
first), so it always equals the oldest entry. Assertions in the pool check
the register and the flag against the queue in every bench run. Before
this, route-14's placement missed by 1.016 ns at 71 link entries, on the
path from the read pointer through the 16:1 read of the oldest entry and the
wire to the table into the append select and the write decode.

Every operation makes at most one release, when it reaches B3. The crossbar
sees the queue's free entries through a register beside it, loaded with the
pool's count less the pushes of the same cycle, because the pool stands
across the die. The register can only miss the splice of the cycle before,
so it never overstates the room, and an assertion checks it against the
pool's count. We define available as that room less the valid operations in
B0 to B3 of all four banks, sweep operations included. The crossbar grants at most
available operations in a cycle (at most four, one per bank), so the queue
never overflows. The count of operations in B0 to B3 is a register beside
the crossbar. The operations entering B0 follow from the same cycle's
grants, so its next value is formed for each number of them and their
count only selects. When the limit holds back a bank that has a request, that
bank is served first in the next cycle. A bank inserts an ageing sweep
operation only when available is at least 8, so sweeps never take a grant
from a channel.

The crossbar grants nothing only when available is 0. If the queue is empty
then, the room seen has missed a splice, and the crossbar grants in the next
cycle. Otherwise, unless all 16 stage slots of B0 to B3 are full, at least one
entry is queued. It is spliced in that cycle, the room seen has it a cycle
later, and the crossbar grants again then. A stop therefore lasts at most two
cycles, and an assertion in ``urm_context_engine`` checks this in every
bench run. All 16 slots fill only when four channel operations go to four
banks in one cycle behind three cycles in which every bank was loaded,
sweeps included, and the stop lasts a third cycle only if the four oldest
of them all release. No bench run comes near it, and the assertion would
report it.

In practice the limit stays at four. A release needs a page that was
allocated (one a cycle) or an ageing sweep, and a channel sends one
operation per fragment of at least four beats, so it seldom has more than
one in B0 to B3 and the channels alone keep available at 4 or more.
Sweep steps, for their part, wait for a cycle with at least eight entries
available, so under heavy release traffic a small AGE_TICK gives passes
longer than 256 x AGE_TICK cycles.

Under the previous rule (an 8-entry queue, a walker that appended one page a
cycle, the reader's pages in the same queue, and grants all or nothing at
four) the crossbar could starve. With the walker on a 10-page chain and the
reader freeing a page every cycle, the queue filled, the reader took each
entry as soon as the walker freed it, and the crossbar granted nothing for as
long as the reader had pages. In test=release_starve on that RTL, tready fell
for up to 56 cycles and the input reached 7,488 of the 8,000 Mb/s offered.
Now the chain is spliced in one cycle beside the reader's page.

Completion queue and weighted round-robin
-----------------------------------------

A finished frame owns its head page until the reader takes it, and no other
waiting frame has that page. The completion queue therefore keeps each
waiting frame at its head page: for each of the 128 pages a byte count
(13 bits, since a kept frame is at most 4,096 bytes), a context (10 bits) and a 7-bit link to the head page of the next
frame of the same channel. Each channel keeps its frames as a list through
these links, with a head page, a tail page and a frame count. A completion
``{head page, byte count, context}`` needs no index of its own, because the
head page is the index. The queue holds every frame that the pool can hold,
so it has no vacant entries to search, no spare and no full condition.

A push writes the byte count and context at the frame's head page. The page
becomes the head of an empty list or is written into the link of the list's
tail, and it becomes the tail in both cases. A pop takes the current
channel's head and moves the head to the head's link. Because the crossbar
grants at most one LF operation a cycle, at most one push arrives in a
cycle, and the reader pops at most one.

When a channel's only frame is popped in the cycle in which the same channel
pushes, the pushed page becomes the head at once and no link is written. The
popped frame leaves the list, and its link to the new frame could not have
been read in the cycle in which it was written.

The push comes from a bank's B3, across the die from the queue, so the queue
registers it first (the push register, beside the entries) and writes the
entry and the link from there in the next cycle. The page decode into the
128 entries thus starts at registers. The list registers and the turn take
the push in its own cycle, so the frame counts as queued at the same edge as
before and can be popped in the next cycle. In that cycle its entry, or the
link that leads to it, is still in the push register, so the head read and
the link read take the register whenever its page is the current head page.
Both selects are made from registers, and the head still reaches the
reader's frame store from registers.

The current head page selects one of 128 entries and links, 31 bits in all,
for the head and for the link that the next head comes from. The queue keeps
eight copies of it, one for each slice of 16 pages, as the reader does for
the pool's page tables. Each copy selects in its own slice, the slice whose
number equals the copy's upper three bits gives the entry and link, and the
eight results are ORed. A single head register would fan out to every entry
and link bit (figures below). The copies carry the keep attribute so that
synthesis leaves them apart, and an assertion checks in every cycle that
each equals the current head.

For example, channel 0 finishes frames A and B on head pages 17 and 40,
then channel 2 finishes C on page 5, then channel 0 finishes D on page 9.
Channel 0's list is 17, 40, 9 (link 17 holds 40 and link 40 holds 9), channel
2's list is page 5 alone, and QUEUE_LEVEL reads 3 for channel 0 and 1 for
channel 2. If the reader takes A in the cycle after D is pushed, channel 0's
head moves to 40 and its tail stays at 9, whose entry is written from the
push register at the same edge.

The weighted round-robin works by frame on the four lists. The current channel
keeps the head for up to its weight in frames (a weight of 0 counts as 1), and
then the next channel holding a frame takes over. A channel with nothing
queued is skipped at once. When a turn ends and no other channel holds a
frame, the same channel starts a new turn. When no channel holds a frame, the
first channel to get one starts a new turn. With weights 3, 1, 1, 1 and all
channels backlogged, channel 0 sends three of every six frames. Frames of
one channel leave in the order they were pushed.

.. list-table:: Queue state
   :header-rows: 1
   :widths: 24 20 56

   * - State
     - Flops
     - Use
   * - entries
     - 128 x 23
     - byte count and context at each head page, one clock gate per page,
       no reset
   * - links
     - 128 x 7
     - next head page of the same list, written when a frame is appended
       behind, one clock gate per page, no reset
   * - push register
     - 2 + 7 + 7 + 24
     - entry and link write pending, the pushed page, the tail it is linked
       behind, and the entry (23 bits)
   * - head, tail
     - 4 x 2 x 7
     - each list's first and last page
   * - current head
     - 7 + 8 x 7
     - copy of the current channel's head page, and one more for each slice
       of 16 pages for the entry and link reads
   * - level
     - 4 x 7
     - frames in each list, read as QUEUE_LEVEL
   * - turn
     - 2 + 8
     - current channel and frames served in its turn

The entries and links have no reset. A page's entry is written before its
frame can be read, and its link before a frame behind it can be read, and
the reset saves about 5 um2 a flop over 3,968 flops. Synthesised alone with
the flow's settings (slow corner, no scan), the queue by head page has 4,158
flops, 129 clock gates, 16,202 cells and 141,110 um2. The flops take about
83,000 um2 of it, and most of the rest is the reads of the head entry and its
link and the links' enable muxes. Those figures are of the queue with
14-bit counts and the links behind enable muxes. The links now have a clock
gate per page as the entries have, and the count is 13 bits. With the
reader's read-ahead without reset (below) and, in that trial, its
descriptor slots gated as well, the block's synthesis fell from 107,714 to
103,166 cells and from 875,445 to 841,160 um2 (place-29 and place-30 in the
run records).
Row RT is why: the block did not route in its outline, and the queue and
the reader fill the congested corner. Each link gate serves 7 flops and so
gets two copies at level A of the clock tree (Clock trees, below), 256 more
level-A pins for clk_core, against 896 enable muxes and 56 leaf buffers
fewer.

Static timing of the queue's netlist alone (slow corner, ideal clocks, no
wires, a buf_1 driving each input at the clock edge and 5 fF on each output,
as for the flow's ABC mapping) gives the paths below. They are estimates
until placement, and the required time is about 12.2 ns. The first column,
from an earlier run of the same kind, is the queue of 32 shared entries that
the queue by head page replaced. The second is the queue by head page with one head register (commit 48a229e),
the third the present queue with a head copy for each slice (commit
ad4fc87), and the last a trial in which a one-hot copy of the head is read
through an AND-OR tree, as the pool reads link[head].

.. list-table:: Queue paths alone, slow corner (ns)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Path or figure
     - 32 shared entries
     - One head register
     - Head copies by slice
     - One-hot head (trial)
   * - register to register
     - 5.96
     - 4.92
     - 5.24
     - 5.58
   * - head select to a register
     -
     - 4.83
     - 4.75
     - 5.08
   * - registers to the head outputs (reader's frame store)
     - 4.87
     - 5.00
     - 4.86
     - 4.06
   * - push inputs to a register
     - 3.70
     - 2.72
     - 2.88
     - 3.56
   * - push inputs to a clock gate enable
     - 2.20 (an entry's)
     - 0.92 (the push register's)
     - 1.00
     - 0.99
   * - pop input to a register
     - 3.11
     - 2.62
     - 2.89
     - 3.29
   * - loads behind head bit 0 (buffers)
     -
     - 3,971 (442)
     - 496 (56) for each copy
     - 31 (0)
   * - flops
     - 1,273
     - 4,109
     - 4,158
     - 4,237
   * - cells
     - 5,006
     - 16,318
     - 16,202
     - 16,493
   * - area (um2)
     - 50,680
     - 140,869
     - 141,110
     - 143,974

With one head register, bit 0 of the head fanned out to 3,971 loads through
442 buffers, on the loop from the head through the link read and the
ten-outcome select back to the head, and on the head path to the reader. On
route-14's placement the pool's head lost 3.95 ns to the buffers that fanned
it out to its 128:1 link mux (see RTL freeze). The copies cut the largest
tree to 496 loads under 56 buffers, which stay within their slice. Without
wires they change the paths by -0.14 to +0.32 ns, about the spread of the
mapping itself (the same RTL with its statements in another order gives
5.04 ns register to register and 2.75 ns from the push). The worst path is
still the turn logic into the head, now with the eight copies on its end.
The one-hot trial shortens the head outputs by 0.9 ns, but its next value
has to be decoded from the head's sources (each list's head, the link read
and the push), and the select among them fans out to all 128 bits after the
late pop and push. That lengthens the push path by 0.8 ns and the worst path
by 0.7 ns, so we keep the copies by slice.

Route-14's placement missed by 1.254 ns into the current head copy and by
0.932 ns into the current channel, from a bank's B3 valid. The push passed
the state table, the full select and the per-channel select, crossed the
die, and then went through the level's add and subtract, its zero test, the
search for the next channel and the head select. The queue therefore works
out the next channel, its head page and the frames served in its turn for
each of the ten cases of pop (taken or not) and push (none, or to one of the
four channels), from registers alone. The pop and the push select among the
ten through a one-hot AND-OR at the end, so each passes about three gates in
the queue. Where a push starts an empty list, the outcome takes the pushed
head page straight from the push. No cycle is added, and the 9-cycle
completion budget stands as before. Static timing of the synthesised
netlists of the whole block, with the queue of 32 shared entries (slow
corner, ideal clocks, no wires, so estimates), gave the paths below. The
queue by head page has not been through the flow yet.

.. list-table:: Turn paths of the completion queue, slack at the slow corner (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Commit 70539c8
     - Ten outcomes
   * - B3 registers to the current head copy
     - 3.838
     - 5.661
   * - B3 registers to the current channel
     - 4.008
     - 6.235
   * - reader's frame registers to the queue (pop)
     - 4.518
     - 7.576
   * - B3 registers to any register of the queue
     - 3.838 (current head copy)
     - 4.648 (an entry's data)

Uplink reader
-------------

The reader pops a frame into a frame queue of eight. Two page walkers follow
the frames' chains through the pool metadata, and each writes its pages into
its own descriptor ring of 32. Frames are handed out in frame order, each to
the first walker that is free at its turn, and the walker's number is
recorded with the frame in the queue (``frame_ring``, one bit an entry). A
walker is free when it has no frame or steps on its frame's last page in
that turn. The pointer ``frame_assign`` marks the oldest frame without a
walker, and nothing in the reader goes past it. The metadata read is
registered (``meta_q``), so a walker presents a page in one cycle, the read
is captured at the next edge, and the walker steps with it in the cycle
after that. The walkers take turns at the read, so each steps every second
cycle and together they walk one page a cycle whenever two frames are
waiting. They walk on into later frames while their rings and the frame
queue have room.

The hand-out state is small, and the bench checks it by assertion. Every
register below is cleared by the reader's reset, so after a core reset no
frame has a walker and no fetcher or builder knows a ring.

.. list-table:: Hand-out registers
   :header-rows: 1
   :widths: 26 14 60

   * - Register
     - Reset
     - Meaning
   * - ``frame_ring[f]``, one bit per frame entry
     - 0
     - ring of frame entry ``f``, written when a walker takes the frame and
       valid from then until the frame's last beat
   * - ``frame_assign``
     - 0
     - the oldest frame without a walker, from ``frame_read`` up to
       ``frame_write``
   * - ``walk_frame[w]``
     - 0
     - the frame that walker ``w`` took last, for the assertions only
   * - ``lane_frame[l]``, ``lane_ring[l]``, ``lane_ring_known[l]``
     - 0, 0, 0
     - each fetcher's frame, its ring, and whether that ring is known yet
   * - ``build_ring``, ``build_ring_known``, ``next_ring``,
       ``next_ring_known``
     - 0
     - the rings of the builder's frame and of the next one, and whether
       each has a walker

A frame has a walker exactly when it lies between ``frame_read`` and
``frame_assign``. The builder's two ring registers are loaded every cycle
from the values that ``frame_read`` and ``frame_assign`` take at the edge,
and a frame taken by a walker in that cycle gets its ring straight from the
walker. So both the builder's current frame, while the builder is idle, and
its next frame are known one cycle after the walker takes them, which is a
cycle before the walker writes the frame's first descriptor. The hand-out
adds nothing to the idle latency (see the interface document, Figures the
testbench checks).

The bench checks these assertions on every cycle:

* a walker that writes a descriptor writes it into the ring recorded for its
  frame (``frame_ring[walk_frame[w]] = w``),
* ``frame_assign`` never passes ``frame_write``, and no fetcher's frame
  passes ``frame_assign``,
* a fetcher or the builder whose ring is known holds the ring recorded for
  its frame, and the builder never starts a frame whose ring is unknown.

Each lane has its own fetcher with its own read address and a read-ahead
queue of 24 words, in which the reads still in flight (three cycles) count.
The page SRAM gives its data after the falling edge, so each lane first
registers it in a 32-bit read register placed beside the page column, and the
queue entry takes it from there in the next cycle. A
fetcher reads its lane's next word of the frame, or of a later frame, whenever
its queue has room. It goes through the frames in order, and after a frame's
last page, which its descriptor marks, it moves to the ring recorded for the
next frame. Each fetcher keeps its frame's queue index and ring in flops and
loads the next frame's ring as it moves on. A fetcher whose next frame has
no walker yet clears its ring-known flag and waits, and it loads the ring in
the cycle after ``frame_assign`` passes the frame. Nothing is lost by the wait, because both
rings then hold only descriptors of frames that the fetcher has passed. A page's
words in lane ``L`` are words ``(L - S) mod 4 + 4m``. The sizes come from the
reader rate (see Rates, latency and capacity).

A fetcher does not read its descriptor from the ring when it decides. It
holds, for each ring, the descriptor at its own position in that ring
(``lane_head``, 14 bits), and the ring flag only selects one of the two. The
32:1 read of each ring is made from the position register, one descriptor
ahead, and when the fetcher moves on in a ring that ring's head takes it.
The head of the other ring stays put while the fetcher is away, which is
safe because a walker never overwrites a descriptor that some fetcher has
not passed. A head at a position that the walker has not written yet is
loaded from the walker in the cycle the walker writes it, and so is the
descriptor after the head when the fetcher moves onto it in that same cycle,
since the ring itself holds it only from the next edge. For example, lane 1
is at position 9 of ring 0 and position 4 of ring 1, with frame 6 in ring 0
ending at 9 and frame 7 starting at 4 of ring 1. As it issues its last word of position 9
it moves to ring 1, where ``lane_head[1][1]`` already holds position 4, and
``lane_head[1][0]`` takes position 10 from the read. The fetcher makes the
same reads in the same cycles as when it read the ring directly, so no
figure of the reader's rate or latency moves. The bench checks by assertion
that each head equals the ring's descriptor wherever the walker has written
it (design review row AE). The heads are 112 flops. Synthesised alone with
the flow's script, the reader has 26,211 cells of 238,558 um2 against 26,846
cells of 238,266 um2 on commit e2a33e6. The flops cost about as much area as the reads
save, since each read is now addressed by one ring's position register and
not through the ring select.

Nor does a fetcher compare its position with the walker's write pointer
when it decides. For each ring it keeps two flags in flops, one for a
descriptor written at its position (``lane_present``) and one for a
descriptor after it (``lane_after_present``). A walker write into the ring
and a move of the lane in that ring choose each flag's next value from the
two flags and from whether more than two descriptors lie ahead. That test is
the only use of the write pointer left in the fetcher, and it feeds only the
flags' data inputs, so the pointer has the whole cycle to reach them. The
valid flag of the lane's
own descriptor (``lane_descriptor_valid``) is a flop as well. Its next value
is formed for the lane staying put, moving on in its ring and moving to the
next frame's ring, and the advance selects among the three last. The next
frame's ring and whether that frame has a walker (``lane_next_ring``,
``lane_next_known``) are looked up in ``frame_ring`` a cycle ahead, and a
frame that a walker takes in that cycle gets its ring straight from the
walker, as in the builder's ring registers. After a reset
``lane_next_known`` is set, because frame 1 is not ``frame_assign``, and it
is only read once the lane's own ring is known. The reads in flight are one
count per lane (``lane_in_flight``, the queue level plus the reads in the
three read stages), which the issue raises and the take lowers, so the
credit is a compare of one register with 24.

For example, the walker has written ring 0 up to position 7 and lane 2 is at
position 7, so ``lane_present[2][0]`` is set and
``lane_after_present[2][0]`` is clear. If the lane issues its last word of
position 7 in a cycle without a walker write into ring 0, both flags and the
valid flag are clear after the edge. If the walker writes position 8 in that
same cycle, the present flag and the valid flag stay set and the head takes
position 8 from the walker.

These registers take the values that the logic they replace would give in
the next cycle, so the fetchers make the same reads in the same cycles and
every bench log is the same as before, cycle for cycle. The bench checks in
every cycle that the flags agree with the distance from the lane's position
to the write pointer, that the valid flag equals the compare it replaces,
that the next frame's ring and flag equal the lookup, and that the in-flight
count equals the queue level plus the three read stages (design review row
AF). The change adds 48 flops to the four fetchers: 16 for the flags, 20 for
the in-flight counts, 4 for the valid flags and 8 for the next rings.
Synthesised alone with the flow's script, the reader has 26,302 cells of
240,876 um2 against 26,211 cells of 238,558 um2 on commit ccaac49.

The page presented to the pool is held in eight copies, passed to the pool as
``meta_page``. Copy ``c`` selects among pages 16c to 16c + 15 of the link,
start lane and last word tables, and the copy whose upper three bits equal
``c`` gives the metadata, so each select bit drives one slice of the tables
instead of all 128 entries. For example, page 37 is read by copy 2 at offset
5. The copies are ordinary flops with the reader's reset, and they all load
the next page of the walker whose turn it is. Both possible next pages are
formed first, and the last-page compare on ``meta_q`` only selects between
them.

For example, walker 0 is free in cycle 10, frame 4 is the oldest frame
without a walker, and walker 0 takes it at page 37, which records ring 0 for
frame 4. Page 37 is presented in cycle 11, while walker 1 steps on the page
that it presented in cycle 10. The read of page 37 is captured at the end of
cycle 11, and in cycle 12 walker 0 writes page 37's descriptor into ring 0
and loads its next page, which is presented in cycle 13.

A walker needs two cycles a page, and the pages of a frame are not all full.
A fragment that follows one of another context on its channel can still
start a fresh page (see Held pages, What it does not cover), so a frame of
16-byte fragments interleaved with other contexts can have a page for
every beat, and a single walker stepping
every second cycle would read it at half a beat a cycle (the interleave run
measured 6,220 Mb/s that way). A fragment of ``w`` words (four or more)
takes at most ``ceil(w / 16)`` new pages, never more than ``w / 4``, so no
frame has more pages than beats. A frame of
``p`` pages takes its walker ``2 p`` cycles, and the reader keeps up as long
as the pages that the builder needs next are spread over both walkers. When
frames went to the walkers by parity, two long frames of 16-byte fragments
two apart in the frame order fell on one walker, and the uplink carried
7,642 Mb/s of 8,040. With the first free walker they are walked side by
side. When long frames are not in step, the walker of the frames between
them must also run far enough ahead, which sets the rings at 32. The rates
of these patterns are derived under Reader rate (Page walk). Nothing seen at
the ports changes. A frame that finds both walkers free starts at the
earlier turn, never later than by parity, so the latency figures of the
interface stand. The hand-out adds a ring bit to each of the eight frame
entries, the pointer ``frame_assign``, a frame index, ring and flag for each
fetcher and four ring flops in the builder, about 40 flops, and each
walker's parity pointer becomes the index of its frame.

The beat builder takes the frame's next four words (fewer at its end) from the
queue heads in frame order, from the ring recorded for the frame, and two
words of one beat in one lane simply take that lane's first two entries. The
builder keeps the rings of its frame and of the next frame in flops, as
above, and it treats a frame whose ring is not known as absent.

The next frame's first beat is planned while the current frame's last beat
is held in the beat plan, and where it starts depends on the two rings. If
the next frame is in the other ring, it starts at that ring's build pointer,
which already points past every earlier frame of that ring. If both frames
are in the same ring, that ring's build pointer still points at the page
where the held last beat starts, because it moves only when the beat is
taken. The next frame then starts at ``plan_next_build``, the position after
the held beat, which is the first descriptor after the frame's last page
since every frame ends at a page end. For example, frames 5 and 6 on ring 0
with frame 4 on ring 1: while frame 5's last beat (pages 3 and 4 of ring 0,
say) is held, ``descriptor_build[0]`` is 3 and frame 6 starts at 5. When
the beat is taken, the ring's build pointer takes ``plan_next_build`` as
before.

The position that the next plan starts from is held in flops: its ring,
build pointer and word, the bytes left in the frame, the last-beat flag and
whether the frame has a ring yet. Every edge loads them from the values that
the same edge gives the plan registers, the builder's position and the ring
registers. The frame change and the 3:1 start select among the two build
pointers and ``plan_next_build`` are therefore made a cycle ahead, behind
the word placement, and the four descriptor reads start from flops. In the
example above the flops hold ring 0, pointer 5 and word 0 from the edge at
which frame 5's last beat enters the plan, if frame 6 has its walker by
then. The frame entries are read before the edge, so an entry written at
that edge is missed. It always belongs to a frame without a walker, whose
position is marked absent and not used, and an assertion checks in every
cycle that the flops equal the position formed from the present state
wherever the frame is present. No cycle is added, and the bench figures
are the same cycle for cycle (see design review row AA).

The placement does not read the ring either. The start lane and last word
of the four pages from the position are held in flops (``position_page``,
24 flops), and the word placement starts from them. Each ring is read four
slots at a time from registers: the position's own ring at the four slots
past the window, and the other ring where a frame in it would start, which
is ``plan_next_build`` while the held plan is in that ring and the ring's
build pointer otherwise. At the edge the window moves along its ring by the
pages that the new plan used (none to four) and takes the slots it moves
onto from the read, or, when the position goes to the other ring, it takes
that ring's read whole. A slot that the walker writes in the same cycle is
taken from the walker, since the ring holds it only from the next edge. For
example, with the position at slot 9 of ring 0, the window holds slots 9 to
12 and ring 0 is read at 13 to 16. A beat that ends inside slot 10 moves the
window to slots 10 to 13, with slot 13 from the read. If instead the frame
ends at the end of slot 10 and the next frame starts at slot 4 of ring 1,
the window takes slots 4 to 7 of ring 1 from the other read. So the 32:1
reads run beside the placement and meet it only at the window's last
select. The plan registers take the same values in the same cycles as
before. The bench checks by assertion that the window equals the ring at
every slot the walker has written, that it moves along its ring only by the
plan's step, and that a load from the other ring comes from the new
position's slot (design review row AG). Whether the window loads depends
on the ring after the edge, and that waits on the walker's last-page compare
of ``meta_q`` when a frame gets its walker in the same cycle. So the new
position and the load decision are formed for both outcomes of that compare,
and the compare only selects between them (design review row AJ).

The builder writes one beat a cycle
into the FIFO, and the next frame's first beat can follow in the next cycle. Each page goes back
to the pool after its last word has been taken and every fetcher has moved
past it. The page leaves the reader from a register, a cycle after its
descriptor is released, because the pool's link table is on the far side of
the page column. frame_done pulses with the channel and byte count when a frame's last
beat enters the FIFO.

A read-ahead queue is four banks of six words, word ``e`` in bank ``e mod 4``
and row ``e / 4``, so a lane's four oldest words lie one in each bank, in the
head's row or the row after it. The builder keeps that row for every lane and
bank in one-hot flops (``bank_row``), which load the rows of the next head in
every cycle. The head after a take and the head without one are both decoded
from flops, and the take only selects between them. The data path into the
beat register therefore starts at flops: the 6:1 row mux of each bank, one
16:1 select for each beat word over the lane and bank that the plan gives,
and the keep mask. A word's bank is its lane's head bank plus its index among
that lane's words in the beat. For example, with lane 2's head at word 10,
banks 2 and 3 show row 2 and banks 0 and 1 show row 3. A beat that takes
three words of lane 2 finds its third one in bank (2 + 2) mod 4 = 0, row 3,
which is word 12. Nothing at the ports depends on this arrangement. It only
keeps the decode of the head off the beat path (see design review row Z).

When the uplink side stops (uplink_running low), the reader writes no more
beats, aborts the frame in flight, releases its remaining pages and counts one
drop for it. The following frames stay in the frame and completion queues
until the uplink runs again. A core reset clears every queue of the reader,
and the free list gets all its pages back. Clearing a queue empties it: its
pointers and counts take the reset. The read-ahead entries and each lane's
read register, 3,200 flops, have no reset, as the completion queue's
entries have none. The builder counts a word only after the word has been
written into its entry, and a word of an unwritten entry reaches only bytes
that the beat's keep mask clears, so no port shows their value. The
descriptor slots keep their reset and an enable mux each. A clock gate a
slot was tried: route-22's clock leaves split the 64 gates into 741 copies
for 896 flops, because the placement spreads each descriptor's bits
towards their readers, so the gates cost more clock and enable wire than
the muxes that they saved. A frame queue entry stores its byte count in 13
bits, as the completion queue does.

Asynchronous FIFO and its reset handshake
-----------------------------------------

The FIFO has 8 entries of 158 bits (128 data, 16 keep, last, 13 user), held in
the core domain. Each side keeps a Gray pointer and reads the other side's
pointer through a two-flop ``urm_sync``.

The up side drives the port from an output slice of two beats: the port
registers, which hold every ``m_axis_`` output, and one holding register
behind them. The slice takes the beat on offer whenever its holding register
is empty, and that flop is the only ready that the FIFO read logic sees. A
beat taken goes straight into the port registers when they are empty or
being taken, and into the holding register when the MAC holds tready low.
When the port registers are taken they load the holding register's beat if
there is one, else the beat on offer. While tready stays high, beats leave in
the same cycles as they would from a single output register, one a cycle.

For example, the MAC holds tready low in cycle 20 with beat 4 on the port and
beat 5 on offer. Beat 5 goes into the holding register at the end of cycle 20,
and the slice takes nothing more. When tready rises in cycle 23, beat 4 is
taken and beat 5 moves onto the port. In cycle 24 the holding register is
empty again, so beat 6 goes straight to the port as the MAC takes beat 5.

The up side keeps two read pointers. The fetch pointer counts the beats taken
into the slice and selects the entry on offer. The read pointer counts the
beats that the MAC has taken, and only it crosses to the core side, so a beat
in the slice keeps its entry until the MAC has it. The fetch pointer runs
ahead by the FIFO beats in the slice, none to two.

Neither reset reaches the other clock's flops. Each side has a run flag,
cleared by its own reset, and a seen flag that says it has seen the other
side run and has finished cleaning up after the other side's last stop. Both
flags cross through ``urm_sync``. A side that sees the other side's run flag
fall stops using the FIFO and clears its pointers synchronously. After its
own reset a side raises its run flag only once the other side no longer
reports it as seen, which shows that the other side has noticed the stop. The
FIFO carries beats only while both sides run and report seen
(uplink_running). The exported Gray pointers and the entries have no
reset, so a reset on one side can never change a value in the middle of the
other side's sample.

A reset asserted inside a clock edge's capture window must not reach them
through their own side's logic either, because flops that it clears settle
at different times. So their next state is formed only from flops that
change at clock edges. The binary write and read pointers and the core
side's full compare have no reset and are cleared by the handshake, like
the Gray pointers. The rest of the core side's handshake, its lost-frame
walk, the up side's write_run synchroniser and the reader's beat register
and its valid take the clocked copy of their domain's reset (see Resets).
Two flags that a reset clears at once remain, and each only picks the old
code or the next. write_run holds write_gray from the first edge after a
core reset, so that a beat caught partly cleared at that edge and written
into the next entry is never offered. On the up side the port valid
(out_valid) must fall with rst_up_n, and it decides whether the MAC took
the beat on offer.

When the up side stops, the core side walks the unread entries, one a cycle,
and pulses lost_frame once for each frame whose last beat was among them. The
walk starts at the read pointer, so the beats that were in the output slice
count as unread. When the core side stops while the MAC has taken part of a
frame, the up side closes that frame with a beat of its own (tlast and abort
set, tkeep 0, the frame's context and channel). A FIFO beat in the holding
register is then dropped like the unread entries, the beat on the port stays
until the MAC takes it, and the abort beat enters the slice behind it. After
every release of rst_up_n, the up side sends one such abort beat with context
0 and channel 0 before anything else, so that a MAC which had part of a frame
open when the reset came will not join it to the next frame.

Eight entries cover the pointer round trip. From a write until the core side
sees that entry free again takes about seven cycles: the Gray pointer
register, two synchroniser stages on clk_up, the port registers and the
MAC's acceptance, the read pointer register, and two synchroniser stages back
on clk_core. So eight entries keep one beat a cycle flowing.

The core side's full flag does not decode the synchronised read pointer. The
FIFO is full when the read pointer is eight behind the write pointer, whose
Gray code is the write pointer's with the top two bits inverted. A register
(``full_gray``) is loaded with that value for the next write pointer at every
edge, and the flag is a 4-bit compare of it with ``read_gray_at_write``. The
flag is the same in every cycle as the top bit of the decoded difference,
which an assertion checks, so the reader's take sees two flops and a
compare instead of the Gray decode and a subtraction (design review row AG).

Registers and counters
----------------------

``urm_registers`` is the AXI4-Lite slave on clk_cfg. It holds MAX_FRAME,
WRR_WEIGHT and AGE_TICK, and drives them into the core domain as levels over
timed paths, because clk_cfg and clk_core come from one source. A write of 1
to CONTROL bit 0 raises a one-cycle clk_cfg pulse, and ``urm_counters`` clears
on its rising edge, once even though clk_core sees each clk_cfg cycle twice.
We use a pulse rather than a toggle because a toggle would return to 0 in a
reset of clk_cfg alone and clear the counters.

The flops behind these four signals have no asynchronous reset. They load
their reset values at every clk_cfg edge while the domain is in reset, so the
core sees a cfg reset only at a clk_cfg edge, where the crossing is timed. An
asynchronous clear would change them at any point of a clk_core cycle and
could cut a clear pulse before the core had sampled it. Take a clear taken at
a clk_cfg edge, with rst_cfg_n falling half a clk_core cycle later. It still
clears the counters at the second clk_core edge, and only its response is
dropped. A MAX_FRAME write taken at that edge holds for one clk_cfg cycle
before the reset value replaces it. The falling reset still reaches the data
inputs of these flops at any time, so one of them can be caught at a clk_cfg
edge, but it then has the slack of its path into the core to settle. If
clk_cfg is stopped during the reset, the reset values load at the first two
edges after the release, which the synchroniser still holds in reset. Test
mode bypasses the synchroniser, so there scan_clk must give at least one
edge while rst_cfg_n is low. The
write response and read channel keep their asynchronous reset, so the port
falls quiet as soon as rst_cfg_n is asserted.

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
B0 to B3 and forwarding like any other. An aged frame that is not linked
releases nothing at the bank, and its held or parked page comes back with
its intake's flush. Bank 0's sweep operation at address 255 ends a pass,
and the engine sends that pulse to the intakes.

A frame is thus released between three and four full passes after its last
fragment. From AGE_TICK 2 up a pass takes 256 x AGE_TICK cycles on an idle
block, so at the reset value (1,024 cycles) it takes 262,144 cycles, or
3.37 ms, and an abandoned frame is freed after 10.1 to 13.5 ms. At AGE_TICK 1
a step also waits for available to reach 8 (see Release queue and its
reservation), and the four banks' own steps in B0 to B3 take that room, so
each bank steps three times in five cycles and a pass takes about 425
cycles. AGE_TICK = 0 turns ageing off.


Rates, latency and capacity
===========================

Write port load
---------------

The page memory takes one slot a cycle, or two whose lanes do not overlap. We
derive the need against the worst traffic that the requirements allow:
fragments of 16 bytes or more, contexts interleaved in any order, channels in
step or apart, and frames of 64 bytes or more. We count the 8 Gb/s on
payload bytes, as the testbench measures it, which is 12.86 bytes a cycle
over the four channels and 3.215 bytes a cycle on each, and give the 8-byte
XGEM header no time (the stricter reading, see Reader rate).

#. The writer grants a requesting channel within three cycles, because a
   waiting request can only be passed by the requests older than it, at
   most three, and each of those is granted before it. A channel that keeps
   a slot waiting is therefore granted at least once in every four cycles,
   whatever the other channels do.
#. A slot that waits holds four words as soon as four are in the FIFO. It
   stops short of four only at a fragment end that cannot carry, or before
   the next fragment's end, which needs a fragment under 16 bytes.
#. With fragments of 16 bytes or more, an end cannot carry for two reasons.
   Its slot may take the fragment onto a new page. That needs the
   fragment's last page to hold one to three words, in a fragment of 16m + 1
   to 16m + 3 words with m of 1 or more, and it happens at most once per
   such fragment. If the last page holds four words, the slot that opens it
   holds exactly those four. Or the spare may not be back yet. Every slot
   that starts a fragment or opens a page uses the spare, the intake asks
   for a new one in the next cycle, and the pool grants it then at the
   earliest, so an end slot of the same channel in the very next cycle
   finds none.
#. The second reason needs the channel to be granted in two cycles running.
   As the oldest request, a channel is granted again in the next cycle
   only when no other channel asks in it, so nobody waits and the writer has
   room. As a partner, its slot was partial, which means that it emptied
   the FIFO or stopped at an end that could not carry. An emptied FIFO holds
   at most the one word accepted since, so there is nothing to carry, and an
   end that could not carry leaves the next fragment to start on a spare of
   its own. So while the writer is saturated, a channel's words go out in
   full slots from one page-opening end to the next. Each stretch between two
   of them ends with a fragment of at least 17 words, and a stretch of L
   words takes L / 4 slots rounded up.
#. Per payload byte, the worst stretch is a 65-byte frame sent as one
   fragment. It has 17 words (16 full and one with a byte), takes five slots
   and carries 13 bytes a slot. A 68-byte fragment carries 13.6, and a stretch
   with more fragments in it carries more, because their words fill slots.
#. At 8 Gb/s all four channels together then need 12.86 / 13 = 0.989 slots a
   cycle, and at the 8,040 Mb/s that the testbench offers 0.994. With the
   channels in step their 1-word slots fall in the same lane and cannot
   share a cycle, so this is the worst case, and it is below one. For one
   channel, the frame arrives in 65 / 3.215 = 20.2 cycles and its five slots
   are granted within 20 by step 1.
#. The pool hands out one page a cycle by round-robin, so a spare is back
   two cycles after it was used unless another intake asks in the same
   cycle. The operation register keeps a channel's next fragment end at
   least two cycles after its last one. While the writer is saturated,
   every slot is full and leaves no lane for a partner, so at most one slot
   starts a fragment or opens a page in a cycle, the page requests come one
   a cycle, and each is served in the cycle it is made. A late spare needs
   two page requests in one cycle, which only a merge of two partial slots
   gives, and it costs at most the lanes beside one fragment end, after
   which the channel's slots line up with its fragments. A page is opened at
   most once per 16 bytes (a fragment start, or every 64 bytes inside a
   fragment), 0.80 a cycle at 8 Gb/s, against the pool's one a cycle.

Partial slots that steps 2 and 3 do not name come from channels that have
caught up: a slot offered after an input gap, or at an end that the next
fragment's words have not yet reached. Such a slot empties its channel's
FIFO, so it takes nothing from that channel's rate, and step 1 still grants
every channel that has fallen behind within three cycles. The port's rate per
channel therefore follows from steps 1 to 6 alone, and not from how the
channels line up.

.. list-table:: Slots a cycle at 8 Gb/s, channels in step
   :header-rows: 1
   :widths: 52 24 24

   * - Pattern
     - Bytes a slot
     - Slots a cycle
   * - 65-byte frames, one fragment each
     - 13.0
     - 0.989
   * - 20-byte fragments, four contexts in turn (design review row R2)
     - 16.0
     - 0.804
   * - 20, 20 and 25-byte fragments of two contexts
     - 15.3
     - 0.841
   * - 16-byte fragments, 64-byte frames
     - 16.0
     - 0.804
   * - 16, 16, 16 and 17-byte fragments, 65-byte frames
     - 15.3
     - 0.841

Before slots carried the next fragment, every fragment end stopped its slot.
A fragment of ``w`` words then took ``w / 4`` slots rounded up, and a
20-byte fragment two slots for five words, 1.29 slots a cycle with the
channels in step (see Reader rate, Write port). That rule is what the
design review's row R2 records.

Parked pages bring that rule back for a channel while any of its pages is
parked, because an end slot then carries only a fragment of its own
context (see The next fragment in the same slot). The rows above for
contexts in turn hold only while the table is empty, and steps 3 to 6 do
not cover a channel with pages parked. What the bench measures instead:
test=fragment_pool case b, which is the second row's traffic in 240-byte
frames with the channels in step, keeps its input at the offered
7,990 Mb/s, and so does case c. A restore moves the lane pointer to its
page's next position, so the channels' 1-word end slots fall in
different lanes and merge, which is the likely reason, but it has not been
derived. test=interleave holds a beat back now: for 20, 10 and 25 cycles
in its rounds in step, apart and worst, with its input at 8,040 Mb/s in
each and 8,021 Mb/s on the uplink (make function on commit b12756e, seed
1). The RTL before parked pages held none back and carried 8,038 Mb/s.

At the 9.95 Gb/s peak (4 x 32 bits x 77.76 MHz) with FEC off, each channel
carries one word a cycle except during the 8-byte XGEM header, which the TC
block strips:

#. Each channel takes 17 words in every 19 cycles (17 words plus two word
   times of header).
#. Four channels need 4 x 5 = 20 slots in those 19 cycles, 1.053 a cycle.

Fragments in full slots at the peak need exactly one slot a cycle, because
four channels bring four words a cycle. So the intake FIFOs fill at the peak
and must carry the burst.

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
   one a cycle. Of requests raised together the lower channel is the older,
   and a channel that raises its next slot after a grant is younger than
   those still waiting, so the order stays 0, 1, 2, 3 and channel 3 waits 3
   cycles for every slot. Its FIFO peaks at 7 words in the first frame.
#. The 4-word slots keep the writer exactly busy during the 17 words of a
   frame. The four 1-word slots at the frame ends all fall in the same lane,
   because the lane pointers are equal, so none can merge. Word 16 opens the
   frame's second page, so these slots cannot carry the next frame's start.
   They take 4 cycles against the 2 cycles of header gap, and each frame
   leaves the writer one cycle later than the last (20 slots in 19 cycles).
#. In the second frame the writer therefore reaches channel 3 after 4 cycles
   instead of 3. Channel 3's FIFO holds 8 words at the start of cycle 27
   (19 + 8), counting the first word's cycle as 0, so its tready is low when
   the ninth word of its second frame is due.

So the intake FIFOs absorb about 27 cycles, one frame and eight words, of
peak input from an aligned start. The testbench measures 28 (test=peak) and
fails below 27. The plan's first estimate of about 150 cycles took the whole
FIFO as headroom, but the writer's order already keeps up to 7 words in a
streaming channel's FIFO. This figure assumes the slot timing above,
and each extra cycle between a word's acceptance and its slot request takes
one word of headroom. When the channels start out of step the wait is
shorter. When their lane pointers differ, the 1-word slots of two
channels can share a cycle, which brings the need down to 19 or 18 slots per
19 cycles, and then the FIFOs may never fill. After tready falls the input
runs at one slot a cycle, which for this frame size is also the reader's one
beat a cycle, so the backlog does not grow elsewhere. At the sustained limit
it can fall for a cycle now and then, with the average rate kept, as
follows.

The same 65-byte frames in step at 8 Gb/s bring 0.84 words a cycle to each
channel and keep the writer busy in about 99% of cycles. The four channels
offer their 4-word slots in the same cycle, so the channel that is last in
the writer's order waits three cycles for each of its five slots, as in
the peak burst. A frame's 17 words arrive in 20.2 cycles, and its five slots
take 20, so the last channel's FIFO reaches eight words once or twice a
frame, and tready is low for a cycle each time. The rate holds, because the
writer still takes every slot within 20 cycles of a frame (0.989 slots a
cycle). test=workload prints the refused beats of each window, and on commit
04422a5 it gives 243 in the 3,038 cycles of its 65-byte window, none in the
others, with the input at 8,039 Mb/s or more in every window. The rule
before the carry behaved the same, since these frames never carry.
Fragmented traffic does not do this, because its slots are full and need
0.84 slots a cycle at most. A ninth FIFO word would keep tready high here,
but the requirements ask only for the sustained rate, and a one-cycle
refusal on one channel costs no input rate.

Full slots carry even a burst above the peak. After its 65-byte burst,
test=peak sends 40 frames of four 20-byte fragments on every channel at one
word a cycle with no header gap, all channels in step from an aligned start.
That is four words a cycle, and since each fragment end carries the next
fragment's first words, every slot holds four, so the writer keeps up with
one slot a cycle and tready stays high throughout, as the run requires. A
slot that carried one word less than it could would cost a cycle. On a copy
of the intake that drops the fourth carried word when the next fragment's
last beat lands beyond the head window, tready falls 35 cycles into the
burst with the change on channel 2 and 20 cycles in with it on channel 3,
the two that wait longest in the writer's order. Channels 0 and 1 never meet
that case in this burst.

Crossbar stops and the intake FIFOs
-----------------------------------

While a channel's end-of-fragment operation waits, its intake cannot write
the next fragment's last slot. With 16-byte fragments that slot is the whole
fragment, so every word that arrives after the waiting fragment stays in the
FIFO. This is the worst case, and the FIFO's room for it follows from its
depth and the input rate:

#. At the 8 Gb/s sustained limit a channel brings 2 Gb/s, or
   2 x 10^9 x 12.86 ns / 32 = 0.804 words a cycle.
#. A fragment's four words leave the FIFO in one write slot. When all four
   channels ask for a slot in the same cycle, the last one waits three
   cycles (see the peak burst above) and meanwhile takes 3 x 0.804 = 2.4
   more words. So a streaming channel's FIFO can hold 6.4 of its 8 words
   when the slot is written.
#. The 1.6 words left last 1.6 / 0.804 = 1.99 cycles. So an operation may
   wait about two cycles beyond its usual grant before tready falls at the
   sustained rate, and whether the second cycle is absorbed depends on where
   the beats fall within their cycles.
#. At the 9.95 Gb/s peak a channel brings a word every cycle, the FIFO holds
   7 words when the last slot is written, and no extra wait is absorbed.

Forcing stops into a copy of the RTL (every 61 cycles, in test=release_starve,
once and outside the bench) agrees: stops of two cycles leave tready high at
the sustained rate and stops of three lower it, and at full rate a stop of
one cycle lowers it. Longer fragments do better, because their earlier slots
leave the FIFO while the operation waits.

An operation waits for older operations and for crossbar stops. A crossbar
stop lasts two cycles at most, and it needs sixteen releases queued or in
flight, which only ageing sweeps beside heavy releases can bring. The older
operations that compete with it go first, because no later operation passes
it (see Context engine), and at most two of them are left when it is
offered. The pool's hold while eleven or more page closes are queued would
stop every grant as well, but 16-byte or longer fragments never queue that
many. Both are shown below, where the waits are added up.

test=one_bank_release sends every channel's frames of two 16-byte fragments
to bank 3 at 8,000 Mb/s, beside a chain release and then beside ageing, in
four rounds that first set the channels' lane pointers. While each bank
granted by round-robin and the LF slot passed by a round-robin of its own,
a waiting operation could be passed again and again by later ones, and the
test refused beats in every round with the pointers apart, and in all four
after test=exhaust. With oldest-first grants no round refuses a beat (seed
1, and seeds 2 to 4 after test=held_pages and after test=exhaust):

.. list-table:: test=one_bank_release, cycles with a refusal beside the chain release and beside ageing
   :header-rows: 1
   :widths: 22 26 26 26

   * - Lane pointers
     - RTL of commit 2d0eeb3
     - Same, after test=exhaust
     - RTL of commit 38482e1, either way
   * - 0, 0, 0, 0
     - 0 and 0
     - 22 and 4
     - 0 and 0
   * - 2, 1, 3, 0
     - 9 and 9
     - 38 and 6
     - 0 and 0
   * - 0, 0, 1, 1
     - 6 and 15
     - 194 and 126
     - 0 and 0
   * - 0, 2, 1, 0
     - 167 and 70
     - 46 and 10
     - 0 and 0

A channel can also have more operations than fragments. A fragment F that
keeps its page and is followed by a fragment of another context hands the
page on with a flush (see Held pages). While F's operation still waits,
the flush folds the page into it and adds no operation. Otherwise the flush
is an operation of its own, one per fragment at most, and the next
fragment's end slot waits for its grant too. At full rate with 16-byte
fragments, F's end slot goes out in cycle n, the next fragment's first word
arrives at n + 1 and is known at n + 2, and when F's operation was granted
at n + 1 the flush operation is offered at n + 3. The next end slot is due
at n + 4, so the flush must be granted at once, as F's operation was. At
the sustained rate the last word comes about a cycle later, so the flush
may wait that cycle, and the FIFO still has the two cycles of step 3. A
flush operation therefore follows only an operation that the crossbar
granted before the next fragment's first word was known. Where the
crossbar or the bank is busy, F's operation is still waiting when the
change of context is seen, and the flush folds. With all four channels on one bank at full rate
the bank grants every cycle and has no grant to spare, so a flush
operation there would lower tready; in test=release_alternate's one-bank
part 45 of 46 flushes fold (seed 1, below).

The pool holds the crossbar only while eleven or more page closes are
queued (see Link table write ports). A close follows a granted slot that
leaves a page full or ends a fragment in it, since a kept page is closed at
its fragment's end and a flush closes nothing. A slot that does both pushes
its second close a cycle later, and a cut pushes one in place of its
fragment's end. So the closes pushed in any run of ``w`` cycles come from
the slots of ``w + 1`` cycles. On each channel every fragment end in those
slots but the first needs a whole fragment of four words or more written in
them, and every page left full but the first needs 16 words. The writer
writes at most four words a cycle, so the run brings at most ``4 + (w + 1)``
ends and ``4 + (w + 1) / 4`` full pages, ``9.25 + 1.25 w`` closes in all,
and never more than four in one cycle. The queue writes two a cycle, so at
the start of a cycle it holds at most the largest excess of the closes of
the last ``w`` cycles over ``2 (w - 1)``:

.. list-table:: Closes queued with fragments of 16 bytes or more
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cycles ``w``
     - Closes pushed, at most
     - Written in those cycles
     - Queued after them, at most
   * - 1
     - 4
     - 0
     - 4
   * - 2
     - 8
     - 2
     - 6
   * - 3
     - 12
     - 4
     - 8
   * - 4
     - 14
     - 6
     - 8
   * - 5
     - 15
     - 8
     - 7

Longer runs leave fewer, so such traffic never queues more than eight
closes and is never held. Shorter fragments are not bounded this way,
because two slots of one cycle can both end fragments while pages still
fill, and for them the hold keeps the deadlines.

The waits add up as follows. Take a fragment F and the channel's next
fragment G, both of four words. F's slot is first requested in cycle ``r``
and waits ``a`` cycles at the writer. Its operation is offered from the next
cycle and waits ``b`` cycles, G's end slot is requested from the cycle after
that grant, and it waits ``c`` cycles. G's slot leaves by cycle ``r + a + b
+ c + 2``, and G's last word arrives about five cycles after F's. G's slot
must leave within about five cycles of it, so the three waits may add up
to about eight, as in step 3 above.

* The writer grants the oldest request in every cycle, and a channel has
  one request at a time, so ``a`` and ``c`` are at most three. A request
  finds three older ones only when the other three channels raise theirs in
  its own cycle, each older by the tie rule (see Write slots and the page
  writer), with none of them waiting in the cycle before. Had any waited,
  the writer would have granted one then, and that channel's next request
  would be younger.
* In every cycle with room the crossbar grants the oldest waiting operation
  (see Context engine), and a channel has one operation at a time. In the
  cycle of F's slot, a channel whose operation waits or is granted cannot
  load another, because its end slot is not offered then. Only the slot
  granted beside F's, on a lower channel, loads an operation older than
  F's. If the other three channels all have operations waiting in that
  cycle, one is granted and two are left when F's is offered. Otherwise at
  most two were waiting, one is granted, and the slot beside F's adds one at
  most. So ``b`` is at most two.
* The pool does not hold the crossbar in this traffic (above).

The sum is therefore at most 3 + 2 + 3 = 8, for any start offsets, lane
pointers and banks of the channels' contexts. Eight uses all of step 3's margin, in which the last 1.6 words
take 1.99 cycles, so no cycle is left for a crossbar stop. A stop inside
F's wait adds its cycles to ``b``, and it needs sixteen releases queued or
in flight. A flush operation is loaded without a slot, so in the cycle of
F's slot it can add one operation older than F's, and ``b`` can reach three
when a channel changes context as described above.

``make one-bank-sweep`` runs a stress mode of test=one_bank_release outside
CI, 2,332 rounds a seed: every lane-pointer arrangement beside a chain
release, in step with 16-, 20- and 24-byte fragments on one bank and on
two, three rounds an arrangement of 16-byte fragments on one bank with the
channels started up to four cycles apart, and 28 arrangements beside
ageing. No round refuses a beat with seeds 1, 2 and 3 (commit 84f4520).
While the close queue wrote one close a cycle and held the crossbar from
two, rounds of the third kind refused beats, 4 of the 768 with seed 1 and 7
with seed 2 (RTL of commit 1a8beb5), in up to 6 cycles a round. Holds a few
cycles apart then chained, and bank 3 could grant about 17 operations in 24
cycles against the 19 that the channels brought.

The CI bench runs 129 of these rounds after test=one_bank_release
(``+one_bank_offsets=128 +one_bank_offset_seed=2``): first channel 0 a
cycle ahead of the others with the lane pointers at 2, 1, 1 and 3 and no
release but the reader's, then arrangements 0 to 127 with their first draw
of offsets. None refuses on commit 84f4520, and on the RTL of commit
1a8beb5 2 of the 129 refuse, in 11 cycles, and the run fails. The other CI
runs show no refusal either: test=one_bank_release above,
test=release_starve with 16-byte fragments at 8,000 Mb/s and at full rate,
and test=workload with its 16-byte pattern in step at full uplink rate.

test=release_starve drives the row D case. A stalled uplink queues 32
frames, so that when it runs again the reader frees a page every cycle, while
channel 0 drops an open frame of ten pages in one chain and every channel
sends frames of two 16-byte fragments at 8,000 Mb/s. The crossbar is out of
the bench's sight, so the bench reads a stop from its effect: a channel
refused for N cycles in a row (tready low with a beat offered) means a stop
of at least N + 2 cycles, which it prints as crossbar_idle_cycles. The
figure is a lower bound, and it counts bank conflicts as stop cycles. The run
also drives frames that age out in all four banks beside releasing traffic at
the sustained rate, and every channel at full rate with each 16-byte
fragment released, on four banks and then on one. It fails on any refusal,
on an input rate below 99% of 8,000 Mb/s (7,920), and on any lost page or
miscounted frame.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - test=release_starve
     - RTL before the change
     - RTL after the change
   * - longest refusal at 8,000 Mb/s
     - 56 cycles
     - 0
   * - crossbar_idle_cycles
     - 58
     - 0
   * - input rate
     - 7,488 Mb/s
     - 7,955 Mb/s (the pace itself)
   * - refusals beside ageing, and at full rate
     - none beside ageing (the run stops at the first failure, before the
       full-rate part)
     - none

With held pages the frames of one context pack into their channel's held
page, so test=release_starve's fragments no longer each release a page
(design review row PK.10). test=release_alternate runs the same parts with
each channel's frames in alternating pairs of contexts on one bank, so that
every fragment of the dropped frames releases a page of its own again,
every backlog fragment takes one, and a change of context follows nearly
every fragment. It goes on after a miss, checks the counters and fails
once with all its misses. It runs in the CI bench after test=held_pages.
With parked pages the two contexts of a pair pack into their own pages
too, so the run no longer loads the release queue as that text says. On
a copy of commit d9c8638 with display lines in the intake, run once
outside the flow (seed 1), its intakes restored a parked page 827 times and
flushed 9 pages, and the bench's figures did not change (7,955 Mb/s in, no refused
cycle). A version with five or more contexts a channel would load the
queue again, and it has not been written.

On the RTL of commit 60cbb42 it failed. A flush then also closed the held
page, and that close followed no slot. Four channels that changed context
in the same cycle pushed four closes at once, and a flush's close beside
another channel's end close made two in a cycle, so the pool held the
crossbar for up to six cycles beside ageing while every channel's
operation waited. At the start of the ageing part, for example, the held
pages of all four channels were flushed in one cycle, the queue held four
closes, and the hold lasted six cycles. Channel 1's operation waited
through them, its flush and the flush's operation took two more cycles,
and its FIFO reached eight words. At full rate on one bank, a flush
operation waited four cycles behind the bank's round-robin. Commit bc05225
closes the kept page at its fragment's end and folds the flush into the
waiting operation, with the results below (seed 1; the operations, flushes
and holds were counted once, outside the flow, on a copy of the bench with
counters added). Seeds 2 to 4 pass too.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - test=release_alternate, seed 1
     - RTL of commit 60cbb42
     - RTL of commit 13b2d68
   * - longest refusal beside ageing
     - 3 cycles
     - 0
   * - cycles beside ageing, operations, flush operations
     - 3,822, 3,986, 922
     - 4,459, 4,668, 1,088
   * - cycles held by the close queue beside ageing, longest hold
     - 1,516, 6 cycles
     - 0
   * - longest refusal and input rate at 8,000 Mb/s
     - 0, 7,955 Mb/s
     - 0, 7,955 Mb/s
   * - longest refusal at full rate
     - 2 cycles
     - 0
   * - flushes at full rate on one bank, as operations and folded
     - 2 and 0
     - 1 and 45

The ageing part runs until every aged frame is counted, which took seven
rounds of traffic on the new RTL and six on the old, so its cycles differ.
Without the fold (a copy of the RTL, once) the ageing part passes and full
rate still refuses for one cycle, and without the earlier close it is 2
cycles beside ageing and 1 at full rate, so both parts of the change are
needed. The change lowers tready nowhere else in the bench. test=workload's
windows 4 and 5, which refused 249 and 213 beats on commit 60cbb42, refuse
none on commit 9e9bacc, and its slowest judged window rises from 8,029 to
8,038 Mb/s (make function, seed 1).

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
because every fragment of an interleaved context holds its own page until
its frame is read. Take the four-context pattern with frames of ``n``
fragments and the contexts of each channel a quarter frame apart, so that each quarter period one context of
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
three reads in flight, which count against the queue but are not yet usable,
and a little margin. The descriptor rings must let the busy lane of the next
run fetch its first 24 words before that run starts. That lane holds two
words of every page of its run, so they lie in 12 pages, and with the pages
of the beat in hand and those waiting for release that makes 16
descriptors. While the lane is light it cannot run a full 24 words ahead
within 16 pages, but it does not need to, because its queue refills as fast
as the builder moves on. The runs need 16 descriptors in a ring, because the
frames of a run need not split evenly between the rings, and the page walk
sets the rings at 32 (see Page walk below).

The frame queue holds eight frames. A frame stays in it from its pop until
its last beat, and with the walk at two cycles a page a frame's first words
become usable about three cycles later than with a walker of one cycle a
page.
With four entries the reader could not keep up with 32-byte frames of two
16-byte fragments offered at 7,955 Mb/s (test=release_starve), and the
completion queue of 32 shared entries then dropped eight of them. Each read-ahead queue is built as four banks of six entries, entry
``e`` in bank ``e mod 4``, so that its four oldest entries lie in four banks
and need a 6:1 row select in each bank rather than four 24:1 muxes. The rows
are held in flops (see Uplink reader).

**Cost.** On the frozen RTL with only this change, make synth gave 75,980
cells and 613,735 um2 against 67,565 and 525,490 um2 at freeze, so these
sizes cost 8,415 cells and 88,245 um2 (17%), the page writer's index fix
included. Most of it is the 2,304 flops of the added read-ahead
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
among its ten patterns (see the Yucamane-URM interface document, Figures
the testbench checks). In the staggered two a short frame first moves
channel ``c``'s lane pointer to ``c``, so that the channels' runs are crowded
in the same lane while their fragment ends reach the page writer in
different lanes. The bench runs test=interleave after test=peak in one run,
because the sign-off bench takes at most twelve runs. The table gives that
run before the write slot could carry the next fragment (see Write port
below), and every pattern now has to reach 8,000 Mb/s:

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

**Write port.** Before the slot could carry the next fragment, the in-step
pattern did not reach the reader at 8 Gb/s. Each 20-byte fragment needed a
4-word and a 1-word write slot, and with equal lane pointers the four
channels' 1-word slots came in the same cycles and in the same lane, so none
could share a cycle. A round of 80 words took 32 write cycles, 2.5 words a
cycle or 6.22 Gb/s, and tready fell (in 2,748 of 3,664 cycles of the run
above). The in-step 20, 20 and 25-byte pattern of the workload went in at
6,738 Mb/s for the same reason. A slot now carries the next fragment's start
beside a fragment end (see Write slots and the page writer), so these
patterns need 0.80 and 0.84 slots a cycle (see Write port load). The
sign-off run of the bench, mutants and coverage on commit f6ff460, whose RTL
is that of bdb49d5, measured:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Pattern, all channels in step unless noted
     - Before, out (beats refused)
     - Carrying, out (beats refused)
   * - test=interleave, 20-byte fragments, 80-byte frames
     - 6,180 Mb/s of 6,221 in (2,748 cycles)
     - 8,038 Mb/s of 8,041 in (0)
   * - test=workload, 65-byte frames
     - 8,042 Mb/s (243)
     - 8,042 Mb/s (243)
   * - test=workload, 20, 20 and 25-byte fragments
     - 6,739 Mb/s (3,524)
     - 8,039 Mb/s (0)
   * - test=workload, 20-byte fragments, 80-byte frames
     - 6,201 Mb/s (4,458)
     - 8,040 Mb/s (0)
   * - test=workload, 16-byte fragments, 64-byte frames
     - 8,042 Mb/s (0)
     - 8,042 Mb/s (0)
   * - test=workload, 16, 16, 16 and 17-byte fragments, 65-byte frames
     - 7,990 Mb/s (864)
     - 8,041 Mb/s (0)
   * - test=workload, 160-byte frames staggered, lane pointers apart
     - 8,041 Mb/s (68)
     - 8,044 Mb/s (0)
   * - test=peak, cycles to the first tready low
     - 28
     - 28

The before column is the RTL of commit 0851b3d under the same bench, which
failed there on the workload and on the in-step interleave pattern. For
test=interleave the bench counts cycles with a beat held back rather than
beats. Every window offers 8,040 Mb/s, and a window's figure can exceed it
by the frames that were under way when it opened. The 65-byte window's
refusals are those of Peak burst before tready falls, at the sustained
limit.

**Page walk.** A walker walks a page every second cycle, so the two give the
builder a page a cycle only while both have a frame to walk, and every frame
is walked by one walker alone. A frame of 16-byte fragments needs a page a
beat when fragments of other contexts come between its own on its channel
(see Held pages), and a page for four beats, as a frame of one fragment
does, when they follow each other. The derivation below takes the first
case for every frame of 16-byte fragments. At 8 Gb/s the builder has
1.244 cycles a beat on average and can send a beat every cycle while frames
wait, so it has 0.244 cycles a beat to spare. We take a long
frame of ``p`` pages of 16-byte fragments, with ``k`` of its pages walked
when the builder reaches it. Its walker needs ``2 (p - k)`` more cycles, and
the last page's words reach the read-ahead about four cycles after its
descriptor (descriptor write, read issue, SRAM, read register, queue entry).
So the builder spends about ``2 (p - k) + 4`` cycles on the frame's ``p``
beats and waits ``p - 2k + 4`` cycles on it. The four cycles are paid again
on every frame that the builder waits for.

With the first free walker and traffic that has a page for every beat,
``k`` is set by how far the walkers are ahead of the builder when the long
frame gets its walker. If they are ``L`` pages ahead, the builder needs
``L`` cycles to reach the long frame, and in that time its walker walks
``L / 2`` of its pages. So ``k`` is about ``L / 2`` and the wait about
``p - L + 4``. Frames are handed out in order, so the long frame gets a
walker only when the frames ahead of it have theirs, and ``L`` cannot be
larger than the pages of the seven frames that the frame queue holds behind
the builder's frame. Each walker also writes at most 32 descriptors ahead of
release in its ring, including those of its earlier frames still held.

We looked for legal traffic that piles the pages on one walker. Legal is
8 Gb/s in over four channels, a quarter on each as the bench offers it,
fragments of 16 bytes or more, frames of 64 bytes or more (row CQ-3) and no
more pages held than the pool's 123. Channels at unequal rates are not
covered here. A long frame's pages go to one walker whatever the hand-out,
so the traffic must have long frames of 16-byte fragments, and the hand-out
and the rings then decide whether the frames around them are walked in
time. We count over a period of ``16 p`` bytes on every channel, ``4 p``
beats in ``4.976 p`` cycles. For ``p = 30`` (480-byte frames) that is 120
beats in 149.3 cycles, so the reader has 29.3 cycles to spare.

#. One channel's long frames among one-page 64-byte frames on the other
   three (row U.1). The long frame's wait is ``34 - 2k``, and the one-page
   frames that follow it on the same walker take two cycles each. The 120
   beats take ``154 - 2k`` cycles, so the reader keeps up with ``k`` of three
   pages or more, which two frames waiting ahead of the long one give. This
   holds under both hand-outs.
#. Long frames on channels 0 and 2 in step, one-page 64-byte frames on 1
   and 3. A frame of channel 1 waits between the two long frames in the
   round-robin's turn, so they are two apart in the frame order. By parity
   both go to one walker, which cannot start the second until the first is
   walked, and the 120 beats take ``6p - 2k - 4 = 176 - 2k`` cycles. That
   needs ``k`` of 13.4, more than the frames ahead give, so the reader falls
   behind until the pool runs out and frames are lost. With the first free
   walker the second long frame is walked while the first is built, all of
   it for ``p`` up to 32, so the builder does not wait on it. The beats then
   take about ``154 - 2k`` cycles, as in the first pattern.
#. The same with the 64-byte frames in four 16-byte fragments, so every
   frame needs a page a beat. By parity the walker of the long frames also
   gets about half the short frames, 90 pages or 180 cycles against 149.3,
   which limits the uplink to about 6.6 Gb/s whatever the backlog. The first
   free walker shares the 120 pages between both walkers, because the walker
   that finishes the first long frame walks the short frames behind the
   second while the builder reads the second.
#. The third pattern with the long frames not in step, channel 2 half or a
   quarter of a frame behind channel 0. Now the builder reaches each long
   frame on its own, and twice a period it waits ``p - L + 4`` cycles, so
   ``4p + 2 (p - L + 4) <= 4.976 p``, that is ``L >= 0.512 p + 4``. For
   480-byte frames that is 19.4 pages, for 576 bytes 22.4 and for 640 bytes
   24.5. The lead comes from the long frame before. While the builder works
   through it at half a page a cycle, the other walker alone walks the
   four-page frames behind it until its ring is full. After it both walkers
   share the short frames at a page a cycle together, the builder's pace, so
   the lead stays at what the lone walker built up, about one ring. With
   rings of 16 the lead was about 20 pages (the builder reached the next long
   frame with ``k`` near 10), short of the 19.4 often enough that the
   backlog grew. A cycle model of the walkers and the builder, which is not
   kept in the repository, reached
   8 Gb/s with rings of 20 up to 576-byte frames, 24 up to 640 and 28 up to
   704, so the lead is about the ring's size plus three. We take rings of 32,
   the next power of two, so that the ring pointers keep their plain wrap
   bit. The frame queue is then the bound, 28 pages of the seven four-page
   frames behind the builder's, which covers ``p`` up to 46 in principle. The
   pool holds about 107 pages at 640 bytes and 116 at 704 in the same model.
   The RTL falls short of the model here, because the read register added a
   cycle to the four (``L >= 0.512 p + 5``) and the frames behind the long
   one reach the reader only as they finish. Run outside make bench on the
   same testbench, it kept up with 608-byte frames (8,042 and 8,040 Mb/s)
   and fell to 8,004 Mb/s at 640 bytes, where the backlog grew until the
   pool ran out. The bench runs the pattern at 576 bytes.
#. Long frames on all four channels, each a quarter frame behind the one
   before. Successive frames go to both walkers, and each is walked at most
   one ring ahead of the builder, less the page of the frame before that the
   ring still holds. The builder spends ``2 (p - 31) + 4`` cycles on each
   against ``1.244 p``, which holds up to about 76 pages, so with rings of 32
   the pool sets the limit. With rings of 16 (15 pages ahead) the bound is
   about 34 pages, and the RTL with rings of 16 fell short already at
   544 bytes (see Measured below). In the cycle model the pool peaks at 113 of its 123
   pages with 544-byte frames and at 120 with 576-byte frames, even with a
   reader that keeps up, so 544 bytes is the longest size that the pool
   carries with a margin, and the bench runs that.
#. One channel's long frames among 16-byte frames of one beat on the other
   three. These frames are shorter than the 64 bytes that the interface
   expects (row CQ-3), so the bench reports their rate and does not judge it.
   While one walker walks the long frame the other can walk only the seven
   frames queued behind it, and about 36 one-beat frames finish on channels
   1 to 3 during the 60 cycles of the long frame's walk. They wait in the
   completion queue, and when the backlog holds the pool the intakes
   truncate frames and count each drop. A one-beat frame also takes about
   nine cycles from pop to beat, against a frame queue of eight, so a run of
   them leaves at eight frames in nine cycles at most.

For longer frames in step (the second pattern) the second frame also waits
on its ring once ``p`` passes 32 plus the pages walked while the first is
built, and the cycle model holds 8 Gb/s to 768 bytes with rings of 32,
beyond where two such frames finishing together fill the pool.

**Measured.** The bench runs every pattern above in test=workload, the
first three and the one-beat pattern at 480 bytes for about 7,400 cycles
each, the fourth at 576 bytes in both staggers for about 7,100 cycles and
the fifth at 544 bytes for about 7,000 cycles. A reader at row U.1's
6.7 Gb/s would fill the pool in the first 2,200 cycles of the first
pattern.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pattern, frames of 16-byte fragments
     - By parity, rings of 16
     - First free, rings of 16
     - First free, rings of 32
   * - one channel 480 bytes, one-page 64-byte frames on the others
     - 8,038 Mb/s
     -
     - 8,038 Mb/s
   * - channels 0 and 2 in step at 480 bytes, one-page frames on 1 and 3
     - 7,642 Mb/s, 23 frames lost
     -
     - 8,040 Mb/s
   * - the same with the 64-byte frames in 16-byte fragments
     - 7,165 Mb/s, 27 frames lost
     -
     - 8,040 Mb/s
   * - channel 2 half a frame behind channel 0 at 576 bytes, four-fragment
       64-byte frames on 1 and 3
     -
     - 7,589 Mb/s, 14 frames lost
     - 8,041 Mb/s
   * - the same a quarter of a frame behind
     -
     - 7,439 Mb/s, 18 frames lost
     - 8,041 Mb/s
   * - all four channels at 544 bytes, each a quarter frame behind
     -
     - 7,138 Mb/s, 13 frames lost
     - 8,045 Mb/s
   * - one channel 480 bytes, 16-byte frames of one beat on the others
       (reported)
     - 7,892 Mb/s, 76 frames lost
     - 7,362 Mb/s
     - 7,362 Mb/s, 486 frames dropped and counted

Every pattern is offered at 8,040 Mb/s. The parity column is make bench on
the RTL of release 1.0. The middle column is the same testbench run outside
make bench on the present RTL with the rings cut to 16. The last column is
make function on the RTL of commit c083e4a with the bench of e97f40d, in
which no frame of a judged pattern was lost. In the one-beat pattern
release 1.0 had no page read register, which costs these frames a cycle
each from pop to beat. The parity hand-out with that register, run outside
make bench on the earlier workload of ten patterns, gave 6,834 Mb/s there.
A lost frame takes its
pages out of the walkers' load, which is why a pattern can carry more than
its bound. With the completion queue indexed by head page, the one-beat
pattern gives 7,626 Mb/s, and 30 frames are truncated when the backlog holds
the pool, 8 of them channel 0's long frames.

**Cost.** The rings of 32 add 16 descriptors of 14 bits to each ring, 448
flops. Every descriptor read (the builder's four page descriptors, each
fetcher's descriptor and the release) becomes a 32:1 mux instead of a
16:1, one more mux level, and the beat plan's start position is now a 3:1
select among the two build pointers and ``plan_next_build`` instead of a
2:1. Synthesised alone with the flow's script and mapping, the reader has
30,173 cells of 246,554 um2 against 23,492 cells of 205,643 um2 with the
parity hand-out and rings of 16, so the change costs 6,681 cells and
40,911 um2 (20% of the reader). The 448 flops are about 11,000 um2 of it and
the wider descriptor muxes most of the rest. make synth of the whole block
gives 95,449 cells of 747,258 um2 against 88,765 cells of 705,325 um2 for
the commit before, 5.9% more. On the reader's netlist with ideal clocks at
the slow corner and 3% uncertainty, its worst register path is still the
beat plan, from ``build_ring`` through the start select and a descriptor
read into ``plan_need``, at 7.89 ns (4.27 ns of slack) against 7.68 ns
before, so the added mux level costs about 0.2 ns there. Route-13 missed by
0.853 ns in the beat builder after routing, so that class has to be
checked again at the next layout run.

Completion latency
------------------

A frame's last word must reach the completion queue within 9 clk_core cycles
when nothing else contends, for frames whose fragments are all 16 bytes or
more, as the rate assumes. We give each step a budget, counting from the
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
   * - B1, read data into the B2 read register
     - 1
     - 6 to 7
   * - B2, forward, add and length compare into B3
     - 1
     - 7 to 8
   * - B3, state table, completion into the queue
     - 1
     - 8 to 9

That is 9 cycles at most, exactly the limit, since the read register took the
cycle that was spare (see Context engine). A step may take less, but none
may take more. The second slot cycle is for a last word that arrives behind a
full slot of the same fragment. Other channels' operations waiting for the
crossbar count as contention, because an older one goes first, as other
channels' slots at the page writer do, and so does the pool's hold on the
crossbar while page closes are queued. The hold needs eleven closes queued
at the start of a cycle, which one channel alone never leaves, because it
pushes at most one close a cycle and the queue writes two a cycle. When four channels finish frames of one size in the same cycle,
the page writer already spreads their last slots over several cycles, and
the aligned rounds of test=cq_share took 5 to 9 cycles on the per-channel
FIFOs and 5 to 10 with the LF slot (one completion of 77 at 10). Those
figures were measured before the B2 read register, which adds one cycle to
every completion.

An assertion in ``urm`` holds every bench run to this budget. It starts at
the accepted last beat of a fragment whose first beat carried LF, since
tuser counts on the first beat only, and stops when that LF operation
leaves B3, whatever the bank does with it: a completion, a drop, or the end
of a DISCARD or STALE frame. It counts only while no other channel offers
data, a write slot or an operation. Fragments under 16 bytes are handled
correctly, but their operations can wait behind each other (eight 4-byte
fragments back to back took 13 cycles), so the check skips a frame when a
fragment under 16 bytes has ended on the channel since the previous LF
fragment, or when the channel's previous LF operation is still in the
engine. Without contention the bench measures at most 6 on the assertion's
count, against its limit of 9.

Completion queue capacity
-------------------------

The queue holds frames that have finished but have not yet been taken by the
reader. While the MAC takes a beat every cycle, a frame waits only for the
frames ahead of it in the WRR order, its own channel's included. Every frame
ahead holds pages, at most four beats a page. Frames can hold all 127 usable
pages, because an intake that has used its spare gets no other while the
free list is empty, and the waiting frame holds at least one of them. So no
frame waits more than (127 - 1) x 4 = 504 cycles. With equal
weights and MAX_FRAME at its reset value of 2,000 bytes, one frame of each
other channel takes 3 x 125 = 375 cycles. The figures here take frames of
64 bytes or more, as the interface document expects. Below that the reader's
beat a cycle falls short of 8 Gb/s for some sizes (a 17-byte frame takes two
beats, 5.3 Gb/s), and no queue depth helps. There the design departs from
the requirements' rate at any frame size.

Every waiting frame holds at least one page of its own, so no more frames
can wait than the 127 usable pages, which QUEUE_LEVEL's seven bits hold. The queue is never
the limit, with the uplink running or stalled, and a finished frame is
never dropped for want of room in it. Only the pool limits what can wait.

Take 8 Gb/s in, equal weights and m_axis_tready always high, with every
channel at 2 Gb/s. Channels 1 to 3 each finish a 2,000-byte frame at about
cycle 622 and then a 64-byte frame every 20 cycles, and channel 0 finishes a
64-byte frame every 20 cycles from about cycle 640, 22 short frames a
channel. The WRR sends the three long frames first, for 375 cycles, while
about 75 short frames finish. The reference model has at most 74 frames
waiting at once and at most 96 pages held, by the three long frames at the
start. test=cq_share sends this burst and delivers all 91 frames (the
earlier queue of 32 shared entries dropped 37).

With the uplink stalled, frames wait until the pool runs out, and the
intakes then truncate the frames that follow (see Pool capacity and the
frame length cap). For example, channel 0 alone sends 140 frames of 64
bytes. They take the 123 pages left for frames, the channel's own spare and
the pages of the two frames that the reader has already moved into the
FIFO, so 126 frames wait, 116 in QUEUE_LEVEL and 10 in the reader. The
other 14 are truncated and counted in DROPS_0. Frames of more pages wait in
proportionally smaller numbers.

Pool capacity and the frame length cap
--------------------------------------

The page memory is four lanes of 512 words, 8 KiB, or 128 pages of 64 bytes.
The anchor page leaves 127 usable, and each of the four intakes holds a spare,
so 123 pages (7,872 bytes) are left for frames. With no frame open, nothing
waiting and no page held, the free-page count in STATUS reads 123. Each
intake can also hold up to four pages, held and parked, each the
part-filled last page of an open frame (or of a dropped one until its stale
hold goes). These are frames' pages like any other, only not yet linked,
so the 123 pages left for frames, the cut and the count of 124 pages for
the largest frame below are unchanged.

The fragments of a frame that follow each other on its channel fill its
pages in turn (see Held pages). Such a run of ``w`` words takes
``ceil(w / 16)`` pages however it is cut, so a 2,000-byte frame takes 32
pages whether it comes as one fragment or as 125 of 16 bytes. With up to
four contexts on the channel the run is not broken by the others'
fragments. Each break listed under Held pages, What it does not cover,
leaves one part-filled page in the frame. A frame whose fragments
alternate with those of four or more other contexts on its channel can
therefore still take one page per 64 bytes of each fragment, rounded up,
and a 2,000-byte frame of 16-byte fragments interleaved that way takes 125
pages, more than the pool holds. That is why an intake truncates instead
of waiting, so such frames are dropped and the pool never locks up.

MAX_FRAME is capped at 4,096 bytes, or 1,024 words. An unbroken run puts
16 words in every page but the last, so a frame of that length takes 64
pages plus one for each break, which leaves at most 59 for the other
channels and the frames waiting in the queues. The largest frame that can
be stored at all has 124 pages. With no other frame in the pool, the free
list holds 123 pages and the other three intakes keep their spares. The
frame's own intake writes its first page on its spare and then takes all
123 from the list, so a frame of 124 pages is stored and delivered, and one
of 125 is cut where it needs its 125th page and dropped. The 14-bit byte
count saturates at 16,383, far above any frame the pool can hold, so
over-length is always detected.

Protocol models
===============

We checked the message protocol and the bank pipeline with two Murphi models
(rumur) before the RTL was written. ``make model`` runs them, and the
held-page model described at the end of this section, outside CI, and each
must finish within five minutes.

The message model (``protocol/fragments.m``) has two channels and two
contexts on one bank, and a pool of four pages (the anchor and three usable).
Fragments take one or two pages and can be LF, errored, truncated or over
length, with the largest frame at two pages. Each channel's completion queue
has room for as many frames as the pool has usable pages, and a push that
finds it full is an error, so the model checks that the queue is never the
limit. The release queue holds two entries and
is spliced one chain at a time, the reader hands a frame's pages to the free
list one at a time, a count pointer counts the free pages behind the
appends, and ageing releases a frame after one idle visit. Every context starts STALE, with the source anywhere in a
frame, as a core reset leaves it. A message that a state does not expect is
an error (a good fragment without pages, a push into a full queue, a read of
an undefined link or field).

The pipeline model (``protocol/bank_pipeline.m``) steps one clk_core cycle at
a time through X, B0, B1, B2 and B3 of one bank, with the matches registered
in B0, forwarding from B2 first and then B3, and the SRAM write landing at the
end of B2 so that a read at the same edge returns the old word. The bank's
link waits one cycle in the pool's link queue before it is written, and the
allocation, the count pointer and the reader must not read a link whose write
is still queued. The model's reader reads a frame's head link one cycle
after it takes the completion, a cycle earlier than the RTL's registered
walk, so one cycle of queueing is what it can check, against the two that
the RTL allows. Page closes are not in the model, because its fragments take
one page each. It has the
release queue (three entries) with the reservation rule scaled to one bank
(a grant needs one entry available), the splice of one chain a cycle, the
reader's page appended first, the count pointer, the free list with its
anchor at three pages, a reader that frees a page every cycle and ageing
sweeps in idle grant cycles. Channel 0 sends fragments of context 4
and channel 1 whole frames of context 8 on the same bank.

The pipeline model still has the bank as it was before the B2 read register
(design review row H), with one stage less between the read and the write
and two forwarded words instead of three. The register puts each write one
cycle later against its own read, so one more following operation reads
stale data, and the third word covers exactly that one. A copy of the model
with the new stages, run once outside the flow on four threads, explored
about 4.26 million states in 150 s without breaking an invariant or an
assertion, and it failed at once with B5's forward taken out. Its liveness
proof did not finish within five minutes, so ``make model`` keeps the old
pipeline until that copy is cut down. The bench checks the new forwarding
(test=same_context uses all three words).

Both models check that every page has exactly one owner and that the free
count equals the pages from the head up to but not including the count
pointer, which must be in the list, that a delivered frame holds exactly its fragments'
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
     - 1,462,282
     - 103 s
   * - bank_pipeline.m
     - 680,804
     - 173 s
   * - page_hold.m
     - 2,834,896
     - 227 s

Each model was seen to fail on a planted fault: the reset sweep writing IDLE
(DR-3), a drop that releases the frame without linking the fragment, a walker
that runs only when its queue is full, forwarding from B2 only or from B3
first (DR-10), a reader or crossbar that ignores the reservation (DR-2), a
free list without the anchor page (DR-8), and completion queues one frame
shorter than the usable pages (the push finds a queue full). The release path of row D was
checked the same way: a crossbar that ignores the reservation, a cycle with
both appends that drops the link from the reader's page to the chain, a count
pointer that stays behind when its page is allocated (both models), all
found. A copy of the pipeline model that keeps the bank's link queued for
two cycles fails on the reader's read of the frame's head link (596,648
states, 90 s on one thread).

With three pages, at most two chains are ever outside the list, so the
pipeline model's three-entry queue is never full, and what it checks of the
reservation is its invariant (the operations in flight never exceed the free
entries), which fails at once when the rule is switched off. The grant limit
across four banks and a queue that really fills are beyond its size. The
assertions in the RTL check them in every bench run (no push into a full
queue, available never below zero, no three cycles in a row without a grant),
but no bench run brings the limit below four.

The models leave out the real sizes (128 pages, four channels and banks,
1,024 contexts, a 16-entry release queue), count bytes in whole pages and use
an age limit of 1. Lane rotation, write slots, the intake FIFO, the
asynchronous FIFO, uplink resets, counters and the initialisation sweep are
not modelled, and the crossbar's and the WRR choices are left free. The
pipeline model has one bank, so grants in several banks in one cycle are not covered
by it; the testbench covers them. The crossbar's LF slot is not modelled
either. A hidden LF operation waits in X exactly as if its intake had offered
it a cycle later, and the models' channels may offer an operation in any
cycle, so the slot adds no behaviour that they lack. The message model's
completion queues keep frames in order per channel and are not indexed by
page. The queue keeps each frame's byte count, context and link at its head
page, but it owns no page and changes no context, so the models' checks of
page owners and contexts do not depend on how it is built. The testbench
checks its links, push register and lone-frame case (test=cq_share checks every frame's
content and order, and its last phase pops a lone frame in the cycle its
successor is pushed three times with seed 1). An assertion in the queue
also checks that no frame is pushed on a page that holds a waiting frame.

What the models made us decide:

- The engine applies a context's operations in grant order. When one context
  arrives on two channels at once, the order between them is free, and the
  result follows the grant order (the model found a frame made of an old
  tail after a core reset when the second channel's whole frame was granted
  first).
- A context's frames leave in order only while it stays on one channel. Once
  it moves, its frames sit in two channels' lists of the completion queue
  and the WRR order decides.
- A fragment without pages must be truncated, and a sweep writes back any
  context that is not IN_FRAME unchanged.
- The count pointer never reads the link of the list's tail, and it steps
  with an allocation that takes its page. The reader reads a page's link
  before it frees the page.

A short run of the earlier reservation rule at full size found the
starvation case described under Release queue and its reservation (design
review row D). The release path was changed after RTL freeze to remove it.

The held-page model (``protocol/page_hold.m``) checks the protocol of the
held pages (see Held pages, and the Context state table under Context
engine). A non-LF fragment that ends in a partly filled page leaves that
page held by its intake and hands the bank only its other pages, or none
when all its words went into the held page. The context's next fragment
on that channel goes on in the held page, and its operation is continued.
Before a fragment of another context the intake flushes the held page,
which hands it to the bank, or folds it into the waiting operation of the
fragment that kept it. The RTL does so only with its table of parked pages
full, and parks the page otherwise. The context word keeps the
channel of the frame's fragments and the linked flag. A fragment from
another channel drops an open frame, and a continued operation is a bad
fragment unless its context is IN_FRAME on the operation's own channel. A
flush is appended only to a frame open on its own channel, and leaves its
age alone. Any other flush releases its page and changes nothing else.
Ageing a frame that is not linked releases nothing, and its held page
comes back with the flush.

The model has two channels on one bank and four pages (the anchor and
three usable) of two words, and each intake holds at most one page, as the
RTL's hold register does. The parked table is left out. It sends no
operation of its own but ageing flushes, which the model's flush at any
time covers, so each context still sees the operations that it would see
alone on its channel. Context 4 sends fragments of one or two words, LF or not, errored
or not, in frames of up to three words. Context 8 sends only good one-word frames, which take
pages and make the intakes flush. The release queue, count pointer,
ageing, STALE start and completion queues are as in the message model. An
intake may flush whenever its operation register is empty, which covers a
flush at any point of an ageing pass, and may fold its held page into its
waiting operation whenever that operation is not a flush. The model makes
the checks of the
other two with words in place of pages and the intakes as owners of their
held pages, and counts frame lengths in words. It also checks that a page short of full in
mid-frame was put there by a flush or a fold. A ghost copy of the page that the
frame's channel holds, which the bank never reads, lets it check that a
continued or flushed page is the one that the frame holds and that no
fragment of the frame passes over it.

It leaves out lanes, write slots and buffered words, the context compare
at the port and its timing, the period of the ageing pass and the recent
flag, drop counters, and fragmented or errored traffic on context 8. Because a page has two words,
a held page has one word and a continued fragment always fills it, so a
continued operation without pages never occurs in the model. Copies with
three-word pages, in which it does, did not finish on two threads. With
fragments of up to two words, one had explored 23.8 million states
without an error when it was stopped after 15 minutes. With one-word
fragments, one explored 16.3 million states without an error in 551 s, and
its liveness proof was still running at ten minutes. An earlier version
with more kinds of fragment on context 8 did not finish within five
minutes either.

The model found two things that the protocol must allow for:

- A flush or a fold can append a partly filled page in mid-frame. With the flush
  exception taken out of the reader's check, the model fails in one second.
  Channel 1 holds the first word of a frame of context 4 and flushes it
  into the open frame, and the LF fragment then starts a fresh page. The
  reader reads each page's words 0 to last, so this costs capacity only,
  but a frame's pages are full but its last only while no flush reaches
  it.
- A stale continued operation must be a bad fragment. Channel 1 holds a
  word of a STALE frame, the frame's LF comes on channel 0 and ends it, and
  the context's next frame comes on channel 1 as one LF word. That word
  continues the held page, so if the bank took it as a new frame, the
  frame's page would hold the old word in front of its own.

It was seen to fail on each of the planted faults below within two seconds.
With the ghost checks removed, each fault still breaks the page-owner
invariant, which also requires a completed frame's pages to hold exactly
its count of words.

.. list-table:: Planted faults in the held-page model
   :header-rows: 1
   :widths: 34 26 40

   * - Fault
     - Check that fails
     - Trace
   * - The bank takes a continued operation from another channel as the
       frame's own
     - continued page not the frame's
     - Channel 1 holds a word of a STALE frame, the LF on channel 0 ends
       it, channel 0 opens a frame, and channel 1's next fragment continues
       its old page into that frame.
   * - A flush that does not find its frame open on its own channel is
       appended to the open frame
     - flushed page not the frame's
     - As above, but channel 1's flush reaches the bank after channel 0
       has opened the frame.
   * - Such a flush releases nothing
     - page-owner invariant
     - Channel 1 holds a word of a STALE frame and flushes it.
   * - A stale continued operation is not a bad fragment
     - continued page not the frame's
     - As in the second case above.
   * - A fold that does not link the held page behind the operation's
       other pages
     - page-owner invariant (a link read undefined)
     - Channel 1 holds a word of context 4, continues it with two words,
       which fill it and hold a fresh page, and folds that page into its
       operation (653 states).
   * - A fold that does not mark the page as short in mid-frame
     - page in mid-frame not full
     - Channel 1 holds the first word of a frame, folds it into its
       operation, and the LF word starts a fresh page, which the reader
       reaches after the short one (42,844 states).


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
gets one clk_core period. clk_up crosses only through the asynchronous FIFO
and ``urm_sync`` synchronisers, and those paths are bounded by one clk_up
period with no hold check.

Each functional clock passes one ``urm_clock_mux`` and then a planned tree of
its own, laid out with the floorplan (Clock trees, under Floorplan). The
clk_core and clk_cfg trees start from muxes at the north edge, and clk_up's
mux stands at the root of its tree, with its port's wire buffered up to it.
The clk_cfg tree has clk_core's levels with smaller inverters, sized so that
its registers arrive at clk_core's mean within 0.2 ns and the timed
crossings need no hold repair.

Insertion delay must stay at or below 3.5 ns at every clk_core and clk_up
sink, scheduled ones included, to match the TC and MAC blocks. Skew must stay
within 0.6 ns outside the schedule below.


Resets
======

The three resets are active low, asserted asynchronously and released through
a ``urm_reset_sync`` (two flops) in their own domain. Each synchroniser also
gives a clocked copy of its reset from a third flop, which asserts at the
first edge after the pin falls and releases one edge after the reset. Only
the uplink FIFO and the reader's beat register use it (see Asynchronous FIFO
and its reset handshake). test_mode bypasses the synchronisers and the copy.
While a domain is in reset, no port that it serves accepts a transfer. In a
core reset and through the sweep after it, every sN_axis_tready is low. In a
cfg reset the AXI4-Lite readies and valids are low, and in an uplink reset
m_axis_tvalid is low.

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
       Unread entries are discarded. The registers keep their values and
       go on taking writes, and a configuration write made during the
       reset applies once the core leaves it.
   * - rst_up_n
     - Clears the up side of the FIFO and its output slice, so
       m_axis_tvalid is low. The reader aborts the frame in flight, releases
       its pages and counts a drop. Frames whose last beat was unread in the
       FIFO are counted as drops (lost_frame). Intake and engine go on, and
       finished frames wait in the completion queue until the pool runs
       out, after which the intakes truncate further frames. After the release the up side sends the
       abort beat first, and frames follow once the handshake with the core
       side is done.
   * - rst_cfg_n
     - Returns MAX_FRAME, WRR_WEIGHT and AGE_TICK to their reset values at
       the first clk_cfg edge in the reset and drops any pending AXI4-Lite
       response. A write already taken still acts, so a clear taken before
       the reset clears the counters. Counters and traffic go on, now with
       the default configuration. The reset itself clears no counter.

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
on clk_up. They are stitched after the clock leaves are built, along the
level-A nets, so that neighbours in a chain share a level-A cell and their
shift paths see almost no skew. The leaves are visited in bands of 120 um
that run west to east and back, and each leaf's flops in the same way, and
the clk_core order is cut into six equal chains. Every chain ends on a flop
with a reset or set, so that scan_out is known after reset. The 15 first
stages stay plain flops outside the chains, so that each sees only its
foreign input. In shift mode every chain runs on scan_clk at 20 MHz.

Chain 7 runs down the western half of the clk_up leaves and back up the
eastern half, so that both of its ends lie near the north scan ports while
its flops stand along the east side over the full height. In the functional
mode the scan ports of chains 0 to 6 are timed against clk_cfg, and those of
chain 7 against clk_up, both with the north ports' 10.3 ns. That leaves
chain 7 12.8 - 10.3 - 0.38 = 2.1 ns inside the block.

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

The tester releases the three resets with scan_en low and keeps them
inactive while scan_en is high (interface document, section Test mode).
Shift mode therefore holds rst_core_n, rst_cfg_n and rst_up_n at 1 by case
analysis, and no recovery or removal check is made in it. Route-13 showed
why this has to be stated: with the resets timed as data, their release
into the core and cfg synchronisers missed removal by 0.51 ns at the slow
corner once the shift clock tree was balanced.

Each clock mux (``u_mux`` inside ``urm_clock_mux``) is one
sky130_fd_sc_hd__mux2_2 with test_mode on its select, which the flow sizes up
to mux2_8 before the clock tree, because the mux2_2 took 1 ns at the slow
corner to drive the tree's root buffers. Register groups of 16
bits or more with one enable are clocked through ``urm_clock_gate``, a
sky130_fd_sc_hd__sdlclkp_2 whose SCE pin is scan_en. Kit cells are
instantiated only inside these wrappers.

test=held_pages checks the held pages and the one-channel rule from the
ports: a frame moved to another channel and its stale hold, which is then
parked and flushed from the table by ageing, the ageing flush of a paused
frame's page, the worked example of Held pages at full
rate and with input gaps, five contexts interleaved on one channel, errored
and over-length fragments on a held page, LF fragments that end a page,
ageing of a frame whose words are all in a held page, and five contexts on
every channel, all on one bank, with random gaps, where the full table
makes the intakes fold held pages into their waiting operations.

The testbench holds four cases of fragmented traffic as test=fragment_pool
with +case=a to d, and all four run in the CI bench. Cases a and d keep each
context to one channel. Cases b and c interleave four contexts on every
channel, which held and parked pages pack (design review row PK), and each
starts with the bench's lane model exact: case b first in its run
(+case=b,a,d), and case c after test=registers, whose core reset leaves
every lane pointer at 0. make open-cases runs a case on its own on the
bench that make bench builds, with the seed in OPEN_SEED. A case fails when
a frame is lost or the uplink carries less than the offered rate less
0.5%, the margin that the workload allows between 8,040 and 8,000 Mb/s.
The uplink is ready throughout, the weights are equal, MAX_FRAME is 2,000
and every fragment is whole words. The figures of cases a and d come from
runs of each case alone with seed 1 on the RTL of commit 58976c1
(oldest-first slot grants), with those of commit 9e9bacc where they differ,
and those of cases b and c from make function on commit b12756e (seed
1). Seeds 2 and 3 give the same figures, since the seed does not change
the cases' traffic.

.. list-table::
   :header-rows: 1
   :widths: 6 52 12 30

   * - Case
     - Traffic
     - Offered
     - Measured
   * - a
     - channel 1 alone, one context, 2,000-byte frames of 125 fragments of
       16 bytes
     - 1,000 Mb/s
     - 6 of 6 frames delivered, 1,000 Mb/s
   * - b
     - every channel sends four contexts in turn, one 20-byte fragment of
       each, in 240-byte frames a quarter frame apart, lane pointers equal,
       for about 4,000 cycles
     - 7,990 Mb/s
     - none of 228 frames dropped, 7,993 Mb/s
   * - c
     - lane pointers equal, every channel sends contexts A, X, B and Y in
       turn in fragments of 20, 28, 20 and 28 bytes, 8-fragment frames that
       all end in the same round, for about 4,000 cycles
     - 7,990 Mb/s
     - none of 272 frames dropped, 7,973 Mb/s
   * - d
     - 672-byte frames of 16-byte fragments on channels 0 and 2, channel 2
       half a frame behind, and 64-byte frames of four 16-byte fragments on
       channels 1 and 3, for about 6,700 cycles
     - 7,990 Mb/s
     - none of 737 frames dropped, 7,989 Mb/s (7,992 on 9e9bacc)

Every dropped frame is counted in its channel's DROPS.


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

The RTL is frozen at commit 688e358. Its synthesised netlist (a completion
queue of 32 entries)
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
failing test. The release path changed after freeze to fix design review row
D. Synthesis of the changed RTL (the same queue) gives 70,808 cells of
539,467 um2, 3,243 cells and 13,977 um2 more than the frozen netlist, mostly
the second append's write port into the link table and the 16-entry release
queue. The outline stays as above, and the layout runs in the run records
predate the change.

Two changes have been made since. The reader's read-ahead and descriptor
queue grew (see Reader rate), and the page writer's partner search now
indexes the channels with unsigned values, because Yosys read the signed
index that it had as out of range for channels 2 and 3 and never paired them.
With every change of the second review in, the flow's synthesised netlist
had 80,379 cells of 641,141 um2 (the unit table above), 80,160 cells of
644,049 um2 after the third change below and 80,561 cells of 646,518 um2
after the fourth. The outline stays the frozen one, so the utilisation at the
floorplan rises to about 47%.

A third change cuts a path that the placement estimate of the release-path
RTL (slow corner, ideal clocks) found 6.0 ns too long on clk_core. It ran
from the pool's tail register through the empty compare, across to the
intakes' cut and slot lanes, through the writer's grant and lane merge, and
across the die again to the write registers beside the page column. Wire
repeaters took 1.7 ns after the compare and 2.7 ns before the registers.
The empty flag is now registered (see Page pool and free list), and the
merged writes are registered a second time beside the page column (see
Write slots and the page writer). Nothing seen at the ports changes, and the
bench gives the same figures. On the synthesised netlists, timed by OpenSTA
at the slow corner with ideal clocks and without wires, the paths compare as
follows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - pool tail register to the write registers
     - 25 cells, 8.19 ns
     - none
   * - pool to the intakes' no_page
     -
     - 16 cells, 6.07 ns
   * - intake registers to the write registers (merge registers after)
     - 34 cells, 7.95 ns
     - 25 cells, 7.74 ns
   * - merge registers to the port registers
     -
     - no logic
   * - synthesised netlist
     - 80,379 cells, 641,141 um2
     - 80,160 cells, 644,049 um2

The before column is a synthesis of the commit ahead of the change with
the same tools. The layout has not been run on the changed RTL.

A fourth change shortens the two worst setup paths of route-5, the layout
run with the third change, which missed by 1.2 to 1.5 ns at the slow corner after the
clock tree and its repair. In each intake, sN_axis_tvalid reached the head
window through the FIFO entry write, two 8:1 rotations and the pop mux, and
the beat's flags now go in last (see Write slots and the page writer). In
the reader, about nine buffer levels on the seven walk page bits took 6.1 ns
of the walk loop before the pool's 128:1 metadata muxes. The walk page now
has eight copies, one for each slice of 16 pages (see Uplink reader), and its
busiest bit drives 226 pins where it drove 1,680. Nothing seen at the ports
changes. A Yosys proof of the whole block against the RTL before the change,
run once outside the flow with the registers matched by name and each walk
page copy matched to the old walk page, proves all 38,264 compared signals
equal. On a copy of the new RTL whose pool compares each copy's upper bits
with the wrong slice, the same proof leaves 39 signals unproven. The bench
gives the same figures as before. The same timing setup as above gives the following.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - sN_axis_tvalid to the head window
     - 19 cells, 10.73 ns
     - 7 cells, 8.54 ns
   * - any input to the head window (from sN_axis_tkeep)
     - 21 cells, 11.01 ns
     - 11 cells, 9.26 ns
   * - walk page loop
     - 27 cells (6 buffers and inverters), 7.55 ns
     - 15 cells (8 buffers), 7.37 ns
   * - walk page loop, synthesis buffers removed
     - 25 cells, 18.23 ns
     - 25 cells, 8.64 ns
   * - walk page to walk_left
     - 29 cells, 7.75 ns
     - 29 cells, 8.04 ns
   * - synthesised netlist
     - 80,160 cells, 644,049 um2
     - 80,561 cells, 646,518 um2

Without wires the walk loop hardly changes, because ABC, which sees no
clock, buffers each copy bit in a chain of up to eight buffers. With the
synthesis buffers removed, each bit drives its loads directly, and the loop
falls from 18.23 to 8.64 ns. The longest path of the walk loop now ends at
walk_left, through the 12-bit subtraction of the page's words. The worst path
from the channel ports now ends at the FIFO count (10 cells, 8.47 ns). The
layout has not been run on this RTL.

A fifth change lets a write slot carry the next fragment's start beside a
fragment end, because the in-step patterns of design review row R2 could not
get through the page write port at 8 Gb/s (see Write slots and the page
writer, and Write port load). Nothing seen at the ports changes. In the
synthesis that keeps the hierarchy the four intakes grow from 14,332 cells
and 116,224 um2 to 17,100 cells and 126,185 um2, and the other units stay
within 0.6%. The same timing setup as above, on make synth's netlists of
commits 0851b3d (before) and bdb49d5 (after), gives the following.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - intake registers to the writer's merge registers
     - 33 cells, 7.39 ns
     - 31 cells, 7.54 ns
   * - head window to head window
     - 28 cells, 7.24 ns
     - 30 cells, 7.47 ns
   * - synthesised netlist
     - 80,561 cells, 646,518 um2
     - 82,549 cells, 653,996 um2

Both paths start at the FIFO count or the head window, which find the
fragment end, and the carry adds the end position and the next fragment's
words to the slot's lanes and to the words popped. The flat netlist grows
by 1.2% of its area. The layout has not been run on this RTL.

A sixth change registers the context SRAM read data in B2 before any logic,
because route-10's extracted slow-corner setup report missed on the read path
into the banks' B2 registers (see Context engine, and design review row H).
The forward select, the add and the length compare move to B2, the state
table and the write-back to B3. Completions reach the queue one cycle later,
and nothing else seen at the ports changes. The same timing setup as above,
on make synth's netlists of commits 4337479 (before) and e397b59 (after),
gives the following. The SRAM clock is ideal here, without its schedule.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - context SRAM read data to the B2 registers, half cycle
     - 18 cells, slack -0.30 ns
     - no cell, slack +5.44 ns
   * - into the byte count of B3 (B2 before), the forward loop
     - half cycle, as above
     - 25 cells, 7.58 ns, slack +4.60 ns
   * - synthesised netlist
     - 82,549 cells, 653,996 um2
     - 83,344 cells, 668,586 um2

The extra stage, the third forwarded word and the B4 address add about 130
flops and two clock gates to each bank, 2.2% of the area in all.

A seventh change registers each intake's slot decision, because route-13's
extracted slow-corner setup report missed by 1.036 ns from channel 0's FIFO
count to the page writer's round-robin pointer and by 0.914 ns to lane 0's
merge register (see Write slots and the page writer, and design review row
W). On route-13's placed database the count stands at (857, 826) um, the
pointer at (1298, 972) and the merge register at (1913, 159) beside the
page column, 588 and 1,670 um away (Manhattan) across a logic region 1,405
um wide, and about 4.5 ns of the sign-off path lay in the intake's slot logic
before the wire to the writer. Nothing seen at the ports changes. The same
timing setup as above, on route-13's synthesised netlist (commit 54662c4)
and make synth's netlist of this change, gives the following.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - intake registers to the writer's round-robin pointer
     - 23 cells, 5.87 ns (FIFO count)
     - 15 cells, 3.15 ns (slot request)
   * - intake registers to the writer's merge data registers
     - 32 cells, 8.07 ns (FIFO count)
     - 14 cells, 6.05 ns (read pointer)
   * - intake registers to the writer's merge address registers
     - 32 cells, 8.02 ns (FIFO count)
     - 22 cells, 5.96 ns (slot request)
   * - intake registers through the writer's grant back into an intake
     - 30 cells, 8.04 ns
     - 38 cells, 7.93 ns
   * - channel ports into the intakes (input delay included)
     - 9.28 ns (head window)
     - 9.48 ns (head window), 8.27 ns (slot decision)
   * - pool and crossbar registers into the intakes
     - 7.11 and 7.50 ns
     - 7.34 and 7.54 ns
   * - synthesised netlist
     - 88,375 cells, 698,700 um2
     - 89,255 cells, 706,410 um2

The request now reaches the pointer from a flop, and the merge data
registers' worst path starts at the word select of the read pointer. The
loop through the grant is as long as before, since the decision that the
request formed ahead of the wire now follows the grant inside the intake,
where the state after the pop and the kept state are formed before the grant
arrives. In the synthesis that keeps the hierarchy the four intakes grow
from 17,083 cells and 126,142 um2 to 17,538 cells and 130,630 um2, and the
writer stays at 1,818 cells and 15,994 um2. The bench gives the same
figures as before: 28 cycles to the first tready low in test=peak, 19 and 20
cycles from the last beat in to the first beat out in test=latency, and at
most 6 cycles on the completion assertion's count without contention, which
display lines on copies of both RTLs counted outside the flow. The layout has
not been run on this RTL.

The mutants of this change showed that no bench run cut a fragment inside a
slot on channel 2, so a request that left out the cut went unnoticed.
test=errors now ends with a pool-empty section in which each channel in turn
sends a 192-byte fragment while two other channels hold all but one page.
At first the fragment came at a random pace of 80%, which met the case on
every channel only as long as the other units kept their timing. Once the
reader's page read register, the freed-page register and the release-queue
room register were in, only channel 0 was still cut inside a slot. The
fragment now comes at full rate with a pause of four cycles after its third
beat, which its record in the case file states. Its first slot then holds
three words and every later slot starts on word 3 of a line, so the slot
that reaches the third page straddles it with neither a spare nor a free
page, and is cut with one word written. The channel sends alone, so the cut
does not depend on the other units. tready must stay high throughout, and
the drop counters and the free page count are read after each cut. Display
lines added to a copy of the intake, counted outside the flow, show each
channel cut inside a slot once with seeds 1 and 7. With the cut left out of
the request on any one channel, the run fails when that channel's tready
falls.
A second survivor dropped the fourth word of a carry when the next
fragment's last beat lands beyond the head window in the same cycle. It
changes no data and no frame, only how the words are packed into slots, and
every bench figure stayed the same. The 20-byte burst of test=peak (see Peak
burst before tready falls) now catches it, and make function catches 30 of
30 mutants and 20 of 20 in control logic.

An eighth change puts an output slice of two beats in front of the uplink
port, because route-13's extracted slow-corner setup report missed by
0.928 ns from m_axis_tready into the port registers (see Asynchronous FIFO
and its reset handshake, and design review row Y). tready used to select
between the abort beat and the entry on offer for all 158 port registers.
Nothing seen at the ports changes. The same timing setup as above, on make
synth's netlists of route-13 (before) and commit f337c91 (after), gives the
following.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - m_axis_tready, worst path
     - 7 cells to m_axis_tuser[4], 8.67 ns, slack +3.44 ns
     - 6 cells to the read pointer, 8.14 ns, slack +3.96 ns
   * - endpoints reached from m_axis_tready
     - 184, the 158 port registers among them
     - 27, of which 25 flops and 2 clock gate enables
   * - synthesised netlist
     - 88,375 cells, 698,700 um2
     - 88,320 cells, 703,492 um2
   * - m_axis_tready after the placement repair (placement parasitics,
       ideal clocks)
     - slack -1.049 ns, 42 of 184 endpoints failing
     - slack +1.820 ns, none of 27 failing

In the RTL tready picks last between values formed from flops, but ABC sees
no input delay and can put it a few cells earlier, as on the read pointer
here. The holding register adds 158 flops and a clock gate. The before
column of the last row is route-13's own database, and the after column a
run of the flow from an empty build folder up to the placement repair. At
that stage the worst clk_up path is the tready path above, and the block's
worst slack is -3.729 ns (TNS -2,754.2 ns) where route-13 had -4.776 ns
(TNS -3,430.2 ns). It is led by the page writer and the pool on clk_core,
and no clk_up path fails. The flow has not been run further on this RTL.

The beat builder's head rows (see Uplink reader, and design review row Z)
answer the reader's worst path in route-13's extracted slow-corner setup
report, which missed by 0.853 ns from the read-ahead heads into the beat
register. There the head's row decode and its fan-out to the row muxes took
5.05 ns, from the head register's clock pin at 3.03 ns to the last select
buffer at 8.09 ns, before the row mux, the rotation, the word select and
the keep mask. Nothing seen at the ports changes, and every bench run gives
the same log as before, cycle for cycle. The same timing setup as above, on
make synth's netlists of commits d153e7b (before) and a97b120 (after), gives
the following.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - read-ahead heads to the beat register
     - 19 cells, 6.77 ns
     - 10 cells, 4.07 ns
   * - worst path into the beat register
     - the same
     - 10 cells, 4.27 ns, from the frame read pointer into tuser
   * - read-ahead words to the beat register
     - 9 cells, 3.58 ns
     - 7 cells, 3.04 ns
   * - take into the read-ahead heads, from the FIFO's pointer copy
     - 29 cells, 7.06 ns
     - 20 cells, 6.39 ns
   * - take into the head rows
     -
     - 21 cells, 6.63 ns
   * - synthesised netlist
     - 88,765 cells, 705,325 um2
     - 85,185 cells, 695,597 um2

Without wires the worst path into the beat register gains 2.5 ns. The
netlist shrinks because each lane's 4:1 rotation of its four oldest words is
gone, and the 96 head row flops cost less than that. The take now also
drives the head rows, beside the queue heads whose path from it had
0.607 ns of slack in route-13, so that is the path to watch in the next
layout run, which has not been made.

The pool's one-hot head and the intakes' decisions formed for both grants
(see Page pool and free list, Write slots and the page writer, and design
review row AB) answer route-14's placement of commit 1d4127e, timed at the
slow corner with ideal clocks and placement parasitics before any timing
repair. There the pool's head register reached an intake's slot request
with -1.814 ns of slack, and cut_slot, cut_now and no_page with -1.556,
-1.186 and -0.713 ns. Of the worst path's 13.97 ns, 3.95 ns went to the
buffers that fan the head's seven bits out to the select lines of the 128:1
link mux, 3.3 ns to the mux itself, 1.4 ns to the compare with the next
tail and 2.9 ns to the wire from the pool into channel 0's intake. The loop
from a slot request through the writer's grant into the slot decision
missed by 1.452 ns at 29 endpoints. Its 39 cells lie in an area of 120 by
290 um, so the loop was logic, because the grant chose the next state and
the whole decision followed. The path from an op register through the
crossbar's op_ready into a slot request missed by 0.129 ns. Route-15's
placement of the same RTL as commit 70539c8 (its synthesised netlist is the
same file) moved the pool, so the head reaches a slot request with -0.436 ns
there, while the grant loop misses by 2.217 ns and the op path by 2.329 ns.
On that path op_valid_next is formed at 13.31 ns, after the crossbar's
arbitration and 970 um of wire back to the intake, and the intake added
0.80 ns after it. Nothing seen at the ports changes, and every bench run
gave the same log as before, cycle for cycle, until test=exhaust gained the
episode below. The same timing setup as above, on make synth's netlists of
commits 70539c8 (before) and 55e6663 (after), gives the following.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Before
     - After
   * - pool head into a slot request
     - 22 cells, 6.74 ns
     - 18 cells, 6.09 ns (one-hot head)
   * - pool head into cut_slot, cut_now and no_page
     - 6.61, 6.36 and 6.15 ns
     - 5.67, 5.74 and 5.31 ns
   * - slot request through the writer's grant into the slot decision
     - 39 cells, 8.57 ns
     - 21 cells, 7.12 ns
   * - pool's round-robin register through its grant into the slot
       decision
     - 30 cells, 7.29 ns
     - 20 cells, 5.86 ns
   * - op register through op_ready into a slot request
     - 40 cells, 8.06 ns
     - 42 cells, 8.11 ns
   * - channel ports into the slot decision (input delay included)
     - 7 cells, 8.05 ns
     - 8 cells, 9.22 ns
   * - free-list pop
     - 15 cells, 5.09 ns
     - 16 cells, 5.48 ns (one-hot head)
   * - synthesised netlist
     - 87,070 cells, 722,674 um2
     - 89,926 cells, 738,112 um2

Without wires the pool's paths gain little, because the synthesised netlist
gives the head's select lines no fan-out cost, and that is where route-14
lost its time. In the placement the one-hot head drives seven gates beside
each link entry. The crossbar's own logic ahead of op_ready is as long as
before, and without wires ABC merges the select by op_ready into the last
gates of the request, so the synthesised path gains nothing there. In
route-15 op_valid_next arrived last by far and passed five gates to the
register, and the RTL now applies op_ready in the last select. The ports
lose 1.17 ns into the slot decision, because the beat's select now fans out
to four copies and the pool's grant and op_ready select after it.
Route-14's placement had 1.590 ns of slack on that path and route-15's
1.953 ns. In the synthesis that keeps the hierarchy the four intakes grow
from 17,548 cells and 130,585 um2 to 20,518 cells and 145,143 um2, and the
pool from 24,530 cells and 164,026 um2 to 24,607 cells and 167,025 um2. A
synthesis of this change without the pool's grant split and the op_ready
select gave 88,761 cells and 732,595 um2 on the flat netlist. The bench
gives the same figures as before: 28 cycles to the first tready low in
test=peak, 20 cycles from the last beat in to the first beat out in
test=latency, and 8,038 Mb/s on the uplink in test=workload. The layout has not been run on this RTL.

The mutants of this change showed that no bench run made an intake wait for
its spare at a page crossing while the pool held a page, so a request that
took the cut without the empty flag on channel 3 went unnoticed. Such a slot
writes the words on the current page, pops the rest, and moves onto a stale
spare. test=exhaust now ends its dry-pool part with eight episodes in which
stalled frames hold all but about 20 pages and then every channel sends long
frames at full rate while the uplink takes half the beats. The reader then
frees a page about every eight cycles while the channels need one about
every four, so the pool refills page by page. Display lines on a copy of the
intake, counted outside the flow (seed 1), show channels 0 to 3 waiting at a
crossing 1, 3, 4 and 3 times, and the same copy with the cut request
forced on channel 3 (after the op_ready select) fails on a payload compare.
The run grows from 8,499 to 28,743 cycles. The mutant that make function
draws still survives, however (survivor 30 of commit 55e6663). The RTL
forms the request twice, once for each value of op_ready, and the drawn
mutant most likely changes only one copy, a case the episode does not
reach. A second survivor in the control draw inverts the cut or fragment
end term of the page room for a held slot (survivor 108). The same term was
proved to change no output in a run before the op_ready select, so this may
be a proof that ran out of time. Both stand as misses. make function on
commit c167fb5 proved the second to change no output, and on the RTL with
design review row AH's fix it survives again, as survivor 107, in two runs.
That fix takes the words popped from the decision register, which lies in
the mutant's fan-out, so we cannot say whether the proof only ran out of
time there.

Two more survivors of make function lie outside the intake, and both stand
as misses. With the completion queue's head copies (commit ad4fc87), make
function draws the reader's beat register but not the intake's page room
term, and the survivors are the output slice's abort offer (survivor 26)
and the beat register (survivor 30). In the uplink's output slice,
``'!abort_due' stuck at 1`` in the entry on offer differs only when an abort
is due while the link is up and the holding register is empty, a state
that we could not reach by working through the handshake, so no test was
written for it. In the reader, the beat register losing its reset
(reported on ``u_async_fifo.write_beat``) is read only behind the reset
valid flag and is loaded again with every beat sent, so no port shows it.
The command's proof replaced neither.
On commit 1fa3797, where the beat register takes the clocked reset of the
uplink FIFO's mend (design review row AK), make function's draw leaves only
the abort offer (survivor 26).

With held pages (the RTL of commit 60cbb42 and its bench), make function
leaves four survivors in the draw over all modules, 26 of 30 caught, and
none in the control draw once test=held_pages had its short-fragment and
idle-flush phases, which caught the two it had left there (a page closed
while its next fragment waited, and a flush taken for a fragment). They
stand as misses:

- the abort offer, as before (survivor 29);
- ``fragment_end && state.fragment_active && !state.dropping`` stuck at 1
  in the same-context carry (survivor 26). The carry that it gates also
  needs the ending fragment to be under way, so the mutant changes a
  decision bit that nothing reads without the carry, and no port can show
  it;
- a bit of the FIFO entry index of the same-context flags stuck at 0 in
  intake 3 (survivor 19). The flag of a word is read twice, by the window
  register and by its check, and on the RTL the same fault is caught by the
  check, which the mutated netlist leaves out;
- the page room after a carry in the page compared with 17 instead of 16
  in intake 0 (survivor 31). The bench's carries in the page do not end
  exactly at the page's end on that channel, and on the RTL the room check
  catches it.

On the RTL of commit e8dc21c, with the age order in its own module, the
draw changes: make function catches 27 of 30 and 20 of 20 in control, and
the three survivors are the abort offer (survivor 30), the same-context
carry term (survivor 27) and the FIFO entry index bit of the same-context
flags (survivor 4), each as above. The page room mutant is not drawn, and
it stays a miss.

With parked pages (make function on commit bbd2048) the draw catches 28 of
30 and 20 of 20 in control. The survivors are the FIFO entry index bit of
the same-context flags (survivor 4), as above, and ``junior[1]`` stuck at 1
in ``!junior[first]`` in the crossbar's age order (survivor 9), a module
that parked pages leave alone. The second has not been traced, and both
stand as misses. Coverage is 99.73% of lines and 99.34% of branches. A fold
now needs the table full, a head word of a fifth context and the kept
fragment's operation still waiting, which only test=held_pages phase j
meets, and no run folds into an operation that has pages of its own.

With parked pages and the two close heads together (make function on
commit 85dacc6) the draw catches 27 of 30 and 20 of 20 in control.
Survivors 4 and 9 are those above. Survivor 25 inverts bit 3 of the FIFO
count in the parked pages' head flag (``fifo_count != 4'd0`` in
``head_waiting``), which reads a full FIFO as empty. It shows only when a
head word waits to bring its page back with all eight words in the FIFO,
where the intake would then wait for good, and no run fills the FIFO at
that point. It stands as a miss. Coverage is 99.32% of lines and 98.54% of
branches.

The completion queue by head page (design review row CQ-1) takes make synth
from 91,342 cells of 757,141 um2 to 102,082 cells of 843,251 um2, and its
head copies by slice (commit ad4fc87) to 102,220 cells of 845,393 um2. With
the frozen outline and the SRAMs, the utilisation at the floorplan goes from
about 49.4% to 51.0%. No layout run has been made with it.

SRAM columns
------------

Data flows west to east, from the four channel inputs on the west edge to the
uplink on the east edge, with AXI4-Lite and scan on the north edge. The
context SRAMs stand in a column against the west edge and the page SRAMs in a
column against the east edge. All the logic then lies in one open region
between the columns, 1,404.8 um wide and the full core height, and no bus
between two units has to pass a column.

We came to this from a first layout that set each column 18% of the core
width in from its edge. That split the logic into three strips, every large
bus between them ran through the channels between the SRAMs, and global
routing overflowed by 60,658.

.. list-table:: SRAM columns
   :header-rows: 1
   :widths: 28 36 36

   * -
     - Context column
     - Page column
   * - SRAMs
     - four sky130_sram_1kbyte_1rw1r_32x256_8, bank 0 at the bottom
     - four sky130_sram_2kbyte_1rw1r_32x512_8, lane 0 at the bottom
   * - x (um)
     - 49.7 to 529.5
     - 1,934.3 to 2,617.4
   * - strip to the core edge
     - 39.7 um
     - 39.9 um
   * - orientation
     - MY
     - R0
   * - channels at the ends, between SRAMs
     - 55.6 um, 111.1 um
     - 46.0 um, 92.1 um
   * - pins on the outer side
     - four read-address pins, csb1, clk1
     - six read-address pins, csb1, clk1

Both SRAM types have pins on all four edges. In R0, port 0's data is on the
south edge and its address mostly on the west, port 1's data is on the north
edge and its address is split over the north, east and south edges. clk0 is
on the south edge of the context macro and on the west edge of the page
macro, and clk1 is at the east end of the north edge on both. Read data
leaves the north edge into a channel in every allowed
orientation, so the choice is about the address pins. Mirrored (MY), a
context SRAM turns its write address, csb0 and web0 to the logic, and a page
SRAM in R0 already has its write address and clk0 there. The pins listed for
the outer side are all that is left on that side, and their wires run round
through the channels together with the port wires.

The SRAMs' supply pins are met4 bars on their west and east sides, which only
met5 straps running east to west can reach. Every SRAM therefore keeps an
orientation with vertical bars (R0, MX, MY or R180). A macro turned by
90 degrees would meet a strap only where one happens to lie on a bar.

Each column shares its spare height among its five channels. A channel
between two SRAMs takes the pins of two SRAM edges and an end channel those of
one, so the end channels get half the height of the others. For the context
column that is (2,034.6 - 4 x 397.5) / 4 = 111.1 um between SRAMs and 55.6 um
at the ends, and for the page column (2,034.6 - 4 x 416.54) / 4 = 92.1 um and
46.0 um. The strip between each column and the core edge is 40 um before the
column is snapped to the site grid. Every SRAM has a 10 um halo. Soft
placement blockages over each column's channels and over its outer strip keep
the global placer's logic out, so their tracks stay free for SRAM pins and
port wires. Buffers and legalisation may still use them.

Pins
----

The west and east pins are on met3 tracks in front of the channels, so that
each port wire runs straight in between two SRAMs. They keep 15 um clear of
every SRAM edge. The north pins are on met2 above the logic region.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 10 46 32 12

   * - Side
     - Ports
     - Placed
     - Pins
   * - west
     - s0_axis_* to s3_axis_*, channel 0 at the bottom
     - the context column's five channels, 324.5 um of span
     - 204
   * - east
     - m_axis_*, with clk_up and rst_up_n between the two halves of tdata
     - the page column's three middle channels, 186 um of span
     - 162
   * - north
     - s_axil_*
     - west of the logic region's centre
     - 106
   * - north
     - clk_core, clk_cfg, scan_clk, rst_core_n, rst_cfg_n
     - within 15 um of the centre
     - 5
   * - north
     - test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - east of the centre
     - 18

That is 495 signal pins. The uplink keeps out of the page column's end
channels because a pin there would be about 2.3 mm of wire from the FIFO's
output registers, which the 6.4 ns output budget cannot carry at the
insertion cap. In the middle channels the longest run is about 1.8 mm, and
the 162 pins have about 270 met3 tracks.

Unit areas and buses
--------------------

Unit areas come from a separate synthesis of the frozen RTL that keeps the
hierarchy, mapped as the flow maps at the slow corner. The flow's netlist is
flat, with 67,565 cells of 525,490 um2. The asynchronous FIFO's row is
newer, from a synthesis of the FIFO alone, mapped the same way, with its
two-beat output slice (4,352 cells). The same synthesis of the FIFO before
the slice gives 4,044 cells of 44,575 um2. With that row the units add up to
500,250 um2.

.. list-table:: Unit areas
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Area (um2)
   * - page pool (128 pages, link table with ten write ports, free list,
       release queue)
     - 150,521
   * - four intakes (130,630 after the seventh change under RTL freeze,
       145,143 with decisions formed for both grants)
     - 108,547
   * - uplink reader (246,554 with the first free walker and rings of 32,
       236,368 before the plan position flops, 238,266 with them,
       238,558 with the fetchers' heads, 240,876 with their descriptor
       flags and 242,999 with the page window but without the flags,
       synthesised alone)
     - 75,831
   * - asynchronous FIFO
     - 48,493
   * - context engine (crossbar, four bank pipelines)
     - 47,229
   * - completion queue
     - 34,601
   * - counters
     - 19,372
   * - page writer
     - 8,547
   * - registers (AXI4-Lite)
     - 7,109

The page tables' writes have been queued since RTL freeze (see Link table
write ports). On the same hierarchical synthesis the pool went from 28,721 cells
and 183,236 um2 on commit 31332ac to 24,588 cells and 164,145 um2 with the
queues, 19,091 um2 (10.4%) less. Its flops grew by 421 (the close queue's
336, the link queue's 56, the reader's page register and the queues'
pointers) and 10,535 um2,
while its logic outside the flops shrank from 134,278 to 104,331 um2, by
22%. The flow's flat netlist went from 88,383 cells and 698,700 um2 to
81,881 cells and 676,031 um2. The one-hot head takes the pool from 24,530
cells and 164,026 um2 on commit 70539c8 to 24,607 cells and 167,025 um2.

With review rows AC and AD (the oldest chain register in the pool and the
ten turn outcomes of the completion queue) the flat netlist of ``make
synth`` goes from 87,070 cells and 722,674 um2 on commit 70539c8 to
87,915 cells and 728,072 um2, row AA included. The unit rows above were not
synthesised again for these changes. With row AF (the fetchers' descriptor
flags) it goes from 91,065 cells and 748,099 um2 on commit ccaac49 to
90,181 cells and 748,413 um2.

The same synthesis gives the width of every bus between units, counted in
bits from driver to load. Those over 30 bits are listed. The widest buses
join units that all sit in the open region. Only the SRAM buses reach the
columns, and they end on the columns' inner edges and in the channels.

.. list-table:: Buses between units
   :header-rows: 1
   :widths: 38 42 20

   * - From
     - To
     - Bits
   * - intakes
     - page writer (write slots)
     - 676
   * - counters
     - registers
     - 416
   * - west ports
     - intakes
     - 204
   * - context engine
     - context SRAMs
     - 200
   * - intakes
     - context engine (operations)
     - 172
   * - page writer
     - page SRAMs
     - 168
   * - asynchronous FIFO
     - east ports
     - 159
   * - uplink reader
     - asynchronous FIFO
     - 159
   * - context engine
     - completion queue
     - 128
   * - context SRAMs
     - context engine
     - 128
   * - page SRAMs
     - uplink reader
     - 128
   * - context engine
     - page pool
     - 120
   * - intakes
     - page pool
     - 92
   * - north ports
     - registers
     - 66
   * - registers
     - north ports
     - 41
   * - uplink reader
     - page SRAMs
     - 40
   * - page pool
     - intakes
     - 36
   * - completion queue
     - uplink reader
     - 34
   * - registers
     - completion queue
     - 32

Placement
---------

Logic fills about 30% of the region between the columns once it is
repaired. Global placement runs at a target density of 0.4 and inflates
cells where its routing estimate is congested. At 0.5 the pool, reader,
queue and FIFO packed into the east half of the region, and the global
route after the clock tree overflowed there while the north and south of
the region stayed empty (run records). It runs in three steps:

#. A wirelength-driven global placement, which is the ground for the fanout
   trees.
#. Fixed buffer trees for scan_en (9,874 pins) and the synchronised core
   reset (8,158 pins). Each net's pins are cut at the median of their longer
   side into clusters of at most 24, with a buf_4 at each cluster's centre,
   and the buffers are clustered again by 12 under buf_8 levels. On the
   frozen RTL that gives 512 leaf buffers, then 64 and 8 buf_8, for each net.
#. Timing-driven global placement with one timing step at 30% overflow,
   whose buffers are not kept, since they land in chains on short wires
   once the cells have spread. Placement moves the tree buffers with their
   loads.

We build the two trees before the timing-driven pass because its
repair_design otherwise rebuffers both nets from scratch at every timing
step, which took an hour. The clock gates are copied later (Clock trees,
below), and repair_design after the clock tree rebuffers the scan-enable
leaves that the copies load. Port buffers, tie cells, slew and load repair
and detailed placement follow; setup is repaired once the clock trees are
built.

Global routing of the timing-driven placement of the frozen RTL in this
floorplan, before the clock tree and with an adjustment of 0.2 on every
layer, reports no overflow after four extra iterations. It took 75 s. That
placement still had the uplink pins spread over all five page channels.

.. list-table:: Global routing before the clock tree
   :header-rows: 1
   :widths: 50 50

   * - Layer
     - Use of derated resources
   * - met1
     - 32.8%
   * - met2
     - 33.1%
   * - met3
     - 22.5%
   * - met4
     - 17.6%
   * - met5
     - 5.3%
   * - wire
     - 6.83 m
   * - overflow
     - 0 (first layout 60,658)

Clock trees
-----------

Each functional clock has a planned tree, built by the flow on the detailed
placement. Its sinks in the synthesis of commit ad4fc87 are these:

* clk_core: 5,348 ungated flops, 356 clock gates of 13 to 171 flops (17,925
  flops in all) and the 16 SRAM clock pins.
* clk_cfg: 67 flops and one gate of 33.
* clk_up: 49 flops and two gates of 158.

A clk_core flop is reached through these stages:

#. The test clock mux (mux2_8) and a trunk cell 10 um after it, a clkinv_16
   for clk_core and a clkbuf_16 for clk_cfg. The clk_core and clk_cfg muxes
   stand at the north edge right under their ports, 20 um inside the core,
   so both trees start from a point above the centre of the logic region.
#. A trunk from that cell to the root, the centre of the domain's level-A
   pins (916 um for clk_core on route-17's placement). The cell drives the
   whole trunk and the inputs at its end.
#. An H-tree in four levels. At the top, clk_core has eight clkbuf_16
   together at the root, one for each pair cell, and the other two clocks
   have four clkinv_16 quadrant cells, each driving two pair cells. Below
   the top every cell is a clkinv_16: each pair cell drives four
   sub-quadrant cells and each of those drives four taps. For clk_core that
   is 128 taps. Each level cuts its pins across their longer side where the
   two halves carry the same load, so every cell of a level drives about
   the same load and keeps its fanout, and each cell below the top level
   stands at the centre of the pins that it serves. The trunk and the top
   level invert once between them, so with the three inverter levels below
   the polarity holds. The top-level cells keep the name quadrant in the
   netlist.
#. Level A, one cell directly above every register. That is the register's
   clock gate, or for an ungated register a leaf buffer. A gate drives at
   most 6 flops within 50 um, so a larger gated group gets copies of its
   gate on the same enable, each placed with its flops. Ungated flops get a
   clkbuf_8 leaf for each group of at most 16. Every gate is an sdlclkp_4.

The load of a group of pins is their input capacitance and an estimate of
the wire that reaches them, sqrt(n x area) plus half the box at 0.19 fF/um.
By the rules of level A alone, clk_core's sinks above need at least 2,577
level-A pins (2,234 gate copies, 335 leaves and the 8 page SRAM pin
buffers), about 20 for each of the 128 taps, and splitting groups that span
more than 50 um adds more on a placement.
For example, a tap over the dense asynchronous FIFO takes 47 pins within a
215 um box, and one by the page pool takes 27 pins within 396 um, and both
drive about 300 fF. Cutting by count gave every tap about 35 pins, and the
sparse taps then drove up to three times the wire of the dense ones.

Every path from a mux to a register therefore passes the same cells, and no
branch is balanced with delay cells.

The budget below follows a clk_core flop behind a full gate. Delays are
interpolated in the sky130_fd_sc_hd ss_100C_1v60 tables. Wire is taken at
0.213 ohm/um and 0.19 fF/um (the flow's clock-wire estimate, the mean of met3
and met4), with the Elmore delay to the farthest pin. The loads assume that
the level-A pins are spread evenly over the region inside the halos
(1,384.8 x 2,034.6 um).

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Stage
     - Load (fF)
     - Cell (ns)
     - Wire (ns)
     - Arrival (ns)
   * - port, buf_4 driver of the constraints, 30 um to the mux
     - 11
     - 0.17
     - 0.00
     - 0.17
   * - mux2_8 and clkbuf_16, 1 mm trunk, four clkinv_16 inputs
     - 343
     - 0.90
     - 0.05
     - 1.12
   * - quadrant inverter, 1,109 um to two pair cells
     - 287
     - 0.61
     - 0.04
     - 1.77
   * - pair inverter, 854 um to four sub-quadrant cells
     - 316
     - 0.44
     - 0.01
     - 2.22
   * - sub-quadrant inverter, 427 um to four taps
     - 235
     - 0.36
     - 0.01
     - 2.59
   * - tap inverter, about 20 level-A pins within a 173 x 127 um box
     - 235
     - 0.31
     - 0.00
     - 2.90
   * - sdlclkp_4, 8 flops within 80 um
     - 48
     - 0.51
     - 0.00
     - 3.41
   * - 5% OCV derate
     -
     -
     -
     - 3.58

The budget is that of the clkbuf_16 trunk and the four quadrant inverters,
which clk_cfg and clk_up keep. On route-13's placement the mux took 0.30 ns
and the trunk buffer 0.51 ns at the placement estimate, 0.85 ns together
against the 0.90 ns above. We also tried the mux at the root, with the
port's wire buffered up to it. The mux2_8 then drove the four quadrant
inputs itself and took 0.68 ns with a 0.45 ns slew, and the quadrant inputs
saw the edge 0.22 ns later, so the clk_core and clk_cfg muxes stay under
their ports.

The far end of the trunk is its most sensitive load, since the trunk cell
drives it through about 900 um of wire. On route-17's placement two more
clkinv_16 there (76.6 fF) made the quadrant outputs 0.03 to 0.15 ns later
at ss. A clkbuf_16 input is 7.5 fF against 38.3 fF for a clkinv_16, so
clk_core's eight top-level buffers and two bank roots put 75 fF on the end
of its trunk where the four quadrant inverters put 153 fF. The trunk then
needs an inverter, and the clkinv_16 drives it in 0.27 ns where the
clkbuf_16 took 0.54 ns. The mux takes 0.09 ns longer for the inverter's
input. Each top-level buffer drives one pair cell, so no top-level net
carries two long branches. The stages at the placement
estimate, ss, on route-17's placement (run record "Tree-7"):

.. list-table:: clk_core arrival by stage, tree-7 at the placement estimate, ss (ns)
   :header-rows: 1

   * - Stage
     - Earliest sink
     - Mean sink
     - Latest sink
   * - mux2_8
     - 0.45
     - 0.45
     - 0.45
   * - trunk clkinv_16, 916 um
     - 0.72
     - 0.72
     - 0.72
   * - top-level clkbuf_16
     - 1.22
     - 1.24
     - 1.25
   * - pair
     - 1.56
     - 1.64
     - 1.65
   * - sub-quadrant
     - 1.91
     - 2.01
     - 2.05
   * - tap
     - 2.27
     - 2.38
     - 2.45
   * - level A
     - 2.59 (leaf)
     - 2.81 (gate)
     - 2.96 (gate)

With the clkbuf_16 trunk and four quadrant inverters (tree-6) the same
placement reached the quadrant outputs at 1.43 to 1.52 ns and the latest
sink at 3.41 ns.

With the derate a flop at the nominal depth takes 3.58 ns, 0.08 ns over the
3.5 ns cap, where tree-7 reached level A by 2.96 ns at the placement estimate
(above). The cap therefore holds only if no net of the tree carries much more
than its share. That is why the cuts balance load and the SRAM branches below
stay off the H-tree's nets. The depth is at its minimum for the load. An odd
number of inverter levels would invert the clock, and with two levels the mux
would have to drive about 51 clkinv_16 inputs (2.0 pF) and each of them about
51 level-A pins.

SRAM branches
~~~~~~~~~~~~~

Every SRAM clock pin gets a clkbuf_8 of its own, 10 um out from the pin in
the channel or strip. clk0 and clk1 lie at opposite corners of each macro,
over 650 um apart on a page SRAM, so one buffer for both pins would drive
about 1 mm of wire.

* A page SRAM pin buffer is a level-A pin of the clk_core tree, like a gate.
  The cuts by load then give it a tap with fewer registers, and it arrives
  with level A.
* Each context SRAM has a clkinv_8 in the channel on the macro's east side,
  level with the middle of its two pins, which drives both pin buffers.
  For clk_core two clkbuf_16 bank roots stand at the root beside the top
  level, one for the two banks south of the root and one for the two north
  of it, and each drives its two bank inverters over about 1,200 to
  1,500 um. The context pins are therefore two cells after the top level
  where the registers have four, and that depth gives their planned lead
  (Skew schedule). On route-17's placement the context pins came 0.65 to
  0.76 ns before the clk_core mean at the placement estimate at ss.

Route-13 took both kinds of branch from the H-tree's own nets, the context
pins from the nearest pair net and the page pins from the nearest tap net.
One pair net by the context column then drove eleven loads and 603 fF of
wire, and the registers under it came up to 4.59 ns at ss extracted.
Tree-6 hung two bank inverters on each west quadrant net. The south-west
quadrant net then carried 351 fF of wire over 1,538 um, its pair cells
came 0.16 to 0.26 ns after the east ones at the placement estimate, and
the intake FIFO entries under it were the latest sinks. Bank roots of
clkbuf_8 left banks 0 and 1 0.22 ns after their plan at ss.

clk_cfg and clk_up
~~~~~~~~~~~~~~~~~~

clk_cfg has the same four levels over its 27 level-A pins, so each of its
taps drives one pin. Its loads are far lighter than clk_core's, so the flow
sizes each level's inverters down from the top, through clkinv_8, 4, 2 and 1,
until the level arrives with clk_core's at the slow corner, and keeps a size
only while the slew at its loads stays under 0.45 ns. Smaller inverters slow
both corners alike, where added stages would not. What the slew floor leaves
is taken up by clock delay cells between the mux and the trunk buffer, until
the clk_cfg registers stand within 0.1 ns of the clk_core mean at the slow
corner. Each step takes the largest delay cell that fits what is left, by
the delays of the shift balance's table. With tree-7's tree on route-17's
placement that was a clkdlybuf4s50_1 and a clkbuf_1, where a choice by
thresholds on the gap put in a clkdlybuf4s15_1 (0.36 ns) for the last
0.16 ns and left clk_cfg 0.26 ns late.

clk_up's mux stands at the root of its own tree, the centre of its sinks,
west of the page column and about 1,350 um from its port. The port's wire
reaches the mux through two clkbuf_16 trunk buffers along the port's channel,
and the same four levels serve its 92 level-A pins. The mux drives the
quadrant inputs itself, which puts the clk_up mean about 0.2 ns later than
with the mux at the port (3.05 against 2.85 ns at the placement estimate),
well inside the cap.

In shift mode every mux passes scan_clk, whose port is on the north edge
next to clk_core's and clk_cfg's. Its port buffer reaches the clk_core and
clk_cfg muxes within about 30 um, and a planned branch of two clkbuf_16 over
about 1,050 um takes it to clk_up's mux at the root. Each domain then sees
scan_clk about as late as its functional clock, and the three register
means in shift are balanced without delaying clk_core or clk_cfg. In
route-13, with the mux at the east port, the branch ran about 2,400 um round
the page column, clk_up stood about 0.8 ns late in shift, and the balance
delayed the other two domains by up to 1.15 ns, so their reset
synchronisers missed removal at ss. The flow still balances the three means
to within 0.15 ns with delay cells in front of a mux's scan input. On
route-13's placement the tree step found clk_core, clk_cfg and clk_up at
3.36, 3.44 and 3.14 ns in shift at the placement estimate and added one
clkbuf_1 to clk_up.

Routing the trees
~~~~~~~~~~~~~~~~~

Clock nets are routed on met3 to met5. The trunks, the quadrant and pair
nets and clk_core's bank root nets, the long ones near the root, keep their
cells in place through the legalisations after the repair of the global
route stage, so that no repair reroutes them incrementally. The global
router's maze routing is known to stop with GRT-0183 on clock nets that
carry a rule during repair.

These nets route at the default spacing. A rule of twice the spacing on
met3 to met5 made the global router take it off one net after each round of
30 congestion iterations on the overflowing held-page placement (route-21),
and twice the width made the detailed router cut the nets open when it read
their wide wires back (run record "Clock rule probe"). The global router
has no way to route these nets ahead of the signal nets, so they take their
share of the tracks like any other net.

Arrivals at the placement estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the clock-tree step of tree-7 run on route-17's
stitched placement, taken with scripts/clock/clock_report.tcl on its
database with wires estimated from placement, before repair and routing.
The SRAM pins rest on the typical-only SRAM views and are estimates.

.. list-table:: Clock arrivals at the placement estimate (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - Slow corner
     - Fast corner
   * - clk_core flops and gates
     - 2.59 to 2.96 (median 2.82, 10% at 2.73 or less, 90% at 2.89 or less)
     - 1.03 to 1.16
   * - clk_core registers, mean
     - 2.81
     - 1.10
   * - clk_cfg registers, mean
     - 2.86
     - 1.08
   * - clk_up flops and gates
     - 2.66 to 2.89
     - 1.01 to 1.11
   * - context SRAM clock pins (estimate)
     - 2.06 to 2.16
     - 0.78 to 0.82
   * - page SRAM clock pins (estimate)
     - 2.66 to 2.86
     - 1.04 to 1.12

Every sink is inside the cap at this estimate, the skew outside the schedule
is 0.37 ns at the slow corner and 0.13 ns at the fast one, and clk_cfg
stands 0.05 ns from the clk_core mean. Tree-6 on the same placement gave
2.83 to 3.41 ns for the clk_core flops and gates at the slow corner, with a
mean of 3.17 ns. On tree-7's global routes, before the repair of that stage,
clk_core reached 2.89 ns on average and 3.03 ns at its latest sink, with a
skew of 0.37 ns, and the context pins stood -0.177 to +0.003 ns from their
plan. The latest sink rose by 0.07 ns from the placement estimate, where
tree-6's rose by 0.17 ns to its repaired global routes. Route-17 rose by a
further 0.37 ns at its latest sink and 0.18 ns at its mean once extracted,
which the 0.47 ns left under the cap has to cover.

SRAM pin drivers
----------------

The SRAM pins sit behind a 10 um halo on the macro edges, and a wire that
reaches one from the wrong side of the macro has to go round a corner. The
placement estimate sees neither, so a driver that looks close enough can
end up on a long wire. On route-13 a buf_4 east of a context SRAM drove
din0[3] on its south edge, 207 um away in x and y together. The routed wire
ran about 700 um round the corner (160 fF), and the pin saw 0.988 ns at
the slow corner against the 0.75 ns limit, where the placement estimate
had 0.299 ns.

Once the tree's timing repair is done, every SRAM data, address and
control input whose driver is more than 25 um away (or drives other pins
too) gets a buf_2 of its own just outside the halo, straight out from the
pin. The long wire then ends on a cell input, where the slew repair against
the global routes works as on any other net. Clock pins keep their tree
buffers, and pins tied to a constant are left alone.

The SRAM outputs are held to their own Liberty load limit of 27.56 fF. An
output whose load is over 60% of it at the placement estimate gets a buffer
at the pin. Where the load is a single buffer, that buffer is moved to the
pin and becomes at least a buf_8, so the read path gains no stage.
Otherwise a new buf_8 is inserted there. On route-13's tree database all 90
such loads were single buffers from the earlier slew repair. On route-13's tree
database the global routes took one such load from 24.0 to 52.6 fF, and
every load over 80% of the limit there had been over 60% at placement.

The pin buffers are kept from the later timing repairs, whose buffer
removal would put the long wires back on the SRAM pins. The probe of this
step and its figures are in the run records.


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
   * - context SRAM read to the B2 read register
     - half a cycle plus the 0.6 ns schedule, about 5.0 to 5.2 ns for the
       wire from the read pins, with no logic (derived below)
   * - B2 forward and add
     - one cycle from the B2 read register, the forward select and the B3
       registers, through the state table, the 3:1 forward mux, the 13-bit
       add and the length compare, back into the B3 registers
   * - free-list pop
     - one cycle from the one-hot head, through the AND-OR read of
       link[head] and the allocation grant, back into head and the one-hot
       head through a 7 to 128 decode
   * - release splice
     - one cycle from the oldest chain register and its valid, the tail
       register and the pool's register of the reader's page, through the
       append select and the write decode, into link[tail], link[R] and the
       tail
   * - page close and bank link
     - one cycle from the intake's close register or the bank's B3
       registers, through the queue's slot select, into a queue entry. A
       second cycle from the queue heads through the five-port write decode
       into the link, start lane and last word entries
   * - count pointer
     - one cycle from C through link[C], a 128:1 mux of 7 bits, back into C
   * - page SRAM read to the reader's read register
     - half a cycle, the wire from the read pins on the east side of the
       page column into 32 flops a lane beside it, with no logic. The
       queue entries then have a full cycle from the read register.
   * - lane fetch
     - one cycle from the fetcher's valid flag, ring flag, heads, line and
       in-flight count, through the 2:1 head select, the has-word and final
       compares, the credit, the issue and the advance, into the fetcher's
       position, line, ring, frame, head and descriptor flag registers and
       the page read address. The 32:1 descriptor reads, the next frame's
       ring and the flag values for each outcome all start from flops, with
       the advance as the last select. The walker's write pointers reach
       only the flags' data inputs. On make synth's netlist (ideal clocks,
       slow corner) the heads are the latest endpoints, at 5.670 ns of
       slack from the ring flag, and the ring flag has 6.998 ns, against
       5.146 ns from the write pointer before
   * - page walk
     - two cycles, each register to register. The first runs from the walk
       page copies through a 16:1 mux of 13 bits in each slice and the slice
       select into ``meta_q``, the second from ``meta_q`` through the
       last-page compare and the next-page select back into the copies. Each
       walker steps every second cycle, and the two take turns (see Uplink
       reader). The first free walker changes only which frame queue entry
       gives a starting walker its first page, so the loop keeps its depth
   * - beat plan
     - one cycle from the plan position flops (ring, build pointer, word and
       bytes left) and the page window, through the word placement and the
       lane counts into the plan registers, and through the step select into
       the window and the position flops. The frame change and the 3:1 start
       select come after the placement, as the selects into the position
       flops for the next cycle. The 32:1 reads of both rings run from
       registers beside the placement and enter only the window's last
       select. On ideal clocks at the slow corner make synth's flat netlist
       reaches the plan registers in 7.15 ns and the position flops and the
       window in 8.06 ns, against 8.08 and 8.37 ns on commit ccaac49
   * - beat build
     - one cycle from the plan registers, the head rows and the read-ahead
       words, through the 6:1 row mux, the 16:1 word select and the keep
       mask, into the beat register. The take, which waits for room in the
       FIFO, drives only the queue heads, the head rows, the builder's
       position, the selects into the plan position flops and the clock
       gates, and never the beat data
   * - empty flag
     - one cycle from the one-hot head, the tail and the oldest chain register, through the AND-OR
       read of link[head] and one 7-bit compare with the tail, which the
       allocation grant and the appends gate, into the pool's flag and
       across the die into each intake's no_page, and through one more gate
       into its slot decision register
   * - write slot
     - one cycle from the writer's copy of an intake's request and the
       intake's slot decision register (lanes) through the writer's grant
       and the lane merge into the merge registers. The words and
       addresses come from the FIFO entries and the page registers through
       the lane rotation only
   * - slot decision
     - one cycle from the slot decision register and the state registers,
       through the pop, the next FIFO count and window, and the decision
       itself, into the slot decision register. The writer's grant, the
       pool's grant and op_ready arrive from across the die and only select
       among decisions formed before them
   * - write port
     - one cycle from the merge registers, a wire across the die, into the
       port registers beside the page column
   * - grant limit
     - one cycle from the room seen beside the crossbar, the count of
       operations in B0 to B3 and the pool's close hold (all registers),
       through the subtraction and each pick's count of the older picks,
       into the grants, the B0 valid and clock gate, and through the
       number of B0 loads into the count of operations. The operation data
       and the address select into B0 wait only for the LF slot and the
       bank's pick, both from the age order's flops
   * - completion push
     - one cycle from the B3 registers through the state table and the
       per-channel select, across the die, into the queue's push register
       and lists, and through the one-hot select of ten outcomes into the
       current channel, its head copy and the turn count
   * - last word in to completion queue
     - 9 clk_core cycles without contention (all 9 budgeted, see above)
   * - west ports
     - 5.8 ns in and out against clk_core, leaving 12.86 - 5.8 - 0.39 =
       6.67 ns inside. Inputs go straight into the intake FIFO, into its
       head window through the keep check and byte count and one 2:1 mux,
       and into its slot decision register through a 3:1 select of
       decisions formed without the beat, then the pool's grant, which
       selects between two of them. sN_axis_tready comes from a flop.
   * - east ports
     - 6.4 ns against clk_up, leaving 12.8 - 6.4 - 0.38 = 6.0 ns inside. The
       outputs come straight from the port registers. m_axis_tready meets
       only flops of the output slice and one select in front of each: the
       clock gate enables of the port and holding registers, the slice's
       valid and source flags, the open-frame record, and the read pointer
       with its Gray copy. The beat data, the entry select and the other
       inputs of those selects come from flops.
   * - north ports
     - 10.3 ns against clk_cfg, leaving 25.72 - 10.3 - 0.77 = 14.6 ns
       inside
   * - clk_cfg to and from clk_core
     - one clk_core period, timed with hold
   * - clk_core to and from clk_up
     - at most one clk_up period, no hold check

The half-cycle read path is the hard one. The bank presents the address at a
rising edge, the SRAM gives the data after the falling edge, and the B2 read
register captures it at the next rising edge. Step by step:

#. Half a period is 12.86 / 2 = 6.43 ns.
#. Less the context SRAM's read delay after the falling edge, at most
   0.48 ns in the typical view and 0.53 ns with the 10% derate (estimate).
   5.90 ns left.
#. Less the setup uncertainty, 3% of 12.86 = 0.39 ns. 5.51 ns left.
#. Less the capturing scan flop's setup, 0.49 to 0.71 ns at the slow corner.
   4.80 to 5.02 ns left.
#. Less the schedule's 0.25 ns tolerance. 4.55 to 4.77 ns left.
#. Less the clock derate, 5% of about 3.5 ns, 0.18 ns. 4.37 to 4.59 ns left.
#. Plus the SRAM clock scheduled 0.6 ns early at the slow corner. 4.97 to
   5.19 ns left.

All of it is left for the wire from the read pins at the west edge to the
register, with its repeaters. The forward mux, the add and the length
compare, planned here at about 3.8 ns after derate, left too little for that
wire in route-10, so they moved one cycle on (see Context engine). The
0.6 ns holds against the clk_core mean, and a bank whose B2 registers sit on
a late tap gains more, one on an early tap less. The sign-off run's setup
slack on this path is what counts.


Skew schedule
=============

Every clock sink is planned at its clock's mean insertion delay, with two
exceptions. The clock pins of the four context SRAMs (clk0 and clk1 of
``u_context_ram.g_bank[0..3].u_sram``, eight pins) are scheduled early, and
the clk_cfg registers are planned at the clk_core mean.

The context SRAMs are early because the bank's read is a half-cycle path.
The SRAM gives its data after the falling edge, and the early clock turns its
typical-only read delay into margin before the B2 register. The writes and
addresses into those SRAMs start from registers and have most of a cycle to
spare and can give the offset up. On the read side the data leaves after
the falling edge, so an early clock adds no hold risk. Note that the gain is
measured against the B2 registers, which are ordinary clk_core sinks, and it
moves with the tap that feeds each bank's B2 group.

The offset comes from the branch depth. Each context SRAM's branch leaves
the clk_core tree at a bank root beside the top level, through an inverter
of its own and a buffer at each pin, two cells where the registers pass
four (SRAM branches, under Clock trees). It scales with cell delay, so the
plan is stated per corner. The plans were fixed from the placement estimate
and hold from then on. With tree-7's bank roots on route-17's placement the
eight pins came 0.05 to 0.16 ns before their plan at the slow corner and
0.03 to 0.07 ns before it at the fast one, at the placement estimate.
Hung on the pair nets in route-13, they spread over 0.92 ns at ss
extracted, because one pair net carried the branches of two banks.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 14 18

   * - Sinks
     - Planned, slow corner
     - Planned, fast corner
     - Tolerance
     - Placement estimate
   * - context SRAM clk0 and clk1, 8 pins (estimate)
     - 0.6 ns before the clk_core mean
     - 0.25 ns before the clk_core mean
     - 0.25 ns
     - 2.06 to 2.16 ns against 2.81 ns, 0.78 to 0.82 ns against 1.10 ns
   * - clk_cfg registers
     - clk_core mean
     - clk_core mean
     - 0.2 ns
     - mean 2.86 ns slow, 1.08 ns fast
   * - page SRAM clk0 and clk1, 8 pins (estimate)
     - clk_core mean
     - clk_core mean
     - skew 0.6 ns
     - 2.66 to 2.86 ns, 1.04 to 1.12 ns
   * - every other clk_core and clk_up sink
     - its clock's mean
     - its clock's mean
     - skew 0.6 ns
     - clk_core flops 2.59 to 2.96 ns slow

clk_cfg is planned at the clk_core mean because the paths between the two
clocks are timed with hold, and an offset there would need hold delay on
every crossing bit at the fast corner. The page SRAMs stand with level A
because both of their ports are fed and read by ordinary full-cycle paths.

The cap on insertion delay covers the scheduled sinks too. The achieved
arrivals of each run are handed off with each offset's reason.
