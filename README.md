# Yucamane-URM

Yucamane-URM is the upstream XGEM reassembly and merge block of a
four-wavelength NG-PON2 OLT. It takes delineated XGEM fragments from the four
wavelengths' TC blocks on 32-bit AXI4-Stream inputs, rebuilds each frame in a
shared pool of 128 pages, and sends finished frames to the MAC over one 128-bit
AXI4-Stream uplink on its own clock. It is one flat block, `urm`, on
sky130_fd_sc_hd with eight SRAM macros, running at 77.76 MHz (clk_core),
38.88 MHz (clk_cfg, timed against clk_core) and 78.125 MHz (clk_up,
asynchronous).

![Routed layout](runs/routed.png)

The design is **not signed off**. The first full pass has gone from the
frozen RTL to a routed GDS and through a full sign-off run in both modes at
every corner, whose verdict is SIGNOFF FAIL. It misses on the clock trees,
routing congestion, antennas, DRC and LVS, and timing. runs/04-first-full-pass.rst says why and what the next run
changes.

## RTL freeze

The RTL is frozen at commit 688e358. Its synthesised netlist has 67,565
standard cells of 525,490 um2 beside 1,901,004 um2 of SRAM. At 45%
utilisation and 1.3:1 that gives a core of 2,647.30 x 2,034.56 um
(5,386,091 um2) and a die of 2,667.615 x 2,056.63 um (5,486,297 um2). After
freeze an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| uplink payload rate, slowest of four sustained patterns | at least 8,000 Mb/s | 6,201 Mb/s, in the in-step four-context pattern that the page write port takes in at 6,220 Mb/s | bench test=workload |
| uplink payload rate, four-context fragments with the channels' lanes apart | at least 8,000 Mb/s | 8,041 and 8,045 Mb/s, no drops | bench test=peak +and=interleave |
| last word in to completion queue, no contention | at most 9 clk_core cycles | held by an assertion in every run | bench |
| peak burst before tready falls, aligned start | at least 27 cycles (derived) | 28 cycles | bench test=peak |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff mutants |
| coverage, lines and branches | 90% | 99.7% and 99.5% | signoff coverage |
| planned size | about 36,000 instances | 67,565 cells at synthesis (CQ_DEPTH 32) | runs/03-second-placement.rst |
| utilisation at the floorplan | 45% at 1.3:1 | 45.0%, 2,667.6 x 2,056.6 um die | runs/03-second-placement.rst |
| setup, slow corner, routed | no negative slack | -9.51 ns on clk_core (1,394 of 19,988 endpoints), -15.66 ns on chain 7's scan input | route-1 sign-off |
| hold, routed | no negative slack | -2.11 ns at ss and -0.81 ns at ff, on scan paths into the page writer's data registers | route-1 sign-off |
| insertion delay, clk_core and clk_up | at most 3.5 ns | clk_core 5.29 to 9.22 ns at ss, clk_up 2.98 ns | route-1, make clock-report |
| skew outside the schedule | at most 0.6 ns | 3.93 ns at ss, 1.62 ns at ff | route-1, make clock-report |
| context SRAM clocks against their plan | within 0.25 ns | +0.05 after the tree, up to +1.25 ns (ss) and +0.47 ns (ff) routed | route-1, runs/clock_schedule.rst |
| hold-buffer area | under 8% of cell area | 504 buffers, 5,040 um2, 0.59% of the standard-cell area | route-1, make clock-report |
| scan shift through every chain | every chain shifts | all 8 pass on the final netlist | route-1, make scan-shift |
| no control output unknown after reset | none | scan_out[0] unknown (chain 0 ends on an unreset flop) | route-1, make xcheck-final |
| static IR drop, fed at the met5 strap ends | 3% per rail | 0.52% on vccd1, 0.48% on vssd1 (estimate, SRAMs at 8 mW each) | route-1 sign-off |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the Murphi models, the full RTL
at full size, the testbench with thirteen tests in twelve runs against the
reference model, mutants and coverage, the constraints for both modes, and a
flow that goes from a clean checkout to GDS and a full sign-off run
(`make signoff`). In the
first full pass these sign-off checks pass: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, power, ir, corners, parasitics, sdc, constrained and
exceptions. The scan shift simulation passes on every chain.

