======================
Yucamane-URM interface
======================

The block takes XGEM fragments on four 32-bit AXI4-Stream channel inputs on
its west edge and sends reassembled frames on one 128-bit AXI4-Stream uplink
on its east edge. Registers and counters are reached through an AXI4-Lite
slave on the north edge, beside the scan ports. Everything below is what can
be seen at these ports. All resets are active low.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - 77.76 MHz main clock
   * - clk_cfg
     - in
     - 1
     -
     - 38.88 MHz, clk_core's source divided by two, rising edges on every
       second clk_core edge
   * - clk_up
     - in
     - 1
     -
     - 78.125 MHz uplink clock, asynchronous to the others
   * - scan_clk
     - in
     - 1
     -
     - 20 MHz scan shift clock
   * - rst_core_n
     - in
     - 1
     - clk_core
     - core reset, asserted asynchronously, released through a synchroniser
   * - rst_cfg_n
     - in
     - 1
     - clk_cfg
     - register reset, as above
   * - rst_up_n
     - in
     - 1
     - clk_up
     - uplink reset, as above

Channel inputs (N = 0 to 3)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - sN_axis_tvalid
     - in
     - 1
     - clk_core
     - beat valid
   * - sN_axis_tready
     - out
     - 1
     - clk_core
     - from a flop. Low in core reset, during the context sweep and while
       the intake FIFO is full.
   * - sN_axis_tdata
     - in
     - 32
     - clk_core
     - payload word, byte 0 in [7:0]
   * - sN_axis_tkeep
     - in
     - 4
     - clk_core
     - bit i marks byte i as valid
   * - sN_axis_tlast
     - in
     - 1
     - clk_core
     - last beat of a fragment
   * - sN_axis_tuser
     - in
     - 12
     - clk_core
     - [9:0] context (XGEM port), [10] LF (last fragment of the frame),
       [11] errored. Read from the fragment's first beat only.

Uplink
------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - m_axis_tvalid
     - out
     - 1
     - clk_up
     - from a flop, low in uplink reset
   * - m_axis_tready
     - in
     - 1
     - clk_up
     - MAC ready, into flops of the output slice and the read pointer
       through one select each
   * - m_axis_tdata
     - out
     - 128
     - clk_up
     - four frame words, word j in [32j+31:32j]
   * - m_axis_tkeep
     - out
     - 16
     - clk_up
     - bit i marks byte i, contiguous from bit 0
   * - m_axis_tlast
     - out
     - 1
     - clk_up
     - last beat of a frame, or an abort beat
   * - m_axis_tuser
     - out
     - 13
     - clk_up
     - [9:0] context, [11:10] channel, [12] abort

Registers
---------

All on clk_cfg. Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Description
   * - s_axil_awvalid
     - in
     - 1
     - write address valid
   * - s_axil_awready
     - out
     - 1
     - high only in the cycle a write is taken
   * - s_axil_awaddr
     - in
     - 12
     - write address, bits [1:0] ignored
   * - s_axil_wvalid
     - in
     - 1
     - write data valid
   * - s_axil_wready
     - out
     - 1
     - equal to s_axil_awready
   * - s_axil_wdata
     - in
     - 32
     - write data
   * - s_axil_wstrb
     - in
     - 4
     - byte enables
   * - s_axil_bvalid
     - out
     - 1
     - write response valid, from the cycle after the write is taken until
       s_axil_bready
   * - s_axil_bready
     - in
     - 1
     - write response ready
   * - s_axil_bresp
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - s_axil_arvalid
     - in
     - 1
     - read address valid
   * - s_axil_arready
     - out
     - 1
     - high whenever no read data is pending and the domain is out of reset
   * - s_axil_araddr
     - in
     - 12
     - read address, bits [1:0] ignored
   * - s_axil_rvalid
     - out
     - 1
     - read data valid, from the cycle after the read is taken until
       s_axil_rready
   * - s_axil_rready
     - in
     - 1
     - read data ready
   * - s_axil_rdata
     - out
     - 32
     - read data
   * - s_axil_rresp
     - out
     - 2
     - OKAY (00) or SLVERR (10)

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs. Chains 0 to 5 hold clk_core flops, chain 6 clk_cfg
       flops and chain 7 clk_up flops.
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs, in the same order
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable, also opens every clock gate. 0 in functional mode.
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk for every domain and bypasses the reset
       synchronisers. 0 in functional mode.


