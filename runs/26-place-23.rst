==================================================================
Place-23 and place-24: the crossbar's grants and the intake's pops
==================================================================

Route-17's sign-off missed setup at ss by 1.324 ns at 131 endpoints, from an
intake's ``op_valid`` and ``op`` registers into a bank's ``b0_bytes``
(design review row AH). Its placement (slow corner, ideal clocks, before
timing repair) has the same group among its intake classes:

::

  -2.043   4  g_channel[*].u_intake.op[*] -> g_channel[*].u_intake.slot_request
  -2.036   4  g_channel[*].u_intake.op[*] -> g_channel[*].u_intake.requesting
  -1.396   4  g_channel[*].u_intake.op[*] -> u_context_engine.g_bank[*].u_bank.b0_has_pages
  -1.364  46  g_channel[*].u_intake.op[*] -> u_context_engine.g_bank[*].u_bank.b0_bytes[*]
  -1.277  30  g_channel[*].u_intake.op[*] -> context_read_address[*]
  -1.183   6  g_channel[*].u_intake.slot_request -> u_page_writer.g_lane[*].merge_address[*]
  -0.888  30  g_channel[*].u_intake.no_page -> g_channel[*].u_intake.decision[*]

The worst path starts at the LF bit of channel 0's operation (``op[31]``,
y = 120 um) and reaches the crossbar's cells (x 660 to 870 um, y 935 to
1,070 um) over two wire buffers. We asked the timer, for each cell on the
path, which of the crossbar's registers reach it, and that splits the
arbitration as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cells
     - Done at (ns)
     - Logic (registers that join)
   * - 1
     - 1.79
     - valid and LF of the operation
   * - 13
     - 5.30
     - the LF slot's search from the last LF grant, the offers and each
       bank's requests (``last_granted``)
   * - 3
     - 5.95
     - the bank order (``first_bank``)
   * - 9
     - 8.88
     - the count of granted banks against the grant limit, bank by bank
       (``reserved``, ``queue_free_seen``, ``close_hold``)
   * - 5
     - 10.72
     - each bank's round-robin and op_ready (``last_winner``)

Five wire buffers then take op_ready back to the intake (12.25 ns), whose
select of the next decision ends at 13.63 ns against 11.59 ns required.
Into B0 the same logic gave the bank's encoded channel at about 10 ns,
which drove the 4:1 select of 42 bits. The ``no_page`` class lies within
intake 3, 41 cells through the count adders of the words popped, the FIFO
window and the slot decision. So the depth is logic, one decision after
another, and the wire adds about 2.2 ns to it.

Changes
=======

All three keep every grant and every pop in the cycle where it was, and
every bench log is the same as on commit d8a68d1, cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Commit
     - Change
     - Placed in
   * - 1cec18a
     - The crossbar keeps its pointers one-hot and forms the slot holder,
       each bank's round-robin, the room left before each bank and the
       grants as flat sums of products. The engine gives the room as a
       thermometer code. B0 takes the data and address of the operation
       offered to it, without waiting for the room
     - place-23, place-24
   * - 1a273ef
     - The intake's decision register carries the words popped and their
       counts, so ``no_page`` and the count adders leave the decision loop
     - place-24
   * - 46d61ec
     - The count of operations in B0 to B3 is formed for each number of B0
       loads, which only select. Place-23 had missed by 0.354 ns from an
       op register into it
     - place-24

