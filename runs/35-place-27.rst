=====================================
Place-27: row PK.10's fold, placed
=====================================

Place-27 is ``make reports`` at 8 threads on a clean export of commit
51471d6, whose RTL is that of commit 9e9bacc: place-26's held pages with
row PK.10's mend (a kept page closed at its fragment's end, and a flush
folded into the waiting operation). It ran beside the Murphi models and a
CI run. Figures are the flow's placement estimate at ss with ideal clocks,
before any timing repair, with typical-only SRAM views.

.. image:: placed_place27.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Place-26 (60cbb42)
     - Place-27 (9e9bacc)
   * - synthesis
     - 107,155 cells, 874,621 um2
     - 107,710 cells, 875,538 um2
   * - placed cells, taps aside
     - 126,315 (18,690 flops, 26,326 buffers), utilisation 61.0%
     - 125,749 (18,702 flops, 25,251 buffers), utilisation 60.6%
   * - routability rounds, last weighted congestion, tiles over
     - 1.186, 36.9%
     - 1.175, 36.4%
   * - clk_core WNS, TNS, failing endpoints
     - -1.674 ns, -182.6 ns, 267
     - -1.223 ns, -31.60 ns, 109

Failing endpoints by class (start -> end, worst slack, count), from the
placed database at ss::

  -1.223  21  g_channel[*].u_intake.read_pointer[*] -> g_channel[*].u_intake.decision[*]
  -0.836   6  u_page_pool.close_read_pointer[*] -> u_page_pool.g_meta_slice[*].slice_link[*]
  -0.798   4  u_page_pool.close_read_pointer[*] -> u_page_pool.g_meta_slice[*].slice_link[*] (set flops)
  -0.706   8  u_uplink_reader.plan_valid -> u_uplink_reader.position_page[*]
  -0.668   3  u_page_pool.head_select[*] -> g_channel[*].u_intake.slot_request
  -0.529   3  g_channel[*].u_intake.fragment_active -> g_channel[*].u_intake.decision[*]
  -0.529   8  u_uplink_reader.beat_remaining_next[*] -> u_uplink_reader.position_page[*]
  -0.426  34  frame_channel[*] -> u_completion_queue.current_copy[*]
  -0.336   6  u_completion_queue.current_copy[*] -> u_uplink_reader.frame_entry[*]

The intake's FIFO read pointer into its decision register now leads, at
-1.223 ns against -0.476 ns (7 endpoints) on place-26. The fold adds terms
to that register's next state, which may account for it, but placements of nearly
the same RTL have differed by more than that before (runs/23), so the
change has not been shown to be the cause. The reader's and the queue's
classes that led place-26 fell to -0.706 ns and below, with no change to
either unit.

The placer's own routability estimate ended over capacity as on place-26,
with the same message (``could not reach target``), so row RT holds for
this RTL too. Not run: the tree, the global route and anything after.