Channel fragments
=================

A fragment is one AXI4-Stream packet, tlast on its last beat. Its context and
flags are taken from tuser on the first beat. A frame is a run of fragments
of one context ending with a fragment that has LF set, and all fragments of
a frame must come on one channel. XGEM has no first-fragment flag, so a
fragment on a context with no frame open simply starts one.

Each beat carries four bytes. tkeep must be 4'b1111 on every beat except the
last beat of an LF fragment, where it must be 4'b0001, 4'b0011, 4'b0111 or
4'b1111. So only a frame's last word can be partial, and non-LF fragments are
whole words. Any other tkeep marks the fragment errored, as does tuser[11].
A fragment's byte count is the number of tkeep bits set over its beats,
saturating at 16,383.

Fragments are expected to be at least 16 bytes (four beats), and at that size
the block takes a beat on every channel every cycle. Shorter fragments are
handled correctly, with tready falling when they come faster than the engine
takes them. Frames are expected to be 64 bytes up to MAX_FRAME. Shorter
frames are delivered as they are.

The block stores frames in pages of 64 bytes. A channel keeps the
part-filled page of the last non-LF fragment of each of up to four contexts
(held pages), and the context's next fragment on the channel goes on in
that page, so the fragments of up to four contexts interleaved on a channel
share their frames' pages. With a fifth context the page of the last
fragment is handed on, and the context's next fragment starts a new page,
so short fragments of many contexts interleaved on a channel take a page
each.

A frame is dropped, and counted in its channel's DROPS, when any of its
fragments is errored, when it grows past MAX_FRAME bytes (a frame of exactly
MAX_FRAME bytes passes), or when the pool runs out of pages while it is
being written (truncated). A fragment of a frame that is open on another
channel drops that frame, and the drop is counted in the DROPS of the
fragment's channel. Either channel may still hold a page of the dropped
frame. A frame whose first fragment comes on such a channel while the
channel still holds that page, which it does until an ageing pass releases
it or the page is handed on for a fifth context, starts in that page and is
dropped too, counted in that channel's DROPS. A frame that completes always waits in the completion
queue, which holds every frame that the pool can hold. The rest of a dropped
frame's fragments are accepted and discarded up to its LF fragment. Every
page is returned.

After a core reset every context is STALE. Its first fragments are accepted
and discarded, and its first LF fragment ends a frame that is dropped and
counted. Its next frame is delivered normally.


Uplink frames
=============

A frame leaves as beats of 16 bytes. Byte ``16k + i`` of the frame is in beat
``k`` at tdata[8i+7:8i], marked by tkeep[i]. tkeep is all ones except on the
frame's last beat, where it is contiguous from bit 0 and covers the remaining
1 to 16 bytes. tlast marks the last beat. tuser carries the context, the
channel that delivered the frame's fragments, and abort = 0 on every beat
of a good frame. Frames of one channel leave in the order they completed.
Between channels the order follows the weighted round-robin, by frame.
When a turn ends and no other channel holds a frame, the same channel starts
a new turn. When no channel holds a frame, the first channel to get one
starts a new turn.

An abort beat has tlast = 1, tuser[12] = 1, tkeep = 0 and tdata = 0. The MAC
must discard any frame that an abort beat ends, and ignore an abort beat when
it has no frame open. It appears in two cases only:

* First after every release of rst_up_n, with context 0 and channel 0, before
  any frame.
