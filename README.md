# Yucamane-URM

Yucamane-URM is the upstream XGEM reassembly and merge block of a
four-wavelength NG-PON2 OLT. It takes delineated XGEM fragments from the four
wavelengths' TC blocks on 32-bit AXI4-Stream inputs, rebuilds each frame in a
shared pool of 128 pages, and sends finished frames to the MAC over one 128-bit
AXI4-Stream uplink on its own clock. It is one flat block, `urm`, on
sky130_fd_sc_hd with eight SRAM macros, running at 77.76 MHz (clk_core),
38.88 MHz (clk_cfg, timed against clk_core) and 78.125 MHz (clk_up,
asynchronous).

![Placed layout, edge-column floorplan (route-2b)](runs/placed_route2.png)

The design is **not signed off**. The last full sign-off run (route-1, on
the first floorplan) gave SIGNOFF FAIL. Since then the last RTL changes of
the second design review went in, the floorplan was redesigned from the
data flow, the clock tree was replaced by a planned one, and CI stops at
global placement. The latest layout runs, route-6 and route-7, ran the RTL
of design review row T. Route-6 reached global routing without overflow
after the tree and its repair, but its detailed route did not converge
(146,491 markers after two passes), as route-5's had not: half of all the
routing tracks of the logic region are in use, with the pool's south half
the hottest, and neither more reserve on met1 and met2 nor a free site
beside every cell gives the detailed router the room. Route-7 drew the
reader's walk loop together after global placement and took setup after
the tree from -2.49 to -0.75 ns at the slow corner. The routing demand has
to fall, which now needs changes to the logic (runs/10). The intake
change of design review row R2, which lifts the workload to 8 Gb/s, came
after these runs, and no layout has run on it yet.
signoff/pending lists every open item with its figure.

## Targets and results

Figures name the run and the commit that made them; runs/runs.rst has the
table of runs and runs/ a record of each.