The crossbar's old arbiter stays in its file as a reference for an
assertion that compares every grant, bank channel and next first bank with
it. That assertion and the new ones (one-hot pointers and selects, the room
code, the offered operation at each B0 load, the registered pops) each
fired on a copy of the RTL with one fault put in, run outside the bench
(the first bank's check on a copy whose room was also cut to two grants).
To check the room count where it holds banks back, a copy with the room
cut to one to four grants in turns of eight cycles ran all twelve runs.
Every one ended BENCH PASS with no assertion failing.

Each run is `make placed reports` in a build folder of its own, place-23 at
3 threads and place-24 at 2, beside another layout run. Figures are
placement estimates at ss with ideal clocks, before timing repair.

Synthesis
=========

make synth's netlist, timed at ss with ideal clocks and no wires (arrival
in ns and cells on the path):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - d8a68d1
     - 1cec18a (place-23)
     - 46d61ec (place-24)
   * - op registers into a slot request
     - 7.697 (39)
     - 6.745 (28)
     - 6.698 (28)
   * - op registers into ``op_valid``
     - 7.548 (36)
     - 6.359 (25)
     - 6.024 (25)
   * - op registers into B0
     - 7.846 (40)
     - 5.403 (22)
     - 5.813 (25)
   * - op registers into the context read address
     - 7.885 (37)
     - 4.752 (18)
     - 5.024 (20)
   * - op registers into the crossbar's registers
     - 7.844 (39)
     - 7.016 (28)
     - 6.879 (29)
   * - op registers into ``reserved``
     - 7.802 (42)
     - 7.309 (34)
     - 7.080 (33)
   * - worst path into the slot decision
     - 7.848
     - 7.570
     - 7.320
   * - pool head into a slot request
     - 6.137 (21)
     - 5.874 (19)
     - 6.049 (16)
   * - cells, area
     - 91,615, 754,246 um2
     - 91,701, 755,460 um2
     - 91,342, 757,141 um2

On a synthesis of the crossbar and banks alone the arbitration gains more
(op_ready at 4.45 against 7.06 ns with 0.9 ns of input delay), and of the
intake alone the decision loop goes from 7.09 to 5.79 ns. In the flat
netlist ABC leaves paths off its own critical path with small cells, so
part of that gain does not show there.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - route-17's placement (d8a68d1)
     - -2.972
     - -175.45
     - 231
   * - place-23 (1cec18a)
     - -1.625
     - -49.02
     - 103
   * - place-24 (46d61ec)
     - -2.009
     - -44.96
     - 35

