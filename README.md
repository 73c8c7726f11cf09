# Yucamane-URM

Yucamane-URM is the upstream XGEM reassembly and merge block of a
four-wavelength NG-PON2 OLT. It takes delineated XGEM fragments from the four
wavelengths' TC blocks on 32-bit AXI4-Stream inputs, rebuilds each frame in a
shared pool of 128 pages, and sends finished frames to the MAC over one 128-bit
AXI4-Stream uplink on its own clock. It is one flat block, `urm`, on
sky130_fd_sc_hd with eight SRAM macros, running at 77.76 MHz (clk_core),
38.88 MHz (clk_cfg, timed against clk_core) and 78.125 MHz (clk_up,
asynchronous).

![Routed layout, edge-column floorplan (route-10, before diode repair)](runs/routed_route10.png)

The design is **not signed off**. The first full sign-off run (route-1, on
the first floorplan) gave SIGNOFF FAIL. Since then the floorplan was redesigned from the data flow, the clock tree replaced by a
planned one, and the intakes' write slots changed (design review row R2),
which lifts the slowest workload pattern to 8,039 Mb/s. Route-10, on that
RTL, reached global routing without overflow and was the first run on the
new floorplan to route in detail: the router came down from 195,432 markers
to 23 after 14 passes in 1 h 09 min. Routes 5 and 6 had been stopped after
two passes and wrongly read as a routing demand the region cannot carry
(runs/11). A sign-off run on route-10, finished without diodes because the
diode round after detailed routing stops with DRT-1231, passed 20 checks,
and LVS failed only on 6 shorts at the 23 router markers. Open at the top are
setup, led by the reader's walk loop (-5.378 ns extracted at ss), which
drawing the loop together fixes only at the price of 34,654 overflow
(route-9), the diodes for 592 nets, slew, the clock port skew and clock pin
slew, and shift-mode timing into two synchronisers.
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
| size | planned about 36,000 instances | 83,344 cells, 668,586 um2 at synthesis of this RTL (82,549 and 653,996 um2 before the context read register of row H, 80,561 and 646,518 um2 before the write slot change of row R2); the specification's unit table replaces the plan | make synth on e397b59 |
| outline | frozen at 2,667.615 x 2,056.63 um | held; 47.2% utilisation at the floorplan | route-3, 9054902 |
| global route overflow, usual 0.2 layer reserve | none | 0 after the tree and repair, met1 at 62% and met2 at 54% of their tracks, 51% of all tracks (route-10); 34,654 with the walk loop drawn together (route-9) | runs/11 |
| setup, slow corner | no negative slack | -5.378 ns (TNS -807.8 ns, 1,568 endpoints), the reader's walk loop, extracted at ss on route-10 without diodes; -0.533 ns after the tree with the loop drawn together, which overflows the global route (route-9) | route-10 sign-off, runs/11 |
| hold, fast corner | no negative slack | functional mode passes at every corner, by 0.017 ns at ff at the least; shift mode -0.468 ns at ss and -0.256 ns at ff into the asynchronous FIFO's write-pointer synchroniser (route-10 without diodes, extracted) | route-10 sign-off, runs/11 |
| insertion delay, clk_core and clk_up | at most 3.5 ns | clk_core 2.296 to 4.006 ns, clk_up 2.570 to 2.993 ns at ss; 0.891 to 1.527 and 0.982 to 1.149 ns at ff (extracted) | route-10 clock report, runs/11 |
| skew outside the schedule | at most 0.6 ns | clk_core 1.274 ns at ss, 0.468 ns at ff (extracted) | route-10 clock report |
| context SRAM clocks against their plan | within 0.25 ns of 0.6 ns (ss) and 0.2 ns (ff) early | -0.301 to +0.291 ns at ss, within +0.118 ns at ff (extracted, estimate) | route-10 clock report, doc/skew_schedule.rst |
| clk_cfg against the clk_core mean | within 0.2 ns | -0.171 ns at ss, -0.086 ns at ff (extracted) | route-10 clock report |
| hold-buffer area | under 8% of cell area | 0.79%, counting every delay cell (extracted final database) | route-10 clock report |
| scan shift through every chain | every chain shifts | all 8 chains pass on route-10's final netlist | route-10 sign-off, runs/11 |
| no control output unknown after reset | none | passes on route-10's final netlist | route-10 sign-off, runs/11 |
| static IR drop, fed at the met5 strap ends | 3% per rail | 0.42% on vccd1 and on vssd1 (estimate, SRAMs at 8 mW each) | route-10 sign-off |
| CI time | about 20 minutes | 9 min 27 s on this machine at the default 8 threads | make ci on a clean clone of a6cdc22 |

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
views and their read-back (`make handoff`, built from route-10 without
diodes and read back at ss, tt and ff); and a
CI that runs in 9 to 19 minutes.

Open, with their figures in signoff/pending (the run is route-10's
sign-off without diodes unless named):

* Setup. The reader's walk loop leads (-5.378 ns). Drawn together after
  global placement it reached -0.533 ns after the tree, but the global
  route then overflowed by 34,654 around it (route-9), so the flow no
  longer draws it.
* Diodes after detailed routing. The detailed routes break an antenna rule
  on 592 nets; after 1,083 diodes the router, run again on the routed
  database, stops with DRT-1231 on flops' RESET_B pins that it had routed
  itself. `make route` runs that round as written, so `make signoff` from a
  clean checkout is expected to stop there; route-10's sign-off ran on its
  probe's routes, finished without diodes outside the flow (runs/11).
* Routing and LVS: 23 router markers in two spots at the east edge of the
  logic region, which LVS sees as 6 shorts.
* Slew (873 pins over 0.75 ns at ss), clock pin slew at tt (1,902 pins
  over 150 ps), the clk_core port registers' skew (0.634 ns against 0.5 ns),
  scan_out[0]'s functional-mode output budget (-0.306 ns), and shift-mode
  removal and hold into the uplink reset and FIFO pointer synchronisers.
* The clock tree at ss, extracted: clk_core sinks 2.296 to 4.006 ns after
  the port against the 3.5 ns cap, 1.274 ns of skew against 0.6 ns, and a
  context SRAM clock 0.301 ns off its plan (estimate). It passes at ff.
* The completion queue still drops frames in the review's worst burst at
  32 entries (row CQ-1).
* DRC: 2 met1 spacing errors at the router's markers (density not
  checked). The release 1.0 waits for closure.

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
