===========================================
Place-28: area mapping in synthesis, placed
===========================================

Place-28 asks whether the mapping alone can give back the size check's
margin and ease the routing of row RT. It is ``make reports`` at 8 threads on
a clean export of commit 4f36086, whose RTL is that of place-27 (commit
9e9bacc), with one change to flow/abc.script: ``map -B 0.9`` replaced by
``amap``, ABC's area mapper. The rest of the script and the flow are as
committed. Figures are the flow's placement estimate at ss with ideal
clocks, before any timing repair, with typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place-27 (``map -B 0.9``)
     - Place-28 (``amap``)
   * - synthesis
     - 107,710 cells, 875,538 um2
     - 88,285 cells, 842,126 um2
   * - placed cells, taps aside
     - 125,749 (25,251 buffers), utilisation 60.6%
     - 106,889 (26,034 buffers), utilisation 59.9%
   * - routability rounds, last weighted congestion, tiles over
     - 1.175, 36.4%
     - 1.157, 35.4%
   * - clk_core WNS, TNS, failing endpoints
     - -1.223 ns, -31.60 ns, 109
     - -38.217 ns, -12,525 ns, 2,015

The area mapper takes 18% of the cells but only 4% of the area, because
it merges the many two-input gates into larger ones, and the placer's
estimate of routing congestion barely moves. It maps without regard to
delay: the worst path, from the pool's head select into an intake's slot
request, runs through 136 cells. So the mapping is not taken, and row RT
still needs the RTL's wire to come down. Not run: the tree, the global
route and anything after.
