=================================
Route-13's clock trees by stage
=================================

Route-13's sign-off found clk_core reaching its sinks 2.266 to 4.594 ns
after the port at ss, against a cap of 3.5 ns and a budget of 3.51 ns with
the derate (Clock trees, in the specification). We followed the earliest
sink, the sink nearest the mean and the latest sink of each clock, and
every SRAM clock pin, back to the port, to see which stage takes the time.

The figures come from ``scripts/clock/clock_stages.tcl`` on route-13's
final database (6_final.odb) with the parasitics that its sign-off
extracted at ss_100C_1v60, the ss Liberty of the cells, the typical SRAM
views and constraints/func.sdc with its 5% derate. Each arrival is the
rising clock edge at the output of the stage's cell, counted from the edge
at the port, so it includes the derate. Figures at SRAM pins rest on the
typical-only SRAM views and are estimates.

::

   DATABASE=.../6_final.odb CORNER=slow SPEF=.../ss_100C_1v60.spef \
     openroad -no_init -no_splash -exit scripts/clock/clock_stages.tcl

   clk_core: 13425 sinks, 2.266 to 4.594 ns, mean 3.285 ns, 3184 later than 3.5 ns
   clk_cfg: 100 sinks, 3.075 to 3.394 ns, mean 3.211 ns, 0 later than 3.5 ns
   clk_up: 201 sinks, 2.809 to 3.136 ns, mean 2.999 ns, 0 later than 3.5 ns

The sink count includes the clock gates and the SRAM pins, so the count
over 3.5 ns differs a little from the flop count elsewhere.

Arrivals by stage
=================

The budget column is the specification's arrival for a clk_core flop behind
a full gate, with the 5% derate applied to every stage so that it compares
with the measured figures. In route-13 a clkbuf_16 stands 10 um after each
mux and drives the trunk, so the specification's mux stage is split here
into the mux and that trunk buffer.

.. list-table:: clk_core at ss, extracted (ns)
   :header-rows: 1

   * - Stage
     - Budget
     - Earliest (bank 3 clk0)
     - Mean (a reader flop)
     - Latest (intake 0 FIFO entry)
   * - port, at the mux input
     - 0.18
     - 0.08
     - 0.08
     - 0.08
   * - mux2_8
     - 
     - 0.39
     - 0.39
     - 0.39
   * - trunk clkbuf_16, 727 um
     - 1.18
     - 0.92
     - 0.92
     - 0.92
   * - quadrant
     - 1.86
     - 1.40
     - 1.44
     - 1.52
   * - pair
     - 2.33
     - 1.88
     - 1.90
     - 2.33
   * - sub-quadrant
     - 2.72
     - 
     - 2.27
     - 3.27
   * - tap
     - 2.99
     - 
     - 2.66
     - 4.02
   * - level A, or the SRAM pin buffer
     - 3.51
     - 2.27
     - 3.29
     - 4.59

.. list-table:: clk_cfg and clk_up at ss, extracted (ns)
   :header-rows: 1

   * - Stage
     - clk_cfg earliest / mean / latest
     - clk_up earliest / mean / latest
   * - mux2_8
     - 0.38
     - 0.38
   * - delay cells (clk_cfg) or first trunk buffer (clk_up)
     - 1.74
     - 0.71
   * - trunk buffer
     - 2.18
     - 1.48
   * - quadrant
     - 2.52 / 2.56 / 2.56
     - 1.94 / 1.94 / 1.96
   * - pair
     - 2.70 / 2.75 / 2.75
     - 2.28 / 2.27 / 2.37
   * - sub-quadrant
     - 2.79 / 2.85 / 2.88
     - 2.52 / 2.54 / 2.67
   * - tap
     - 2.86 / 2.93 / 3.02
     - 2.62 / 2.64 / 2.78
   * - level A
     - 3.07 / 3.21 / 3.39
     - 2.81 / 3.00 / 3.14

