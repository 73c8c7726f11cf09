First synthesis and the completion queue depth
==============================================

The first synthesis of the full RTL (``make synth``, Yosys with read_slang,
flat, ABC mapped for delay at ss_100C_1v60) was run at the planned queue depth
and at the smallest accepted one. The counts are Yosys's ``stat`` on the mapped
netlist, before scan replacement and placement repair.

.. list-table::
   :header-rows: 1

   * - CQ_DEPTH
     - cells
     - cell area (um2)
     - flops
     - clock gates
   * - 48
     - 69,616
     - 539,085
     - 10,117
     - 169
   * - 32
     - 68,739
     - 523,522
     - 9,613
     - 153

Both are far above the planned 36,000 instances. The buffers that ABC leaves
(1,401 buf_1 and 3,280 clkbuf_1 at 32) account for about 4,700 of them and are
resized or removed in placement repair. The rest is real logic. The largest
units are the page pool (the link table has nine write ports: four intakes,
four banks and the free-list walker), the four intakes and the uplink reader
with its read-ahead queues.

Each 16 queue entries cost about 880 cells, so no depth in the accepted range
comes near 36,000, and 32 comes nearest. CQ_DEPTH is set to 32 (eight frames
per channel on a stalled uplink). The bench passes at 32 with the same figures
as at 48 (uplink 8,038 Mb/s in the workload run).

The outline follows from 45% utilisation of cells and macros. With 0.524 mm2 of
cells and 1.901 mm2 of SRAM the core is about 5.39 mm2. The floorplan stage
computes it from the netlist of each run, and it is fixed at RTL freeze.
