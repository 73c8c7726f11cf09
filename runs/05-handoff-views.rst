Hand-off views of the first full pass
=====================================

``make handoff THREADS=4`` ran on route-1's final database and GDS, with the
final files marked old (``-o``) so that make left the flow alone. It built
every view into build/urm/handoff/ in 19 min 50 s and the read-back passed at
all three corners. The views are right for route-1 and carry its misses, so
they serve integration trials, not tape-out.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - GDS
     - 518 cells under urm, none empty, 4 of each SRAM placed as in the
       netlist
   * - abstract LEF
     - 2,667.615 x 2,056.63 um, 497 pins, signal shapes 204 west, 162 east,
       129 north, none south, 68 met5 strap ends per supply net,
       obstructions on li1 and met1 to met5
   * - SPEF
     - 87,672 nets at each of the max, nom and min RC corners
   * - SDC
     - func and shift, 283 driving cells left out of each. The shift SDC
       reads on the database with no message and a clean check_setup.
   * - Liberty
     - ss, tt and ff, each 497 pins

Against the flat block as it is signed off, with its OCV derates, the ss
model is off by up to 0.61 ns, because write_timing_model leaves every
derate out. Without derates the model reproduces the flat figures exactly,
for example at ss:

::

   port                 figure               block     model difference   allowed   with OCV
   s0_axis_tdata[0]     setup               -5.253    -5.253    -0.000     0.105     -4.912
   s2_axis_tvalid       setup               -0.784    -0.784    +0.000     0.050     -0.175
   s1_axis_tready       clock_to_output      9.988     9.988    -0.000     0.200     10.487
   m_axis_tready        hold                 1.385     1.385    +0.000     0.050      1.559
   READBACK PASS at ss_100C_1v60

So the read-back compares like with like, without derates, and prints the
derated figure beside it. The integration notes give the chip the margin to
add, which is largest at ss:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output
   * - ss_100C_1v60
     - +0.61 ns
     - +0.40 ns
     - +0.50 ns
   * - tt_025C_1v80
     - +0.33 ns
     - +0.22 ns
     - +0.27 ns
   * - ff_n40C_1v95
     - +0.22 ns
     - +0.15 ns
     - +0.17 ns

The read-back failed on the ff model given as the ss one (all 18 figures,
by 0.17 to 6.55 ns) and on an abstract without the pin s1_axis_tready. The
GDS check failed on a copy with the 32x512 SRAM cell cleared.

Not checked: the SPEF against the sign-off run's own extraction, the models
in shift mode (none is written), and the SDC at chip level.
