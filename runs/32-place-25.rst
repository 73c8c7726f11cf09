================================================================
Place-25: the completion queue by head page and the FIFO's reset
================================================================

Place-25 is ``make reports`` at 4 threads on commit 3fd0447, the RTL with
row AH's change, the completion queue by head page with its head copies by
slice (row CQ-1, CQ-1.2), the latency check's mend and the uplink FIFO's
clocked reset (row AK). It ran beside route-20's detailed routing. Figures
are the flow's placement estimate at ss with ideal clocks, before any
timing repair, with typical-only SRAM views.

.. image:: placed_place25.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Place-24 (46d61ec)
     - Place-25 (3fd0447)
   * - synthesis
     - 91,342 cells, 757,141 um2
     - 101,865 cells, 844,816 um2
   * - placed cells, taps aside
     -
     - 119,892 (18,392 flops, 25,041 buffers), utilisation 60.2%
   * - clk_core WNS, TNS, failing endpoints
     - -2.009 ns, -44.96 ns, 35
     - -2.846 ns, -40.05 ns, 48
   * - clk_cfg, clk_up
     -
     - +2.244 ns, +2.522 ns

Failing endpoints by class (start -> end, worst slack, count), from the
placed database at ss:

::

  -2.846   4  u_page_pool.head_select[*] -> g_channel[*].u_intake.slot_request
  -2.454   4  u_page_pool.head_select[*] -> g_channel[*].u_intake.requesting
  -2.450   4  u_page_pool.head_select[*] -> g_channel[*].u_intake.cut_now
  -2.394   4  u_page_pool.head_select[*] -> g_channel[*].u_intake.cut_slot
  -0.613   2  u_uplink_reader.meta_page[*] -> u_uplink_reader.meta_q[*]
  -0.435   6  u_completion_queue.u_pending_gate -> u_completion_queue.current_copy[*]
  -0.419   1  rst_cfg_n -> s_axil_wready
  -0.395  18  u_uplink_reader.frame_channel[*] -> u_completion_queue.current_copy[*]
  -0.206   2  u_page_pool.head_select[*] -> u_page_pool.head_select[*]

The pool's head into the intakes' decisions, place-24's new class at
-1.590 ns, now leads at -2.846 ns. Its worst path, into intake 3, runs
through about twenty wire buffers between the pool and the intake, so the
queue's extra 86,000 um2 has pushed the units further apart. The queue's
head copies meet the pop from the reader's frame store and the push
register's gate at -0.4 ns at 24 endpoints, so review finding CQ-1.2 stays
open. The reader's window loop, place-24's leading class, no longer
misses by more than 0.032 ns.

Not run: the timing repair after placement is in the flow but not
reported here, and no tree or route was made. Row PK's change will alter
the intakes and the pool again before the next layout.
