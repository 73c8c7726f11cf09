========================================================
Place-17 to place-20: the reader's loops and the intakes
========================================================

Place-16 (the RTL of release 1.1 so far, commit 1a3a7da) missed the placed
bar by 3.8 ns. Its four worst classes started at the walkers' descriptor
write pointers and ended in the lane fetchers (-4.331 ns into
``lane_ring``), and the next group was the beat plan's loop through the
32:1 descriptor reads (-2.468 ns into ``plan_need``). On the placement both
loops crossed the die: the rings stand at the south edge, the fetchers'
ring flags and the plan beside the read-ahead queues about 1,000 um north,
and each path went north and back in one cycle. Rows AF and AG put both
decisions on flops. The intakes' classes (-2.348 ns from ``op_valid`` into
the slot request, -1.781 ns from ``no_page`` into the decision) were tried
in a third change, which place-18 measured and which was not taken. Rows
AI and AJ followed from place-17's classes and were placed as place-19 and
place-20.

Every run is `make reports` on a clean clone, from synthesis to the
detailed placement, at 5 threads (4 for place-18) beside route-16's router. Figures are placement estimates at ss with ideal clocks,
after the placement's slew repair and before any timing repair.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason (place-16)
     - In
   * - The lane fetchers decide from registered flags: a descriptor present
       at and after the lane's position in each ring, the valid flag, the
       next frame's ring looked up a cycle ahead and a count of reads in
       flight (row AF)
     - descriptor_write into lane_ring -4.331 ns, lane_ring_known -3.608,
       lane_frame -3.012, lane_head -2.681 (28 endpoints)
     - place-17, place-18
   * - The beat plan works on a window of the four descriptors at its
       position, held in flops and loaded from reads addressed by
       registers; the output FIFO's full flag compares the read pointer
       with a registered Gray value (row AG)
     - position_ring into plan_need -2.468 ns (12), page_slot loops -2.462,
       read_gray_at_write into position -1.300
     - place-17, place-18
   * - Operation registers beside the crossbar, the words popped held in
       the intake's decision register, the page writer's own copy of each
       request flop (not taken)
     - op_valid into slot_request -2.348 ns, no_page into the decision
       -1.781, op_valid into B0 -1.453 (113 endpoints)
     - place-18 only
   * - The page writer reads its own copy of each intake's request flop,
       kept apart by the keep attribute (row AI)
     - place-17: slot_request into the merge addresses -2.265 ns
     - place-19, place-20
   * - The beat plan's new position and window load are formed for both
       outcomes of the walker's last-page compare (row AJ)
     - place-17: meta_q into position_page -1.619 ns (24)
     - place-20

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - clk_core WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - place-16
     - 91,065 (748,099 um2)
     - -4.445
     - -270.7
     - 339
   * - place-17
     - 91,657 (754,555 um2)
     - -2.265
     - -112.8
     - 215
   * - place-18
     - 92,528 (762,819 um2)
     - -4.204
     - -336.8
     - 350
   * - place-19 (AF, AG, AI)
     - 91,704 (754,895 um2)
     - -4.751
     - -373.3
     - 412
   * - place-20 (AF, AG, AI, AJ; commit e6ecea3)
     - 91,615 (754,246 um2)
     - -2.972
     - -175.5
     - 231

Place-17's worst classes:

::

  -2.265   3  g_channel[*].u_intake.slot_request/Q -> u_page_writer.g_lane[*].merge_address[*]/D
  -1.619  24  u_uplink_reader.meta_q[*]/Q -> u_uplink_reader.position_page[*]/D
  -0.967  17  g_channel[*].u_intake.no_page/Q -> g_channel[*].u_intake.decision[*]/D
  -0.961  55  u_context_engine.g_bank[*].u_bank.b3_current[*]/Q -> u_page_pool.queue[*]/D
  -0.752   2  g_channel[*].u_intake.op_valid/Q -> g_channel[*].u_intake.slot_request/D
  -0.631  27  g_channel[*].u_intake.op_valid/Q -> u_context_engine.g_bank[*].u_bank.b0_bytes[*]/D

