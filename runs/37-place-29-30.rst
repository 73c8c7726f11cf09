==================================================
Place-29 and place-30: reader and queue reductions
==================================================

These runs measure how much of row RT's wire the reader and the completion
queue can give up while every requirement holds. Place-29 is an unmodified
export of commit 06f3e1a (oldest-first grants), place-30 the same with four
changes that keep every size and rate of the specification. Both are ``make
place`` at 4 threads, and the figures are the flow's placement estimate at
ss with ideal clocks and typical-only SRAM views. The changes are not in
the tree.

* A: no reset on the 96 read-ahead entries of 32 bits and the four lane
  read registers. Every word is written before the builder counts it, and
  a word from an unwritten entry only reaches bytes that the keep mask
  clears, as for the queue entries.
* B: the queue's links clock-gated per page, as its entries are, and the
  two descriptor rings gated per slot, in place of their enable muxes.
* C: the stored byte count of 13 bits in the queue and the frame queue,
  since a kept frame never exceeds 4,096 bytes.
* D: the builder's frame-queue reads shared (no measurable gain).

.. list-table::
   :header-rows: 1

   * - Figure
     - Place-29 (06f3e1a)
     - Place-30 (A to D)
   * - synthesis: cells, flops, clock gates
     - 107,714, 18,688, 359
     - 103,166, 18,537, 551
   * - synthesis: area, connected cell pins
     - 875,445 um2, 379,717
     - 841,160 um2, 361,573
   * - half-perimeter wire, of it reader and queue
     - 7.435 m, 1.614 m and 0.279 m
     - 7.090 m, 1.273 m and 0.240 m
   * - routability rounds, final weighted congestion, tiles over
     - 1.193, 37.1 to 37.4%
     - 1.179, 36.3%
   * - clk_core WNS, failing endpoints
     - -1.486 ns, 143
     - -2.185 ns, 106

The CI bench on place-30's RTL passes 18 of 18 with every run's log equal
to place-29's line for line apart from simulator timing, and a gate-level
run of its synthesised netlist passes from three random starts and from
all ones, which covers the flops without reset. Place-27, whose RTL
differs from place-29's only in the crossbar, gave 1.175 and 7.186 m, so
the spread between runs of one RTL is about as large as the gain. The
worst classes of both runs are the pool into the intakes, and they move
between runs.

The placer's congestion estimate does not decide row RT. Route-3 (runs/08,
80,379 cells) also ended its routability rounds with ``could not reach
target`` and then routed globally without overflow at 51.3% of the tracks,
so the four changes (4.2% of the cells, 4.8% of the pins) have to be
judged at a global route, after the tree. B
turns a choice of the specification around (enable muxes kept for the
clock tree's sake, rows CT), and A changes what a core reset clears, so
both need review before they go in. Other sizes were looked at and
rejected, since each breaks a stated figure: read-ahead of 20 words (17
usable, 17.8 needed), rings below 32 descriptors (16 gave 7,138 to 7,589
Mb/s), a frame queue below 8 (row U.2), fewer queue entries (row CQ-1) and
two head words a lane (row R4). Moving the byte count out of the queue
entry into a frame-end flag per page would take about 3,900 cells more
(estimated from the queue's storage alone, not built). Not run: the tree,
the global route and anything after.
