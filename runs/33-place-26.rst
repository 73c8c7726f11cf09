==============================================
Place-26: held pages and the one-channel rule
==============================================

Place-26 is ``make reports`` at 6 threads on the RTL of commit 60cbb42:
place-25's RTL with the held pages of row PK (one page a channel kept for
the channel's next fragment of the same context, flushed before a fragment
of another context) and the bank's channel and linked fields. It ran beside
bench and mutant runs. Figures are the flow's placement estimate at ss with
ideal clocks, before any timing repair, with typical-only SRAM views.

.. image:: placed_place26.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Place-25 (3fd0447)
     - Place-26 (60cbb42)
   * - synthesis
     - 101,865 cells, 844,816 um2
     - 107,155 cells, 874,621 um2
   * - placed cells, taps aside
     - 119,892 (18,392 flops, 25,041 buffers), utilisation 60.2%
     - 126,315 (18,690 flops, 26,326 buffers), utilisation 61.0%
   * - clk_core WNS, TNS, failing endpoints
     - -2.846 ns, -40.05 ns, 48
     - -1.674 ns, -182.6 ns, 267
   * - clk_cfg, clk_up
     - +2.244 ns, +2.522 ns
     - +2.336 ns, +2.603 ns

Failing endpoints by class (start -> end, worst slack, count), from the
placed database at ss:

::

  -1.674  18  u_uplink_reader.position[*] -> u_uplink_reader.position_page[*]
  -1.567  48  u_completion_queue.current_copy[*] -> u_uplink_reader.frame_entry[*]
  -1.481  48  frame_channel[*] -> u_completion_queue.current_copy[*]
  -1.448  37  u_uplink_reader.meta_q[*] -> meta_page[*]
  -1.182   6  u_uplink_reader.descriptor_write[*] -> u_uplink_reader.position_page[*]
  -1.143   9  g_channel[*].u_intake.decision[*] -> g_channel[*].u_intake.decision[*]
  -1.136   7  frame_channel[*] -> frame[*]
  -1.072   6  g_channel[*].u_intake.slot_request -> u_page_writer.g_lane[*].merge_address[*]
  -1.007  11  g_channel[*].u_intake.slot_request -> u_page_writer.g_lane[*].merge_data[*]
  -0.595   6  g_channel[*].u_intake.fragment_active -> g_channel[*].u_intake.decision[*]
  -0.476   7  g_channel[*].u_intake.read_pointer[*] -> g_channel[*].u_intake.decision[*]
  -0.375  57  u_context_engine.g_bank[*].u_bank.b3_current[*] -> u_page_pool.queue[*]
  -0.355   2  g_channel[*].u_intake.op_valid -> g_channel[*].u_intake.slot_request
  -0.289   2  g_channel[*].u_intake.spare_valid -> g_channel[*].u_intake.slot_request

The list leaves out the classes into the intakes' requesting copies, which
mirror those into slot_request.

The pool's head into the intakes' decisions, place-25's leading class at
-2.846 ns, no longer misses. The intakes' own classes are the decision
register's loop (-1.143 ns, 9 endpoints), which now also forms the held
page's flags, and the writer's request into its merge registers
(-1.072 ns). The new leaders are units that the change did not touch: the
reader's position into its page select, and the completion queue's head
copies against the reader's frame store, in both directions (96 endpoints,
review finding CQ-1.2). With the intakes grown by about 5,300 cells the
placement moved the reader and the queue apart, and the failing endpoints
rose from 48 to 267.

Not run: the timing repair after placement is in the flow but not
reported here, and no tree or route was made. These figures judge the RTL
before its layout; the placement bar of 5% of the period (-0.64 ns) is
missed by all the classes above -0.64 ns.