Every class with a negative slack in any of the three (worst slack in ns,
endpoints):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class (start -> end)
     - route-17's placement
     - place-23
     - place-24
   * - ``u_uplink_reader.beat_remaining_next[*] -> u_uplink_reader.position_page[*]``
     - -2.972 (24)
     - -1.625 (24)
     - -2.009 (24)
   * - ``g_channel[*].u_intake.op[*] -> g_channel[*].u_intake.slot_request``
     - -2.043 (4)
     - -1.094 (3)
     - -
   * - ``g_channel[*].u_intake.op[*] -> g_channel[*].u_intake.requesting``
     - -2.036 (4)
     - -0.440 (2)
     - -
   * - ``u_page_pool.head_select[*] -> g_channel[*].u_intake.slot_request``
     - -
     - -
     - -1.590 (3)
   * - ``u_page_pool.head_select[*] -> g_channel[*].u_intake.requesting``
     - -
     - -
     - -1.588 (3)
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.g_bank[*].u_bank.b0_has_pages``
     - -1.396 (4)
     - -
     - -
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.g_bank[*].u_bank.b0_bytes[*]``
     - -1.364 (46)
     - -
     - -
   * - ``g_channel[*].u_intake.op[*] -> context_read_address[*]``
     - -1.277 (30)
     - -
     - -
   * - ``u_uplink_reader.meta_q[*] -> meta_page[*]``
     - -1.211 (12)
     - -
     - -
   * - ``g_channel[*].u_intake.slot_request -> u_page_writer.g_lane[*].merge_address[*]``
     - -1.183 (6)
     - -0.655 (1)
     - -
   * - ``g_channel[*].u_intake.no_page -> g_channel[*].u_intake.decision[*]``
     - -0.888 (30)
     - -1.174 (11)
     - -
   * - ``u_page_pool.head_select[*] -> g_channel[*].u_intake.cut_slot``
     - -
     - -
     - -1.055 (2)
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.g_bank[*].u_bank.b0_errored``
     - -0.881 (4)
     - -
     - -
   * - ``u_page_pool.head_select[*] -> g_channel[*].u_intake.cut_now``
     - -0.055 (1)
     - -
     - -0.845 (3)
   * - ``g_channel[*].u_intake.op[*] -> g_channel[*].u_intake.op_valid``
     - -0.816 (3)
     - -
     - -
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.g_bank[*].u_bank.b0_last_page[*]``
     - -0.795 (23)
     - -
     - -
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.g_bank[*].u_bank.b0_last_fragment``
     - -0.758 (3)
     - -
     - -
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.g_bank[*].u_bank.b0_first_page[*]``
     - -0.708 (22)
     - -
     - -
   * - ``u_uplink_reader.beat_remaining_next[*] -> u_uplink_reader.position[*]``
     - -
     - -0.576 (4)
     - -
   * - ``s3_axis_tkeep[*] -> g_channel[*].u_intake.window[*]``
     - -0.449 (4)
     - -
     - -
   * - ``g_channel[*].u_intake.no_page -> g_channel[*].u_intake.slot_request``
     - -
     - -0.408 (1)
     - -
   * - ``g_channel[*].u_intake.no_page -> g_channel[*].u_intake.requesting``
     - -
     - -0.404 (1)
     - -
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.reserved[*]``
     - -
     - -0.354 (2)
     - -
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.u_crossbar.last_winner[*]``
     - -0.303 (4)
     - -
     - -
   * - ``u_context_engine.g_bank[*].u_bank.b3_current[*] -> u_completion_queue.link[*]``
     - -
     - -0.299 (49)
     - -
   * - ``s1_axis_tkeep[*] -> g_channel[*].u_intake.window[*]``
     - -0.118 (1)
     - -0.283 (1)
     - -
   * - ``u_uplink_reader.beat_remaining_next[*] -> u_uplink_reader.position_ring``
     - -0.271 (1)
     - -
     - -
   * - ``u_page_pool.close_read_pointer[*] -> u_page_pool.g_meta_slice[*].slice_link[*]``
     - -0.163 (4)
     - -0.266 (1)
     - -
   * - ``g_channel[*].u_intake.op[*] -> u_context_engine.u_crossbar.candidate[*]``
     - -0.138 (1)
     - -
     - -
   * - ``u_uplink_reader.beat_remaining_next[*] -> u_uplink_reader.plan_next_build[*]``
     - -
     - -0.119 (2)
     - -
   * - ``s0_axis_tkeep[*] -> g_channel[*].u_intake.window[*]``
     - -
     - -0.075 (1)
     - -

Place-24 has no failing class from an operation register or from
``no_page``, and the request into the writer's merge addresses passes too.
In place-23 the crossbar stood at y 1,360 to 1,470 um, about 1,250 um north
of channel 0's op register, and its logic still took 7.5 ns in 22 small
cells before op_ready, 13 of them before the room count joins (the slot
holder, the offers and their count ahead of each bank). The
classes from the pool's head into intake 3 are new in place-24. Their
logic did not grow (6.05 against 6.14 ns on make synth's netlist), but the
pool's empty flag is formed at y 90 to 650 um there, against y 680 to
1,180 um on route-17's placement, and then runs to intake 3 at y 1,316 um,
through 17 wire buffers. The reader's window loop leads every run and is
untouched here, and its spread (-1.625 to -2.972 ns) is as large as in
place-17 to place-20. So the intake's own classes are gone, but one
placement of each RTL does not tell whether the pool's crossing is a
consequence of the change.

Not run
=======

No run went on to the tree or the routes, so none of the figures is
extracted, and the sign-off figure of row AH was not measured again. The
slot holder and the offers still come before the room count in the
crossbar. A synthesis of the crossbar alone with the room formed for each
bank that the holder may sit at, and for no holder, with the holder's bank
selecting last, gives op_ready at 3.81 against 4.30 ns (0.9 ns of input
delay) for 133 cells more. That form is not in the RTL and was not placed.