* After an assertion of rst_core_n while the MAC has taken at least one beat
  of a frame but not its last. The beat then carries that frame's context and
  channel, and comes after any beat that was already valid on the port.

A frame that is not delivered is never resent.


Registers
=========

.. list-table:: Register map
   :header-rows: 1
   :widths: 13 14 9 13 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x55524D01
     - block identifier
   * - 0x004
     - MAX_FRAME
     - RW
     - 0x000007D0
     - [12:0] maximum frame length in bytes (2,000 at reset). A write whose
       32-bit value after the byte strobes exceeds 4,096 stores 4,096
       (0x00012010 stores 4,096).
   * - 0x008
     - WRR_WEIGHT
     - RW
     - 0x01010101
     - byte n: frames per turn of channel n, 0 counts as 1
   * - 0x00C
     - AGE_TICK
     - RW
     - 0x00000400
     - [15:0] cycles between ageing steps of each bank, 0 turns ageing off
       and keeps each held page until its context's next fragment on
       the channel.
       AGE_TICK 1 gives a step about every 1.7 cycles (a pass of about 425
       cycles).
   * - 0x010
     - CONTROL
     - WO
     - reads 0
     - [0] write 1 to clear every counter
   * - 0x014
     - STATUS
     - RO
     - live
     - [7:0] free pages, [8] contexts ready, [9] uplink running
   * - 0x018
     - QUEUE_LEVEL
     - RO
     - live
     - byte n: [6:0] frames of channel n waiting in the completion queue
   * - 0x01C
     - AGED_DROPS
     - RO
     - 0
     - frames released by ageing
   * - 0x100 + 0x10 n
     - FRAMES_n
     - RO
     - 0
     - frames of channel n written to the uplink FIFO
   * - 0x104 + 0x10 n
     - BYTES_n
     - RO
     - 0
     - bytes of those frames
   * - 0x108 + 0x10 n
     - DROPS_n
     - RO
     - 0
     - frames of channel n that were dropped

Bits not listed read 0. Counters are 32 bits and wrap, and only rst_core_n or
a CONTROL write clears them. STATUS free pages counts the usable pages in the
free list (127 at most). A returned page is counted up to 128 cycles after it
comes back, one cycle more than before because a page that the uplink side
frees is registered once before it joins the free list, so the field can
read low while pages return, and it is exact once none has come back for
128 cycles. With the block idle after reset or
traffic, no frame open, the uplink running and the last fragment of every
context on each channel an LF fragment, STATUS reads 0x0000037B (123 free pages, because
each intake holds a spare). A channel holds the page of each context whose
last fragment on it was not LF and ended inside a page, up to four, one free
page fewer each, until the context's next fragment, until the page is
handed on for a fifth context, or until an ageing pass releases it, one to
two passes after the fragment. Every waiting frame holds a
page, so the four levels of QUEUE_LEVEL add up to at most 127, the usable
pages, and one channel alone can hold all the frames that wait. Frames that
the reader has already taken are not counted. With the uplink stalled,
frames wait until the pool runs out, and the intakes then truncate the
frames that follow.

DROPS_n counts each frame once, from whichever of these events hit it:
an errored, truncated or over-length fragment, a fragment on channel n of a
frame open on another channel, a frame that starts in a page that
channel n held from a frame dropped that way (see Channel fragments), the
first frame of a context after a core reset, a frame cut in the reader by
an uplink reset, and a frame whose last beat was unread in the uplink FIFO when the uplink side
stopped. A frame of the last kind was already counted in
FRAMES_n and BYTES_n when its last beat entered the FIFO, and it stays
counted there. Frames released by ageing are counted only in AGED_DROPS.

A counter adds an event two clk_core edges after the block's internal event
pulse. Up to three drops of one channel can be counted in one cycle.

AXI4-Lite behaviour
-------------------