Open, each with its figure in signoff/pending: routing, antenna, drc, lvs,
electrical, slack and clocks, and of the own checks the clock report and the
four-state check. The causes are in
runs/04-first-full-pass.rst. The clock tree balances the registers against
153 clock-gate branches and comes out about twice as deep as planned, the
channel between the SRAM columns overflows and detours the clock and data
nets, antenna repair and the detailed router's repair rounds were left out
to finish the pass, and the functional SDC times chain 7's scan ports
against clk_cfg. The instance count (about twice the plan) also stays open.
Row D of the design review (reservation starvation) is fixed in the RTL
after the first full pass, and the layout figures above predate that
change. Row R2 stays open: the page write port holds 20-byte fragments sent
in step on all four channels to about 6.2 Gb/s, which keeps the workload's
uplink rate below its goal.

The block is timed flat, as one level, so no timing across a hierarchy
applies.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Its own checks (scan shift, clock arrivals and
schedule, four-state netlist, floorplan) cover what the command does not
measure. It also uses Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and rumur for `make model`. The PDK is
sky130A from $PDK_ROOT (sky130_fd_sc_hd and sky130_sram_macros), used in place.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/urm.toml --only lock,design,bench,mutants,coverage`,
the model's self-test, the flow through detailed placement (which fails on an
unconstrained endpoint, an SDC object that matches nothing, an illegal macro or
an unconnected supply pin), `signoff run --early` on the placed database and
the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make placed` | flow stages into build/urm/, one database each |
| `make stitched`, `make clock`, `make route`, `make final`, `make gds` | scan chains, clock trees with the schedule and timing repair, global and detailed routing, the final database, DEF and netlist, and the GDS |
| `make signoff` | everything from a clean checkout to GDS, the full `signoff run signoff/urm.toml`, then the own checks below; fails if either fails |
| `make scan-shift` | scan shift simulation through every chain of the final netlist (own check) |
| `make clock-report` | insertion, skew, schedule and hold-buffer share at each corner of the final database, runs/clock_schedule.rst and the hand-off skew schedule doc/skew_schedule.rst (own check) |
| `make handoff` | the hand-off views of the final database in build/urm/handoff/ (GDS, abstract LEF, netlists, SPEF, SDC by mode, Liberty at ss, tt and ff) and their read-back; doc/integration.rst lists them |
| `make xcheck-final`, `make xcheck NETLIST=...` | four-state Icarus run of the final or a given netlist: no control output unknown after reset (own check) |
| `make reports` | placed timing, size and the layout picture |
| `make check-floorplan` | utilisation, halos, pin sides, orientations and layers of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | lock, design and bench checks of the sign-off command |
| `make model` | the two Murphi models (not in CI) |

Settings: `THREADS` (8), `ROUTE_THREADS` (14, detailed routing only),
`CQ_DEPTH` (32), `BUILD` (build/urm). Results repeat exactly at these thread
counts. A stage is redone when the content of one of its inputs changes, not
its date (scripts/restamp.py keeps the record in the build folder).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `urm` |
| tb/ | the top-level testbench `urm_tb` |
| model/ | the Python reference model and the generator of tests/cases/ |
| protocol/ | Murphi models of the fragment protocol and the bank pipeline |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts for macros, pins, scan replacement and stitching, and the hand-off views (flow/handoff/) |
| scripts/ | own checks (floorplan, scan shift, clock arrivals, four-state netlist), the IR feed-point generator and the stage record |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, skew schedule |
| runs/ | run table, run records, layout picture and report excerpts |
