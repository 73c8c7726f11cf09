# Yucamane-URM

Yucamane-URM is the upstream XGEM reassembly and merge block of a
four-wavelength NG-PON2 OLT. It takes delineated XGEM fragments from the four
wavelengths' TC blocks on 32-bit AXI4-Stream inputs, rebuilds each frame in a
shared pool of 128 pages, and sends finished frames to the MAC over one 128-bit
AXI4-Stream uplink on its own clock. It is one flat block, `urm`, on
sky130_fd_sc_hd with eight SRAM macros, running at 77.76 MHz (clk_core),
38.88 MHz (clk_cfg, timed against clk_core) and 78.125 MHz (clk_up,
asynchronous).

![Placed layout](runs/placed.png)

The design is **not signed off**. It is placed, not yet routed: the clock
trees, routing, GDS and a full sign-off run come next.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| uplink payload rate, 65-byte frames and 20/20/25-byte fragments | at least 8,000 Mb/s | 8,038 Mb/s | bench test=workload |
| last word in to completion queue, no contention | at most 9 clk_core cycles | held by an assertion in every run | bench |
| peak burst before tready falls, aligned start | at least 27 cycles (derived) | 28 cycles | bench test=peak |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff mutants |
| coverage, lines and branches | 90% | 99.7% and 99.5% | signoff coverage |
| planned size | about 36,000 instances | 67,565 cells at synthesis (CQ_DEPTH 32) | runs/03-second-placement.rst |
| utilisation at the floorplan | 45% at 1.3:1 | 45.0% at floorplan, 2,666.5 x 2,055.8 um die; 51.1% after placement repair | runs/03-second-placement.rst |
| placed clk_core setup, slow corner | within about 5% of 12.86 ns (WNS -0.64 ns) | -0.216 ns, 1 endpoint (clk_cfg +2.846, clk_up +0.752) | runs/03-second-placement.rst |
| setup and hold at both corners, routed | no negative slack | not run yet | |
| insertion delay, skew, skew schedule | 3.5 ns, 0.6 ns, 0.25 ns | no clock tree yet | |
| static IR drop | 3% per rail | not run yet | |

Figures come from the runs named, on the RTL of commit 688e358 and the flow
of commit f6ce564, and the run table is runs/runs.rst. SRAM timing rests
on the kit's typical-only views, so every SRAM path figure is an estimate.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the Murphi models, the full RTL
at full size, the testbench with twelve runs against the reference
model, mutants and coverage, the constraints for both modes, and the flow
through detailed placement on a designed floorplan.

Open: clock trees with the skew schedule, scan stitching, routing, GDS and a
full sign-off run; the last placed miss (0.216 ns on the uplink reader's
metadata read across the page column); the reservation starvation case (row D
of the design review); the instance count, about twice the plan; and the CI
run time, about 110 minutes, most of it in timing-driven global placement.
Every check that is not met stands in signoff/pending with its reason.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses Yosys (with read_slang), OpenROAD,
Verilator, KLayout and Python 3, and rumur for `make model`. The PDK is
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
| `make reports` | placed timing, size and the layout picture |
| `make check-floorplan` | utilisation, halos, pin sides, orientations and layers of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | lock, design and bench checks of the sign-off command |
| `make model` | the two Murphi models (not in CI) |
| `make xcheck NETLIST=...` | four-state Icarus run of a netlist: no control output unknown after reset (not in CI) |

Settings: `THREADS` (8), `CQ_DEPTH` (32), `BUILD` (build/urm).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `urm` |
| tb/ | the top-level testbench `urm_tb` |
| model/ | the Python reference model and the generator of tests/cases/ |
| protocol/ | Murphi models of the fragment protocol and the bank pipeline |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts for macros, pins and scan |
| scripts/ | the floorplan check and the four-state netlist check |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout picture and report excerpts |