* A write is taken in a cycle when s_axil_awvalid and s_axil_wvalid are both
  high and no write response is pending. s_axil_awready and s_axil_wready are
  high in exactly that cycle, so an address waits for its data and the other
  way round.
* A read is taken in a cycle when s_axil_arvalid and s_axil_arready are high.
  Read data is the register's value at that edge.
* One write and one read can be outstanding at once, and they are
  independent.
* wstrb selects the bytes written. For MAX_FRAME the cap applies to all 32
  bits after the strobes are merged with the old value.
* The mapped addresses are 0x000 to 0x01C, and 0x100 + 0x10 n + {0x0, 0x4,
  0x8} for n = 0 to 3. Any other address answers SLVERR, a write there
  changes nothing and a read returns 0.
* A write to a RO register is ignored and answers OKAY.
* A write to MAX_FRAME, WRR_WEIGHT or AGE_TICK takes effect in the core from
  the clk_core cycle after it is taken. A new WRR weight applies to the turn
  in progress.
* A CONTROL write with wstrb[0] = 1 and wdata[0] = 1 clears FRAMES_n,
  BYTES_n, DROPS_n and AGED_DROPS at the second clk_core edge after the write
  is taken, which is the next clk_cfg edge. A read taken at that edge still
  returns the old count, and a read taken later returns only events counted
  since.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - fragments of one context from two channels
     - Both go to one bank, which grants the older first. Each
       channel's own fragments stay in order, and between the two channels
       the order is the grant order. A frame is kept only while its
       fragments come on one channel, and a fragment from the other channel
       drops it (see Channel fragments). When one context is sent on two
       channels at once, frames are therefore dropped, and a frame can also
       be delivered without its first fragments. For example, if channel 2's
       first fragment of the context's next frame is granted before channel
       1's LF fragment, the frame of channel 1 is dropped, and the next
       frame is dropped as well or delivered without its first fragments.
   * - end-of-fragment operations of two channels on one bank in one cycle
     - The bank grants the one that its intake loaded first, or the lower
       channel's when both were loaded in the same cycle, and the other
       waits a cycle. Its intake holds the operation and holds back its next
       fragment's last slot until it is taken. Nothing is lost.
   * - write slots of several channels in one cycle
     - One is granted by round-robin, plus at most one more whose lanes do
       not overlap. The rest wait, and their FIFOs fill (see the peak burst
       in the specification, section Rates, latency and capacity).
   * - page requests of several intakes in one cycle
     - One page a cycle, by round-robin.
   * - allocation and release in one cycle
     - Both happen, allocation at the head of the free list and the release
       at its tail. When the list is empty (only the anchor left), the
       allocation waits a cycle, and the page that the release puts behind
       the anchor makes the old anchor allocatable.
   * - releases from four banks and the reader in one cycle
     - The four chains enter the release queue, which the reservation keeps
       room for. The reader's page goes straight to the free list, followed
       in the same cycle by the oldest chain in the queue, whole.
   * - failing fragments on every channel while the release queue is busy
     - The crossbar grants no more operations than the queue has room for
       beyond the releases already in the bank pipelines, and gives the
       room to the oldest operations. It grants nothing for one cycle at
       most. The intakes hold their operations, and at 8 Gb/s their FIFOs
       absorb the wait. The reader never waits.
   * - LF operations of several channels in one cycle, on any banks
     - Only the oldest is offered to its bank, where it is granted unless
       an older operation targets the same bank. The others wait, at most
       three cycles each in which all four banks may grant. Nothing is lost,
       and each channel's operations stay in order.
   * - a push and a pop of one channel's only frame in one cycle
     - Both happen. The popped frame leaves, and the pushed frame becomes the
       channel's only frame.
   * - a fragment and an ageing step on one context
     - Both go through the bank in order, each seeing the other. A fragment
       resets the age. If the ageing step releases the frame first, the
       fragment finds DISCARD, its pages are released, and LF returns the
       context to IDLE.
   * - register write and counter update in one cycle
     - The clear wins, and the event is not counted.
   * - rst_cfg_n asserted while a write response is pending
     - The write acts once and its response is dropped. A clear still clears the
       counters at the second clk_core edge after the write was taken. A
       MAX_FRAME, WRR_WEIGHT or AGE_TICK write holds in the core until the
       first clk_cfg edge in the reset, where the reset values take over.
   * - register writes during a core reset
     - Taken and answered as usual. A MAX_FRAME, WRR_WEIGHT or AGE_TICK write
       is kept and applies once the core leaves reset. A clear has no visible
       effect, because the counters are held at 0.
   * - AXI4-Lite write and read in one cycle
     - Independent. A read of the register being written returns the value
       from before the write.
   * - uplink reset and a frame in flight
     - The frame is not delivered. The reader releases its pages and counts
       one drop. Frames wholly in the FIFO are lost and counted. After the
       release the MAC gets the abort beat, which closes the part it had
       taken. Later frames wait in the completion queue and are delivered
       once the uplink runs.
   * - core reset and a frame in flight on the uplink
     - A beat already valid on the port is held until taken. Beats that the
       uplink takes from the FIFO before the reset has crossed to clk_up, up
       to three clk_up edges after the assertion, are still sent, and the
       rest are discarded. If the MAC then has part of the frame, an abort
       beat follows. Counters restart from 0.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - During the reset
     - First access after it
   * - rst_core_n
     - sN_axis_tready low on every channel. The register port works as
       usual and configuration is kept. Register reads return 0 for the
       counters, and STATUS shows contexts ready 0 and uplink running 0.
       The uplink sends no frame, only an abort beat when one is due.
     - A beat waiting on a channel is taken in the cycle after the
       256-cycle context sweep has set STATUS bit 8 (see First transfer
       after reset release). The fragment lands on a STALE context and is
       discarded, and with LF the frame is counted as a drop. The register
       port takes an access at any edge, the first after the release
       included.
   * - rst_up_n
     - m_axis_tvalid low. Channels and registers carry on. STATUS shows
       uplink running 0.
     - The abort beat is offered first, and frames follow once STATUS
       bit 9 is set.
   * - rst_cfg_n
     - s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid and
       s_axil_rvalid low from the assertion, and a pending response is
       dropped. Configuration at reset values from the first clk_cfg edge
       in the reset. Traffic and counters carry on, and no counter is
       cleared by the reset itself.
     - An access waiting at the port is taken as soon as the synchronised
       release allows and sees reset values.

