# Yucamane-URM

Yucamane-URM is the upstream XGEM reassembly and merge block of a
four-wavelength NG-PON2 OLT. It takes delineated XGEM fragments from the four
wavelengths' TC blocks on 32-bit AXI4-Stream inputs, rebuilds each frame in a
shared pool of 128 pages, and sends finished frames to the MAC over one 128-bit
AXI4-Stream uplink on its own clock. It is one flat block, `urm`, on
sky130_fd_sc_hd with eight SRAM macros, running at 77.76 MHz (clk_core),
38.88 MHz (clk_cfg, timed against clk_core) and 78.125 MHz (clk_up,
asynchronous).

![Routed layout of route-13, edge-column floorplan](runs/routed_route13.png)

Release 1.0 is the block as route-13 built it, tagged v1.0, with its release
notes in doc/release_notes.rst. The design is **not signed off**. Route-13
went from an empty build folder through `make signoff` and `make handoff`
with the flow of commit 54662c4 and gave SIGNOFF FAIL: 23 checks pass, DRC
among them, and antenna, electrical, slack and clocks stay open with their
figures in signoff/pending. Routing, LVS and the figure record failed only
against the pending list and runs/signoff.csv of that commit, which still
held route-12's rows and figures: every routing and LVS item passed, and
both files are renewed from route-13. The detailed router ended at 0
markers, the diode round left 4 nets over the antenna rule (541 on
route-12), setup at ss is -1.036 ns, and the clock tree still misses its 3.5
ns cap and the port skew limit at ss. Closure has ended: each open item has
missed three different attempts, which the pending list names, and the
hand-off views are built from route-13. The release bars (`signoff run
signoff/urm.toml --release`) were not run, because the design is not signed
off.

## Targets and results

Figures name the run and the commit that made them; runs/runs.rst has the
table of runs and runs/ a record of each. Route-13's figures come from the
flow of commit 54662c4.

