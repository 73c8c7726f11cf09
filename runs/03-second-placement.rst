Second placement, state table in B2
===================================

The RTL of commit 688e358, with the context state table moved from B1 to B2,
went through the flow of commit f6ce564, with the same settings as the
first placement. Synthesis
gave 67,565 cells (525,490 um2), the floorplan the same outline within a row.

Placed timing at the slow corner (ss_100C_1v60, maximum RC, ideal clocks,
5% derate and 10% on the SRAMs, scan flops and clock gates in)::

    capture clock          WNS (ns)     TNS (ns)    failing
    clk_cfg                   2.846        0.000          0
    clk_core                 -0.216       -0.216          1
    clk_up                    0.752        0.000          0

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - clk_core WNS (ns)
     - -1.160
     - -0.216
   * - clk_core TNS (ns)
     - -13.213
     - -0.216
   * - failing endpoints
     - 27
     - 1
   * - standard cells, taps aside
     - 86,234
     - 84,947
   * - cell area with taps (um2)
     - 851,812
     - 852,898
   * - utilisation after repair (%)
     - 51.1
     - 51.1

The half-cycle path from the context SRAM read data now meets timing with
0.029 ns to spare (dout1[15] of bank 0 at 6.890 ns, through the forward mux
and the 13-bit add, into b2_frame_bytes[12] at 11.749 ns). That margin does
not yet count the planned skew schedule, which moves the context SRAM clocks
about 1 ns early at the slow corner.

The one failing path is now in the uplink reader::

    0.780 v u_uplink_reader.frame_read[0]/Q
    2.664 v _056490_/Y (o221ai_4)            meta_page to the pool
    3.112 .. 4.784   wire31576 .. wire31570  six buf_6 in a row
    5.892 v place20902/X (buf_12)            128:1 metadata read
   10.615 ^ _108716_/Y (a311oi_4)
   11.118 .. 11.808  wire30555 .. wire30552  four buf_6 in a row
                    u_uplink_reader.plan_valid/D
   -0.216   slack (VIOLATED)

The reader sits east of the page column and the pool's link table west of
it, so the page walker's request to the pool and the metadata back each
cross the column, about 700 um both ways, in one cycle. The picture
(placed.png) shows the logic in three bands: intakes and context engine west
of the context column, pool, writer and registers between the columns, and
reader, completion queue and FIFO east of the page column. The next change is
to register the metadata read on the pool side, which costs the walker one
cycle a page and is covered by the descriptor queue's read-ahead, or to move
the walker next to the pool.

The floorplan check (make check-floorplan) passes on this database, with the
note that the scan chains are not stitched yet. It was seen to fail on a copy
in which one page SRAM was turned to R90: six items failed (orientation,
fixed status, column position, two channels and 16,572 cells inside a
keep-out) and it exited with status 1. signoff --early on this database
passes every item it judges (lock, taps, constrained, exceptions, sdc).

After legalisation 68 pins are over the 0.75 ns slew limit, the worst on
page_write_data[102] (1.12 ns), a page memory write data register whose input
crosses the same column. No repair runs after detailed placement yet. The shift mode's constraints check clean on this database. Not
checked in this run: clock tree, hold, routing, congestion and IR.