Every clock must keep running after its reset is released.

First transfer after reset release
----------------------------------

Edges are counted on the port's clock from the release of its reset pin,
edge 1 being the first rising edge after it. A port is not ready at any
earlier edge, and it is ready at the edge in the table whether or not a
transfer is offered, so a transfer that waited through the reset is taken
exactly there. For the uplink the edge is the first at which the beat is
valid.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 20 20

   * - Port
     - Reset
     - Clock
     - Functional mode
     - Test mode
   * - s_axil_awready, s_axil_wready, s_axil_arready
     - rst_cfg_n
     - clk_cfg
     - 3
     - 1
   * - sN_axis_tready
     - rst_core_n
     - clk_core
     - 260
     - 258
   * - m_axis_tvalid, abort beat
     - rst_up_n
     - clk_up
     - 4
     - 2
   * - m_axis_tvalid, first frame beat with frames waiting
     - rst_up_n
     - clk_up
     - after STATUS bit 9
     - 13

In functional mode the release passes the domain's two synchroniser flops,
so the domain leaves reset after edge 2. The register port is then ready for
edge 3, and the uplink loads the abort beat at edge 3. In the core the sweep
writes one address of every context bank at each edge from 3 to 258,
contexts_ready rises after edge 258 and tready is registered high at edge
259. Test mode bypasses the synchronisers, which takes two edges off each
figure. A release that comes within a synchroniser flop's recovery time
before edge 1 can be seen one edge later.