| target | specification | measured | run |
|---|---|---|---|
| uplink payload rate, slowest workload pattern | at least 8,000 Mb/s | 8,039 Mb/s, every one of the six patterns at 8,039 to 8,044 Mb/s (6,201 before write slots carried the next fragment's start, design review row R2) | bench test=workload on f6ff460, signoff run of bench, mutants and coverage |
| frames dropped with the uplink running, completion queue case | none | 0 (16 before the shared queue) | bench test=stall +cq_share |
| longest crossbar stop, release case | within what the intake FIFOs absorb (2 cycles at 8 Gb/s) | 0 cycles beyond one | bench test=stall,release_starve |
| last word in to completion queue, no contention | at most 9 clk_core cycles | held by an assertion in every run | bench |
| peak burst before tready falls, aligned start | at least 27 cycles (derived) | 28 cycles | bench test=peak |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff mutants on 04422a5 |
| coverage, lines and branches | 90% | 99.3% and 98.8% | signoff coverage on 04422a5 |
| size | planned about 36,000 instances | 82,549 cells, 653,996 um2 at synthesis of this RTL (80,561 and 646,518 um2 before the write slot change of row R2); the specification's unit table replaces the plan | make synth on bdb49d5 |
| outline | frozen at 2,667.615 x 2,056.63 um | held; 47.2% utilisation at the floorplan | route-3, 9054902 |
| global route overflow, usual 0.2 layer reserve | none | 0 after the tree and repair, met1 at 62% and met2 at 55% of their tracks, 50% of all tracks (route-6); 15,566 after three rounds at a density of 0.5 (route-2b) | runs/10, runs/07 |
| setup, slow corner | no negative slack | -0.745 ns (TNS -110 ns) after the tree and its repair at the placement estimate (route-7, walk loop drawn together); -2.807 ns (TNS -372 ns) against the global routes after repair without it (route-6); routed and extracted only on the first floorplan (-9.51 ns, route-1) | runs/10, runs/04 |
| hold, fast corner | no negative slack | +0.051 ns after the tree and 8 hold buffers (route-7); +0.069 ns against the global routes (route-6) | runs/10 |
| insertion delay, clk_core and clk_up | at most 3.5 ns | clk_core 2.27 to 3.55 ns, clk_up 2.56 to 2.91 ns at ss (placement estimate) | route-7, runs/10 |
| skew outside the schedule | at most 0.6 ns | 1.28 ns spread of clk_core at ss (placement estimate) | route-7 |
| context SRAM clocks against their plan | within 0.25 ns of 0.6 ns (ss) and 0.25 ns (ff) early | 0.65 ns early at ss, 0.26 ns at ff (placement estimate) | route-7 |
| clk_cfg against the clk_core mean | within 0.2 ns | +0.008 ns at ss, -0.03 ns at ff (placement estimate) | route-7 |
| hold-buffer area | under 8% of cell area | 8 hold buffers after the tree (route-7); 0.59% routed on the first floorplan (route-1) | runs/10, runs/04 |
| scan shift through every chain | every chain shifts | all 8 chains pass on route-6's netlist after the tree and its repair | route-6, runs/10 |
| no control output unknown after reset | none | passes on route-6's netlist after the tree and its repair, every chain ending on a flop with a reset | route-6, runs/10 |
| static IR drop, fed at the met5 strap ends | 3% per rail | 0.52% on vccd1, 0.48% on vssd1 (estimate, SRAMs at 8 mW each, first floorplan) | route-1 sign-off |
| CI time | about 20 minutes | 18 min 54 s on this machine at the default 8 threads, beside two layout runs | make ci on a clean clone of 9666ef5 |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the Murphi models, the full RTL
with the shared completion queue, the direct page release of row D, register
writes that act once across a reset of either domain, the reader's
24-word read-ahead and write slots that carry the next fragment's start
(row R2), each with its directed test and review rows; the
testbench with twelve runs against the reference model, mutants and
coverage; the constraints for both modes, with chain 7's scan ports timed
against clk_up; the edge-column floorplan with pins in front of the SRAM
channels and planned fanout trees for scan_en and the core reset; the
planned clock structure (gates and leaf buffers directly above the
registers, an inverter H-tree, SRAM branches taken at their planned depth,
clk_cfg sized to the clk_core mean); chains along the clock leaves that end
on flops with a reset; timing and diode repair after global routing, diode
rounds after detailed routing and an ECO stage (`make eco`); the hand-off
views and their read-back (`make handoff`, built so far from route-1); and a
CI that runs in 13 to 19 minutes.

Open, with their figures in signoff/pending:

* Detailed routing. Route-6's global route after the tree and its repair
  ends without overflow at the usual reserve, with half of all tracks in
  use (met1 62%, met2 55%), and the detailed router on those guides left
  146,491 markers after two passes of 25 minutes, most of them met1
  shorts. A free site beside every cell changed nothing against route-5,
  and guides with more reserve on met1 and met2 overflow (runs/09,
  runs/10). The demand of the logic region, hottest over the page pool,
  has to fall: the link table's nine write ports, the read-ahead and the
  walk page copies are the candidates, each an RTL change that needs a
  review first.
* Setup. After the tree and its repair the reader's walk loop no longer
  leads once it is drawn together after global placement (route-7,
  -0.745 ns at the placement estimate); SRAM read data into the reader's
  read-ahead and the banks' B2 registers lead now.
* The clock tree's spread (1.28 ns at the placement estimate) and its
  slowest sinks, 0.05 ns over the insertion cap.
* The completion queue still drops frames in the review's worst burst at
  32 entries (row CQ-1).
* DRC, LVS, antennas, extracted timing, electrical and clock checks of the
  new floorplan, hand-off views of it, and the release 1.0, which waits for
  closure.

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
| `make stitched`, `make clock`, `make route`, `make final`, `make gds` | clock leaves and scan chains, clock trees and timing repair, global and detailed routing, the final database, DEF and netlist, and the GDS |
| `make eco`, then `make final ROUTED=6_1_eco` | an ECO round on the routed database against its own extracted parasitics |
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
| doc/ | specification, interface, design review, integration notes, skew schedule |
| runs/ | run table, run records, layout pictures, congestion maps and report excerpts |
