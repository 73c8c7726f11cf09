========================================
Tree-6: one buffer on the clk_core trunk
========================================

On route-17's global routes clk_core reached its latest sink at 3.929 ns at
ss, against the 3.5 ns cap, with a mean of 3.493 ns (run record Route-17).
The stage table of scripts/clock/clock_stages.tcl on its tree (placement
estimate, ss) shows where the time goes before the H-tree:

::

  stage        cell               out_ns cell_ns wire_ns  pins_fF  wire_fF   box_um   slew   fo  name
  port         -                   0.000       -   0.064     15.1      0.0       43  0.092    1  clk_core
  mux          mux2_8              0.361   0.297   0.000      7.9      2.1       17  0.096    1  u_clock_mux_core.u_mux
  trunk        clkbuf_16           0.671   0.310   0.006      7.9     71.1      454  0.147    1  clock_core_trunk_0
  trunk        clkbuf_16           1.191   0.514   0.026    163.4     80.3      475  0.383    4  clock_core_trunk_1
  quadrant     clkinv_16           1.730   0.514   0.108    124.9    350.7     1538  0.539    4  clock_core_quadrant_0

The plan has one clkbuf_16 after the mux that drives the whole trunk and
the four quadrant inputs. The trunk builder puts a buffer every 900 um at
most, and this placement's trunk is 916 um long, so it got a second
clkbuf_16 half way, 0.51 ns for a stage that the plan does not have. With a
step of 1,000 um the trunk has its one buffer again:

::

  trunk        clkbuf_16           0.902   0.541   0.054    163.4    150.1      918  0.492    4  clock_core_trunk_0
  quadrant     clkinv_16           1.522   0.566   0.108    124.9    350.7     1538  0.547    4  clock_core_quadrant_0

The quadrant inputs see the edge 0.21 ns earlier, with a slew of 0.49 ns,
and the quadrant stage is 0.05 ns slower for it. The clk_up trunk (1,160 um)
and the scan branch to its mux (1,224 um) keep two buffers, and clk_cfg
keeps one.

The tree stage (flow/clock_tree.tcl) was run again on route-17's stitched
placement with only this change, and scripts/clock/clock_report.tcl read
both trees at the placement estimate, before the tree's repair:

.. list-table::
   :header-rows: 1

   * - Item (placement estimate)
     - route-17, ss
     - tree-6, ss
     - tree-6, ff
   * - clk_core sinks, earliest / mean / latest (ns)
     - 2.569 / 3.370 / 3.615
     - 2.365 / 3.166 / 3.412
     - 0.911 / 1.247 / 1.338
   * - skew outside the schedule, clk_core (ns)
     - 0.585
     - 0.585
     - 0.223
   * - context SRAM schedule, worst error (ns)
     - -0.201
     - -0.202
     - -0.086
   * - clk_cfg mean against clk_core (ns)
     - +0.189
     - +0.050
     - -0.049
   * - clock report
     - FAIL (insertion)
     - PASS
     - PASS

The whole of clk_core moves by 0.20 ns and the skew stays, since every
sink passes the same trunk. clk_cfg's delay cells follow the new clk_core
mean. The SRAM figures rest on the typical-only SRAM views and are
estimates.

The tree's repair and the global route stage (flow/clock_repair.tcl and
flow/global_route.tcl, the flow of route-17, at 3 threads) then ran on
tree-6, and the clock report read the repaired global routes:

.. list-table::
   :header-rows: 1

   * - Item (global routes, after the repair)
     - route-17, ss
     - tree-6, ss
     - tree-6, ff
   * - clk_core sinks, earliest / mean / latest (ns)
     - 2.658 / 3.493 / 3.929
     - 2.453 / 3.278 / 3.586
     - 0.945 / 1.289 / 1.419
   * - skew outside the schedule, clk_core (ns)
     - 0.813
     - 0.713
     - 0.278
   * - context SRAM schedule, worst error (ns)
     - -0.235
     - -0.226
     - -0.094
   * - clk_cfg mean against clk_core (ns)
     - +0.188
     - +0.066
     - -0.049
   * - setup after the repair, ss
     - -0.306 / TNS -3.64
     - -0.193 / TNS -1.89
     -
   * - hold after the repair, flow estimate
     - +0.091
     - +0.038
     -
   * - clock report
     - FAIL (insertion, skew)
     - FAIL (insertion 3.586 ns, skew 0.713 ns)
     - PASS

Tree-6 is better than route-17's tree on every item, and the flow takes it.
It still misses the cap by 0.086 ns and the skew by 0.113 ns at ss on
global routes, at the intakes' FIFO entries again, so rows CT-1 and CT-10
stay open. The shift hold step took the same six synchroniser inputs.

Not run
=======

Tree-6 was not routed in detail or extracted.