The first frame beat waits for the run handshake of the uplink FIFO, which
crosses between clk_core and clk_up through synchronisers, so in functional
mode only its order is fixed. In test mode both sides run on scan_clk and
the handshake takes a fixed number of edges. The up side raises its run flag
at edge 4, the core side sees the link after edge 7 and the reader writes
the first beat into the FIFO at edge 9. The write pointer has crossed after
edge 11, and the port registers load the beat at edge 12. These edges hold
when the reset lost no FIFO beat and cut no frame in the reader. Otherwise the
core side first walks the lost FIFO beats, one an edge, and the reader
releases the frame that the reset cut, so the first frame beat follows that
clean-up and only its order is fixed, as in functional mode.


Test mode
=========

With test_mode = 1 every clock mux selects scan_clk, so the three domains run
on one clock and clk_core, clk_cfg and clk_up are not used. Each reset pin
then acts on its domain directly, on assertion and on release, without the
synchroniser (see First transfer after reset release for the first
transfers that follow). With scan_en = 0 the block otherwise works as in
functional mode at the 20 MHz of scan_clk: registers are read and written
over AXI4-Lite, the channels accept fragments and frames leave on the
uplink, all timed by scan_clk. With scan_en = 1 the scan chains shift and
every clock gate is open, and the block does not operate.

The clock muxes are plain gates and can glitch when test_mode changes, so
test_mode may change only while all three resets are asserted. A reset pin
must rise at least a recovery time away from a rising edge of scan_clk,
because no synchroniser times its release in test mode. MAX_FRAME,
WRR_WEIGHT and AGE_TICK take their reset values at a rising edge of scan_clk
while rst_cfg_n is low, so a cfg reset must span at least one such edge.

A scan test keeps the resets still while the chains shift. With test_mode
high and scan_en low, the tester asserts rst_core_n, rst_cfg_n and rst_up_n,
releases them at a falling edge of scan_clk, and raises scan_en at a later
falling edge. It holds all three resets high for as long as scan_en is high,
and lowers scan_en before it asserts any of them again. The shift-mode
constraints rely on this, so no reset edge is timed in shift mode, and the
scan shift simulation drives this sequence and fails if a reset is low at a
rising edge of scan_clk while scan_en is high.