| target | specification | measured | run |
|---|---|---|---|
| uplink payload rate, slowest workload pattern | at least 8,000 Mb/s | 8,038 Mb/s over twelve judged patterns, long frames of 16-byte fragments in step, staggered and on four channels included (design review rows U.3 to U.3.7); the one-beat 16-byte-frame pattern is reported at 7,362 Mb/s | make function on commit c083e4a (not yet a layout run) |
| frames dropped with the uplink running, completion queue case | none | 0 (16 before the shared queue) | route-13 sign-off (bench test=stall +cq_share) |
| longest crossbar stop, release case | within what the intake FIFOs absorb (2 cycles at 8 Gb/s) | 0 cycles beyond one | route-13 sign-off (bench test=stall,release_starve) |
| last word in to completion queue, no contention | at most 9 clk_core cycles | held by an assertion in every run, 9 at most by the specification's count since row H | route-13 sign-off (bench) |
| last beat in to first uplink beat, idle | at most 20 clk_core cycles | 19 cycles measured, 20 at worst | route-13 sign-off (bench test=latency) |
| peak burst before tready falls, aligned start | at least 27 cycles (derived) | 28 cycles | route-13 sign-off (bench test=peak) |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | route-13 sign-off |
| coverage, lines and branches | 90% | 99.50% and 99.03% | route-13 sign-off |
| size | planned about 36,000 instances | 88,375 cells, 698,700 um2 at synthesis; the specification's unit table, made on the RTL before row R2, replaces the plan | route-13 synthesis |
| outline | frozen at 2,667.615 x 2,056.63 um | held | route-13 sign-off (placement) |
| global route overflow, usual 0.2 layer reserve | none | 0 after the tree and repair, 53.9% of all tracks | route-13, runs/13 |
| detailed routing markers | none | 0 after 19 passes, and 0 after each of the diode round's three reruns | route-13, runs/13 |
| antenna rule | no net over | 4 nets (541 on route-12) | route-13 sign-off |
| DRC, the kit's deck | none | 0 errors (density not checked) | route-13 sign-off |
| LVS | clean | clean, 11 of 11 items on a rerun of the check with route-12's pending row removed | route-13 sign-off |
| setup, slow corner | no negative slack | -1.036 ns (TNS -143.8 ns, 902 endpoints), the intakes into the page writer first; scan_out[0] and [1] -0.111 ns against their budget | route-13 sign-off |
| hold | no negative slack | functional mode -0.051 ns at ss, tt and ff on one input path (s0_axis_tkeep[2]); shift mode removal -0.512 ns and hold -0.196 ns at ss into the clk_core reset synchroniser and on that input | route-13 sign-off |
| slew at ss, limit 0.75 ns | no pin over | 134 pins over, worst 0.988 ns on a context SRAM data input (route-12: 447); one SRAM output 0.2 fF over its load limit | route-13 sign-off |
| clock pin slew at tt | at most 150 ps | passes | route-13 sign-off |
| port registers against the clock mean | within 0.5 ns | clk_core 1.246 ns at ss, 0.701 ns at tt | route-13 sign-off |
| insertion delay, clk_core and clk_up | at most 3.5 ns | clk_core 2.266 to 4.594 ns, clk_up 2.809 to 3.136 ns at ss; 0.873 to 1.735 and 1.090 to 1.195 ns at ff (extracted, clk_core an estimate) | route-13 clock report |
| skew outside the schedule | at most 0.6 ns | clk_core 1.751 ns at ss, 0.631 ns at ff | route-13 clock report |
| context SRAM clocks against their plan | within 0.25 ns of 0.6 ns (ss) and 0.2 ns (ff) early | -0.419 to +0.505 ns at ss, -0.139 to +0.188 ns at ff (extracted, estimate) | route-13 clock report, doc/skew_schedule.rst |
| clk_cfg against the clk_core mean | within 0.2 ns | -0.074 ns at ss, -0.064 ns at ff | route-13 clock report |
| hold-buffer area | under 8% of cell area | 0.70%, counting every delay cell | route-13 clock report |
| scan shift through every chain | every chain shifts | all 8 chains pass | route-13 own checks |
| no control output unknown after reset | none | passes | route-13 own checks |
| static IR drop, fed at the met5 strap ends | 3% per rail | 0.50% on vccd1, 0.51% on vssd1 (estimate, 218 mW, SRAMs at 8 mW each) | route-13 sign-off |
| CI time | about 20 minutes | 8 min 10 s on a clean clone of 54662c4, beside a layout run | make ci |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the Murphi models, the full RTL
with the shared completion queue, the direct page release of row D, register
writes that act once across a reset of either domain, the reader's
24-word read-ahead, write slots that carry the next fragment's start (row
R2), the two-cycle page walk with two walkers (rows U to U.2) and the
registered context read (row H), each with its directed test and review
rows; the testbench with twelve runs against the reference model, mutants
and coverage; the constraints for both modes; the edge-column floorplan;
the planned clock structure; chains along the clock leaves that end on
flops with a reset; detailed routing to 0 markers with the diode round
after it, with routing, DRC (the kit's deck) and LVS clean; the hand-off views and their read-back at ss, tt and ff
(`make handoff`, built from route-13); and a CI that runs in 8 to 20
minutes.

Open, with their figures and the attempts that missed them in
signoff/pending (route-13):

* Setup (-1.036 ns at ss), led by the intakes into the page writer and the
  pool's link table, m_axis_tready into the uplink registers and the beat
  builder. The page read register of row V would take the read-ahead
  paths, but with row H it breaks the 20-cycle uplink latency. The ECO
  stage, which make signoff runs, took setup to -0.249 ns by the
  resizer's own estimate on route-13's routes, but its router ended at 6
  markers after 21 passes, so the stage fails there and the final database
  falls back to the routed one (run record ECO-13).
* The clock tree at ss (4.594 ns against the 3.5 ns cap, 1.751 ns of
  skew) and the port registers' skew (1.246 ns), with one input's hold
  (-0.051 ns) on the latest registers.
* Shift mode: removal -0.512 ns into the clk_core reset synchroniser at ss.
  The balance after the global route met the domains by delaying the
  earlier ones, where scan_clk's branch to clk_up's mux should reach it as
  early as the others.
* Slew (134 pins at ss, led by the context SRAM inputs and their clock
  buffers), one SRAM output's load, and 4 nets over the antenna rule.
* The completion queue still drops frames in the review's worst burst at
  32 entries (row CQ-1), and the mix of row U.1 falls short of 8 Gb/s.

The block is timed flat, as one level, so no timing across a hierarchy
applies.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Its own checks (scan shift, clock arrivals and
schedule, four-state netlist, floorplan) cover what the command does not
measure. It also uses Yosys (with read_slang), OpenROAD (its GUI, without a
display, draws the congestion map), Verilator, Icarus Verilog, KLayout and
Python 3, and rumur for `make model`. The PDK is sky130A from $PDK_ROOT
(sky130_fd_sc_hd and sky130_sram_macros), used in place.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/urm.toml --only lock,design,bench,mutants,coverage`,
the model's self-test, the flow through the first global placement with the
fanout trees (which fails on an unconstrained endpoint, an SDC object that
matches nothing, an illegal macro or an unconnected supply pin),
`signoff run --early` on that database and the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place-first`, `make place`, `make placed` | flow stages into build/urm/, one database each |
| `make stitched`, `make clock`, `make route`, `make final`, `make gds` | clock leaves and scan chains, clock trees and timing repair, global and detailed routing with diodes before and after it (when the round after detailed routing stops, the flow goes on without its diodes and build/urm/reports/diode_round.txt says why), the final database, DEF and netlist, and the GDS |
| `make eco` | the ECO round on the routed database against its own extracted parasitics, which `make final` and `make signoff` build on; when it fails, the flow goes on from the routed database and build/urm/reports/eco.txt says why (`make final ROUTED=5_2_route` leaves it out) |
| `make signoff` | everything from a clean checkout to GDS, the full `signoff run signoff/urm.toml`, then the own checks below; fails if either fails |
| `make scan-shift` | scan shift simulation through every chain of the final netlist (own check) |
| `make clock-report` | insertion, skew, schedule and hold-buffer share at each corner of the final database, runs/clock_schedule.rst and the hand-off skew schedule doc/skew_schedule.rst (own check) |
| `make handoff` | the hand-off views of the final database in build/urm/handoff/ (GDS, abstract LEF, netlists, SPEF, SDC by mode, Liberty at ss, tt and ff) and their read-back; doc/integration.rst lists them |
| `make xcheck-final`, `make xcheck NETLIST=...` | four-state Icarus run of the final or a given netlist: no control output unknown after reset (own check) |
| `build/urm/reports/congestion.png` | the global router's congestion map of the repaired placement |
| `make reports` | placed timing, size and the layout picture |
| `make check-floorplan`, `make early` | the floorplan check and `signoff run --early` on the detailed placement (CI gives them the first global placement) |
| `make bench`, `make function` | the sign-off command's lock, design and bench checks, then mutants and coverage too |
| `make model` | the two Murphi models (not in CI) |

Settings: `THREADS` (8), `ROUTE_THREADS` (14, detailed routing only),
`CQ_DEPTH` (32), `BUILD` (build/urm), `ROUTED` (5_2_route). Results repeat
exactly at these thread counts. A stage is redone when the content of one of
its inputs changes, not its date (scripts/restamp.py keeps the record in the
build folder).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `urm` |
| tb/ | the top-level testbench `urm_tb` and its directed tests |
| model/ | the Python reference model and the generator of tests/cases/ |
| protocol/ | Murphi models of the fragment protocol and the bank pipeline |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts for macros, pins, fanout trees, clock leaves, scan replacement and stitching, and the hand-off views (flow/handoff/) |
| scripts/ | own checks (floorplan, scan shift, clock arrivals, four-state netlist) with their shared gate-level set-up, the unit and congestion measurements, the IR feed-point generator and the stage record |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, skew schedule, release notes |
| runs/ | run table, run records, layout pictures, congestion maps and report excerpts |
