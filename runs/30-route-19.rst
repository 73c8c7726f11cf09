=====================================
Route-19: row AH's RTL with tree-7
=====================================

Route-19 is the flow on a clean clone of commit 13087d9: the RTL with row
AH's crossbar and intake change (as place-24) and tree-7's clock
structure. It ran `make clock reports` at 6 threads beside route-18's
diode round and tree-7's global route stage, then the global route stage
at 8 threads on commit 30b6a20, whose flow differs only in the shift hold
step's incremental route. Figures are the flow's own estimates at ss with
typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - Stage (ss, clk_core)
     - Route-18 (d8a68d1, tree-6)
     - Route-19 (row AH, tree-7)
   * - synthesis
     - 91,615 cells, 754,246 um2
     - 91,342 cells, 757,141 um2
   * - placement, ideal clocks, before timing repair
     - -2.972 ns, TNS -175.5
     - -2.009 ns, TNS -44.96, 35 endpoints (as place-24)
   * - clock tree at the placement estimate, slow
     - registers 2.402 / 3.203 / 3.449 ns
     - registers 2.032 / 2.781 / 3.136 ns, context SRAMs 2.032 to 2.211 ns
   * - clock tree at the placement estimate, fast
     - registers 0.924 / 1.260 / 1.351 ns
     - registers 0.773 / 1.088 / 1.235 ns
   * - after the tree and its repair
     - -0.252 ns (TNS -0.50), hold +0.015
     - -0.081 ns (TNS -0.08), hold -0.007

The placement repeats place-24's exactly (-1.968 ns and TNS -46.67 ns
after the placement's own repair in both). Tree-7 on this placement comes
0.42 ns earlier at the mean and 0.31 ns earlier at the latest register
than tree-6 on route-18's, by the same estimate.

The global route stage
======================

The first global route had no overflow (51.30% of the tracks, 12.17 m of
wire), and setup before the repair was -1.232 ns with hold at -0.172 ns.
The repair resized 5,217 cells and reached -0.219 ns (TNS -0.394 ns) with
hold at -0.001 ns. The stage then stopped three times:

.. list-table::
   :header-rows: 1

   * - Attempt (commit)
     - Where it stopped
   * - 1 (30b6a20)
     - GRT-0116 in the repair's incremental route, after GRT-0704 asked
       for an 18% reserve in place of 20%
   * - 2 (36be358, overflow allowed there)
     - GRT-0116 in the shift balance's incremental route, two gcells over
       by one track
   * - 3 (overflow allowed there too)
     - EST-0104 (inconsistent parasitics state) in the shift hold step,
       after it found six synchroniser inputs within 0.2 ns

So 5_1_repaired.odb was not written. The cause of EST-0104 was not traced.
It appeared only after the shift balance's route was allowed to leave its
overflow, so that change is the first suspect (design review row CT-11.2).

Not run
=======

Nothing after the global route stage was run.