Figures the testbench checks
============================

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Value
     - Run
   * - uplink payload rate of each of twelve patterns offered at
       8,040 Mb/s. Six run for about 4,000 cycles each: 65-byte frames,
       20/20/25-byte fragments of two interleaved contexts, four interleaved
       contexts with all channels in step in 20-byte fragments (80-byte
       frames), in 16-byte fragments (64-byte frames) and in
       16/16/16/17-byte fragments (65-byte frames), and 20-byte fragments of
       four contexts in 160-byte frames staggered a quarter frame with the
       channels' lane pointers a lane apart. Six run for about 7,000 to
       7,400 cycles each with long frames of 16-byte fragments: 480 bytes on
       channel 0 among 64-byte frames of one fragment, 480 bytes on channels
       0 and 2 in step among 64-byte frames of one fragment and of four,
       576 bytes on channels 0 and 2 with channel 2 half and a quarter of a
       frame behind, among 64-byte frames of four fragments, and 544 bytes
       on all four channels, each a quarter frame behind the one before
     - at least 8,000 Mb/s on every pattern, no drops. The run fails below
       that and prints the slowest as uplink_mbps.
     - test=workload
   * - uplink payload rate of 480-byte frames of 16-byte fragments on
       channel 0 among 16-byte frames of one beat on the others, offered at
       8,040 Mb/s for about 7,400 cycles. The frames are shorter than the
       64 bytes expected, so the rate is not judged.
     - reported as uplink_one_beat_mbps. Every frame of the pattern is
       delivered whole or counted in its channel's DROPS, and FRAMES and
       BYTES rise by exactly the frames and bytes delivered.
     - test=workload
   * - uplink payload rate, 20-byte fragments of four interleaved contexts
       offered at 8,040 Mb/s for about 6,000 cycles, the channels' lane
       pointers a lane apart, in 80-byte and in 200-byte frames staggered a
       quarter frame
     - at least 8,000 Mb/s each, no drops
     - test=interleave, run after test=peak (+and=interleave)
   * - the same in 80-byte frames with all channels in step
     - at least 8,000 Mb/s, no drops, and the uplink carries at least 95%
       of the rate taken in over the window
     - test=interleave, run after test=peak
   * - cycles from the first beat to the first tready low, 65-byte frames at
       full rate on four channels from an aligned start
     - at least 27 (analytic 27, measured 28)
     - test=peak
   * - tready while all four channels send 20-byte fragments of two
       contexts in turn (80-byte frames) at one word a cycle with no header
       gap, in step from an aligned start, 40 frames each
     - high throughout
     - test=peak
   * - frames dropped with the uplink running, 8 Gb/s in, equal weights,
       one channel's 64-byte frames behind three 2,000-byte frames
     - 0
     - test=cq_share, which the bench runs after test=stall
   * - frames dropped with the uplink running, every channel at 2 Gb/s,
       channels 1 to 3 starting a 2,000-byte frame together, then 22
       frames of 64 bytes on every channel, channel 0's from about cycle
       620
     - 0, and all 91 frames delivered
     - test=cq_share
   * - frames behind a stalled uplink, 140 frames of 64 bytes on one
       channel, and 42 frames of one and two pages on three channels
     - The one channel's frames wait until STATUS reads 0 free pages, and
       the rest are truncated and counted. The 42 frames are all
       delivered. In both, QUEUE_LEVEL is at most the frames delivered
       after the stall and at most 13 below them, since the reader holds up
       to eight frames it has taken and the frames of two beats or more
       wholly inside the FIFO
     - test=cq_share
   * - last beat of a frame accepted to its LF operation leaving B3 (a
       completion, a drop or the end of a discarded frame), no contention,
       in frames whose fragments are all 16 bytes or more
     - at most 9 clk_core cycles (measured at most 6)
     - test=latency, and an assertion in ``urm`` during every run
   * - last beat accepted to the frame's first uplink beat, everything
       idle, in frames whose fragments are all 16 bytes or more
     - at most 21 clk_core cycles (measured 19.16 to 19.93, by the clk_up
       crossing's phase). Release 1.0 gave at most 20 (18.7 to 19.9). The
       reader's read register on the page SRAM data adds the cycle.
     - test=latency
   * - eight one-beat frames that wait in the reader together, at every
       position of its frame pointers
     - sent back to back, with at most one idle clk_up cycle among them
       (measured 0)
     - test=latency
   * - first transfer after the release of each reset, functional and
       test mode
     - the edges in First transfer after reset release
     - every run at power-up, test=reset_core, test=reset_up,
       test=reset_cfg, test=reset_writes, test=registers (test mode)
   * - STATUS when idle after traffic, with the last fragment of every
       context an LF fragment (each held page reads one fewer, see
       Registers)
     - 0x0000037B (123 free pages)
     - test=exhaust, test=stall, test=registers (test mode)
   * - tready at 8,000 Mb/s in 16-byte fragments, while a 10-page chain is
       released and the reader frees a page every cycle, and beside ageing
       releases in every bank
     - never low with a beat offered, input at least 7,920 Mb/s
     - test=release_starve (run as test=stall,release_starve), and with
       every channel on one bank test=one_bank_release
   * - tready at full rate with every 16-byte fragment released, channels on
       four banks and on one
     - never low with a beat offered
     - test=release_starve