.. list-table:: SRAM clock pins at ss, extracted (ns, estimates)
   :header-rows: 1

   * - Pin
     - Branch taken from
     - Net it hangs on
     - Pin buffer
     - Arrival
     - Plan
   * - context bank 0, clk0 / clk1
     - quadrant 0, pair 0
     - 11 loads, 603 fF of wire, 0.95 ns slew
     - 0.55 / 0.56
     - 3.15 / 3.19
     - 2.69
   * - context bank 1, clk0 / clk1
     - quadrant 0, pair 0
     - the same
     - 0.55 / 0.53
     - 3.13 / 3.01
     - 2.69
   * - context bank 2, clk0 / clk1
     - quadrant 1 and 2, pair 0
     - 5 to 6 loads, 221 to 236 fF
     - 0.38 / 0.37
     - 2.29 / 2.27
     - 2.69
   * - context bank 3, clk0 / clk1
     - quadrant 2, pair 0 and 1
     - 5 to 6 loads, 221 to 263 fF
     - 0.37 / 0.39
     - 2.27 / 2.32
     - 2.69
   * - page lane 0, clk0 / clk1
     - quadrant 0, two taps
     - 36 and 10 loads
     - 0.35 / 0.34
     - 3.47 / 3.89
     - 3.29
   * - page lane 1, clk0 / clk1
     - quadrant 0, two taps
     - 10 and 37 loads
     - 0.33 / 0.40
     - 3.80 / 3.54
     - 3.29
   * - page lane 2, clk0 / clk1
     - quadrant 1 and 3, two taps
     - 37 and 36 loads, up to 374 fF
     - 0.33 / 0.50
     - 2.92 / 3.45
     - 3.29
   * - page lane 3, clk0 / clk1
     - quadrant 3, two taps
     - 36 and 37 loads
     - 0.32 / 0.36
     - 2.97 / 3.08
     - 3.29

The plan for the context pins is the schedule's 0.6 ns before the clk_core
mean (2.685 ns), and for the page pins the specification's tap-level
figure.

Where the time goes
===================

The root is inside its budget. The mux takes 0.31 ns and the trunk buffer
0.53 ns with a 0.48 ns slew on the four quadrant inputs, so the quadrant
inputs see the edge at 0.98 ns against 1.18 ns planned. The mean path keeps
to the budget at every stage and ends 0.22 ns early.

The latest path overruns from the pair level down, all in quadrant 0, the
western half of the intakes and the context column:

* The pair cell drives eleven loads where the plan has four: four
  sub-quadrant cells, the four pin buffers of context banks 0 and 1, and
  their wire. Its net carries 603 fF of wire over a box of 1,901 um and
  183 fF of pins, so the cell takes 0.71 ns and the slew at its loads
  reaches 0.87 to 0.98 ns.
* The sub-quadrant cell drives ten taps, because the tap level cut every
  tap again while it spanned over 300 um, and the sparse region by the west
  channels gave many such taps. With 355 fF of wire, 270 fF of pins and a
  0.87 ns input slew, it takes 0.78 ns, 0.41 ns over its budget.
* The tap, 0.70 ns with a 0.70 ns input slew, and the gate, 0.54 ns, carry
  on what the slew above left them.

The pair stage is therefore 0.16 ns late, the sub-quadrant stage 0.55 ns
and the tap 1.03 ns, which is load (the SRAM branches and the cut taps) and
the slew that follows it. Detour adds little. The routed trunk is 725 um
over a 727 um box, the quadrant net 1,707 um over 1,472 um, and the pair
net 2,833 um for its twelve pins over 1,901 um (lengths read from the
database). No repair cell stands on any clock path that we followed.

The same pair net explains the schedule. Banks 0 and 1 take their pins
from it and come 0.33 to 0.51 ns after their plan, with pin buffers at
0.53 to 0.56 ns on a 0.9 ns input slew, while banks 2 and 3 hang on pair
nets with five or six loads and come 0.37 to 0.42 ns before it. The page
pins that miss the cap (lane 0 clk1, lane 1 clk0) hang on taps under the
same overloaded sub-quadrant cell.

clk_cfg and clk_up stay inside the cap. clk_cfg reaches the clk_core mean
only through 1.36 ns of delay cells after its mux, and clk_up spends
1.10 ns in its two trunk buffers, because its mux stands at the east port
and its sinks are centred 1,354 um away.

At the placement estimate on route-13's tree stage database (4_1_clock.odb)
the same script gives the same path as the latest, at 4.168 ns, so this can
be judged at the tree stage.

Not checked
===========

The fast corner was not followed stage by stage on the final database.