Every fetcher class of place-16 is gone, and so is the plan's loop through
the ring reads. What is left of the reader is the walker's bypass into the
new window (``meta_q`` into ``position_page``), because a descriptor that
the walker writes in the same cycle is taken from the walker, whose
metadata register stands by the pool.

Place-18's worst classes:

::

  -4.109  24  u_uplink_reader.beat_remaining_next[*]/Q -> u_uplink_reader.position_page[*]/D
  -2.115   1  u_uplink_reader.meta_q[*]/Q -> u_uplink_reader.position_frame/D
  -2.088  39  g_channel[*].u_intake.read_pointer[*]/Q -> g_channel[*].u_intake.decision[*]/D
  -1.391  56  u_context_engine.u_crossbar.op[*]/Q -> u_context_engine.g_bank[*].u_bank.b0_bytes[*]/D
  -1.289  36  g_channel[*].u_intake.decision[*]/Q -> g_channel[*].u_intake.decision[*]/D
  -0.242   4  g_channel[*].u_intake.slot_request/Q -> u_page_writer.g_lane[*].merge_address[*]/D

The intake change cleared the request into the writer (-2.265 to -0.242 ns)
but left the operation's path into B0 at -1.391 ns from the new registers,
since the crossbar's grant logic stayed in front of B0, and brought a
deeper decision loop (-2.088 ns from the FIFO read pointer). It also added
a cycle to every operation, which took the last-beat-to-first-uplink-beat
figure to 20.93 of its 21 cycles. It is not taken; only the request copy
comes back, as row AI.

Place-19's and place-20's worst classes:

::

  place-19
  -4.757  35  g_channel[*].u_intake.slot_request/Q -> u_page_writer.g_lane[*].merge_address[*]/D
  -4.307  24  u_uplink_reader.beat_remaining_next[*]/Q -> u_uplink_reader.position_page[*]/D
  -2.319 127  g_channel[*].u_intake.slot_request/Q -> u_page_writer.g_lane[*].merge_data[*]/D
  place-20
  -2.841  24  u_uplink_reader.beat_remaining_next[*]/Q -> u_uplink_reader.position_page[*]/D
  -1.940   4  g_channel[*].u_intake.op[*]/Q -> g_channel[*].u_intake.slot_request/D
  -1.260  44  g_channel[*].u_intake.op[*]/Q -> u_context_engine.g_bank[*].u_bank.b0_bytes[*]/D
  -1.188  12  u_uplink_reader.meta_q[*]/Q -> meta_page[*]/D
  -1.156   5  g_channel[*].u_intake.slot_request/Q -> u_page_writer.g_lane[*].merge_address[*]/D
  -0.847  25  g_channel[*].u_intake.no_page/Q -> g_channel[*].u_intake.decision[*]/D

The spread between these runs is larger than any change among them. The
request into the merge addresses was -2.265 ns on place-17, -4.757 ns on
place-19 with the writer's own request flop, and -1.156 ns on place-20 with
the same flop. The loop through the reader's window
(``beat_remaining_next`` into ``position_page``) was -0.028 ns on place-17
and -4.109, -4.307 and -2.841 ns on the other three, with the same window
RTL. Each time the placer had put the window's registers away from the
plan's logic, so the loop crosses the region whenever the plan is not drawn
together. One placement per RTL is not enough to judge a change of this
size. Rows AI and AJ stay in the RTL, since the bench shows them equal in
function and place-20 is the second best of the four, but neither has a
measured gain of its own. The window loop is the next cause to take up,
either by a region for the beat plan and its window or by a shorter loop.

Not run
=======

No placement went on to the tree. No class table was taken before the
placement's slew repair.
