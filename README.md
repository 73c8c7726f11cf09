# Yucamane-URM

Yucamane-URM is the upstream XGEM reassembly and merge block of a
four-wavelength NG-PON2 OLT. It takes delineated XGEM fragments from the four
wavelengths' TC blocks on 32-bit AXI4-Stream inputs, rebuilds each frame in a
shared pool of 128 pages, and sends finished frames to the MAC over one 128-bit
AXI4-Stream uplink on its own clock. It is one flat block, `urm`, on
sky130_fd_sc_hd with eight SRAM macros, running at 77.76 MHz (clk_core),
38.88 MHz (clk_cfg, timed against clk_core) and 78.125 MHz (clk_up,
asynchronous).

![Routed layout of route-18, edge-column floorplan](runs/routed_route18.png)

The design is **not signed off**. Release 1.0 (tag v1.0, route-13, release
notes in doc/release_notes.rst) gave SIGNOFF FAIL with setup, the clock
tree, slew and antennas open. The latest sign-off is route-18's (RTL of
commit d8a68d1 with tree-6, no ECO): SIGNOFF FAIL with 25 checks passing,
setup -0.518 ns at ss, hold -0.024 ns at ff and 165 slew pins, with
clk_core reaching its sinks 3.791 ns after the port (runs/29).

The RTL on main has changed since the last routed layout. Row AH's crossbar and intake
change takes the intakes' classes out of the placed report (place-24,
runs/26). The completion queue keeps each waiting frame at its head page,
so no frame is dropped with the uplink running (row CQ-1), at the cost of
about 86,000 um2. The completion-latency check arms on a fragment's first
beat and ends on every outcome of its LF operation. The uplink FIFO forms
its pointers and entry enables only from flops that change at clock edges,
so a reset asserted at an edge cannot write a partly cleared beat or move a
pointer to a code that is neither old nor next (row AK). A non-LF fragment
that ends in a part-filled page now leaves the page with its intake, and the
channel's next fragment of the same context goes on writing in it, so a
frame sent in short fragments on one channel fills its pages (row PK). A
frame's fragments must therefore come on one channel. Two of row PK's four
cases pass; the two with several contexts interleaved on each channel still
lose frames, because each fragment of those still starts a fresh page. A
kept page is closed at its fragment's end, and the flush before another
context folds it into the waiting operation, so traffic that changes
context at every fragment no longer holds the crossbar (row PK.10). The
crossbar and the page writer grant the oldest request first (row XB). None
of these RTL changes has been routed in detail. Route-21 took the
placement of the RTL before row PK.10's mend (place-26) through the clock
tree to the global route, which overflowed by 6,815 in the corner beside
page lane 3, where the reader's read-ahead and the completion queue's
entries lie (runs/34, row RT). The reader and the queue have since given up
about 3% of the cells (read-ahead data without reset, the queue's links
clock-gated, 13-bit byte counts), and the scan chains are stitched in
40 um bands. Route-22, on the RTL of commit 432dd4e, reached the global
route with 209 of overflow at 56.5% of the tracks, none of it in that
corner, and setup at -1.349 ns at the route's estimate (runs/38).
Route-23, on this commit's RTL (that of commit e8dc21c, whose descriptor slots keep
their enable muxes), overflowed by 8,581 at 61.2%, because its placement
packed the uplink FIFO against the page column's middle channel in front
of the uplink pins (runs/39). Detailed routing was not started on either.

On the flow side, tree-7 drives the clk_core trunk's end with eight light
buffers and passes the clock report at ss and ff on its repaired global
routes (runs/27), and the global route stage now completes on row AH's RTL
with tree-7, where route-19 stopped (runs/31). Since route-21 the trunks
route at the default spacing, and the stage goes on with whatever overflow
its congestion iterations leave (runs/34). Release 1.1 is not made.

## Targets and results

Figures name the run and the commit that made them; runs/runs.rst has the
table of runs and runs/ a record of each. Bench figures are from `make
function` on this commit, and layout figures from runs of earlier RTL.

| target | specification | measured | run |
|---|---|---|---|
| uplink payload rate, slowest judged workload pattern | at least 8,000 Mb/s | 8,038 Mb/s over twelve judged patterns, long frames of 16-byte fragments in step, staggered and on four channels included; the one-beat 16-byte-frame pattern, below the interface's 64-byte frames, is reported at 8,040 Mb/s with every lost frame counted | make function |
| frames dropped with the uplink running, completion queue cases | none | 0 in both bursts (91 of 91 frames behind three 2,000-byte frames at 2 Gb/s a channel, row CQ-1) | make function (test=stall +cq_share) |
| completion queue entries | 48 planned, 32 to 64 accepted | 128, one per page, so that no frame is dropped with the uplink running (the requirements' two statements conflict; see row CQ-1) | make function |
| longest crossbar stop, release case | within what the intake FIFOs absorb | 0 cycles beyond one in the bench's run, whose frames pack into held pages and release fewer pages, and 0 with traffic that releases a page a fragment and changes context at nearly every fragment (test=release_alternate: no refusal beside ageing, at 8,000 Mb/s or at full rate; 3 and 2 cycles on commit 60cbb42, row PK.10); with every channel's frames of 16-byte fragments on one bank, in step, beside a chain release and beside ageing, in four lane-pointer rounds, no refusal (test=one_bank_release; up to 167 refused cycles a round before oldest-first grants), but not met with the channels started a few cycles apart: 4 and 7 of 768 such rounds refuse, up to 6 cycles a round, with oldest-first slot grants in the page writer (14 and 7, up to 32 cycles, with its round-robin on commit 06f3e1a; make one-bank-sweep, seeds 1 and 2, row XB) | make function (test=stall,release_starve, test=held_pages,release_alternate and test=ageing,one_bank_release), make one-bank-sweep, seeds 1 and 2 |
| last word in to completion queue, no contention | at most 9 clk_core cycles | held by an assertion in every run, in frames whose fragments are all 16 bytes or more; at most 6 measured | make function |
| legal fragmented traffic whose data fits the pool | no frame lost, the offered rate carried | partly met (row PK): 2,000-byte frames of 16-byte fragments on one channel, 6 of 6 delivered at 1,000 Mb/s (case a), and two channels of 672-byte frames of 16-byte fragments among short frames, none lost at 7,989 Mb/s (case d); not met with four contexts interleaved on every channel: 41 of 228 frames lost at 6,242 Mb/s of 7,990 (case b; 54 at 5,871 Mb/s on commit 9e9bacc and 50 at 6,304 Mb/s on 60cbb42, and 40 to 60 with clk_core between 12.80 and 12.95 ns, 44 to 54 on 60cbb42) and 17 of 272 at 7,428 Mb/s (case c; 7,390 on 9e9bacc) | make function (cases a, d), make open-cases (b, c), seed 1 |
| last beat in to first uplink beat, idle | at most 21 clk_core cycles (20 in release 1.0; the page read register of row V adds one) | 20 at worst | make function (test=latency) |
| peak burst before tready falls, aligned start | at least 27 cycles (derived) | 28 cycles | make function (test=peak) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors (the abort offer, a same-context carry term that nothing reads without the carry and an index bit of the same-context flags) and the page room after a carry in the page, which survived the draw of earlier commits, are listed in the specification as misses | make function |
| coverage, lines and branches | 90% | 99.71% and 99.32% | make function |
| size | planned about 36,000 instances | 104,762 cells, 848,300 um2 at synthesis of commit e8dc21c (the reader's and the queue's reductions and oldest-first slot grants, the RTL of this commit; the size check's ceiling is 108,000); 102,411 cells, 839,272 um2 with the descriptor slots clock-gated as well (commit 58976c1, route-22); 107,714 cells, 875,445 um2 at synthesis of commit 4579ce6 (oldest-first crossbar grants); 107,710 cells, 875,538 um2 at synthesis of commit 9e9bacc (row PK.10's fold); 88,285 cells, 842,126 um2 with ABC's area mapper on 9e9bacc's RTL, not taken (place-28, runs/36); 107,155 cells, 874,621 um2 at synthesis of commit 60cbb42 (place-26, held pages); 101,865 cells, 844,816 um2 at synthesis of commit 3fd0447 (place-25); 102,220 cells, 845,393 um2 with the completion queue by head page and its head copies alone (commit ad4fc87; 102,082 and 843,251 with one head register; 91,342 and 757,141 before it, as placed in place-24; route-17: 91,615 and 754,246; route-13: 88,383 and 698,700); the queue and the rings of 32 descriptors take most of the growth | make synth (place-24) |
| placed timing, ss, ideal clocks, before timing repair | clk_core WNS -0.64 ns or better (5% of the period) | route-23 (e8dc21c, this RTL) -1.622 ns, TNS -104.4, 187 endpoints, led by the same class; route-22 (432dd4e) -3.157 ns, TNS -72.0, 133 endpoints, led by the pool's close_read_pointer into the meta slices' links; place-27 (9e9bacc, row PK.10's fold) -1.223 ns, TNS -31.60, 109 endpoints, led by the intake's FIFO read pointer into its decision register; place-26 (60cbb42, held pages) -1.674 ns, TNS -182.6, 267 endpoints, led by the reader's position into its page select and the completion queue's head copies against the reader's frame store; place-25 (3fd0447, the completion queue by head page and the FIFO's mend) -2.846 ns, TNS -40.05, 48 endpoints, led by the pool's head into the intakes' decisions; place-24 (46d61ec, the RTL before the completion queue by head page, row AH) -2.009 ns, TNS -44.96, 35 endpoints, led by the reader's window loop; route-17 (d8a68d1) -2.972 ns, TNS -175.5, as place-20; place-21 and place-22 (a window-load change not taken) -2.758 and -2.629 ns; place-17 (acfba02) -2.265 ns; route-13 -4.776 ns | runs/39, runs/38, runs/35, runs/33, runs/32, runs/26, runs/25, runs/23, runs/21 |
| setup after the repair against the global routes, ss | no negative slack | route-17 (d8a68d1) -0.306 ns (TNS -3.64), hold +0.091 ns at the estimate; tree-6 on the same placement -0.193 ns (TNS -1.89); route-16 -1.938 ns | runs/25, runs/24 |
| setup, slow corner, extracted | no negative slack | route-18 (d8a68d1, tree-6, no ECO) -0.518 ns (TNS -14.77, 74 endpoints), scan_out[1] -0.215 ns; route-17 (d8a68d1) ECO output -1.324 ns (TNS -28.3, 131 endpoints), its routes before the ECO -0.993 ns (TNS -37.5, 156); route-13 -1.036 ns (902 endpoints) | runs/29, route-17 sign-off, runs/25 |
| hold, extracted | no negative slack | route-18 -0.024 ns at ff (scan_in[4], one endpoint); route-17 ECO output +0.005 ns; before the ECO -0.026 ns at ff on 3 intake FIFO scan inputs; route-13 -0.051 ns | runs/29, route-17 sign-off |
| shift mode | no negative slack | route-18 hold in shift -0.018 ns at ff into the read pointer's synchroniser (review row CT-11.5); route-17 hold in shift passes on the ECO output (the shift hold step took the FIFO synchroniser inputs); resets are not timed because the scan protocol holds them inactive while scan_en is high | route-17 sign-off, constraints/shift.sdc |
| insertion delay, clk_core and clk_up | at most 3.5 ns | route-18 extracted (tree-6): clk_core 3.791 ns at ss, 1.483 ns at ff; tree-7 on repaired global routes 3.058 ns at ss, 1.201 ns at ff; route-17 extracted: clk_core 4.296 ns at ss, 1.684 ns at ff; on global routes at ss tree-6 3.586 ns, route-17 3.929 ns; route-13 extracted 4.594 ns | runs/29, runs/27, runs/25 |
| skew outside the schedule | at most 0.6 ns | route-18 extracted: 0.879 ns at ss, 0.344 ns at ff; tree-7 on repaired global routes 0.388 ns at ss, 0.164 ns at ff; route-17 extracted: 1.086 ns at ss, 0.423 ns at ff; on global routes at ss tree-6 0.713 ns, route-17 0.813 ns; route-13 extracted 1.751 ns | runs/29, runs/27, runs/25 |
| context SRAM clocks against their plan | within 0.25 ns | route-18 extracted -0.304 ns at ss, -0.108 ns at ff; tree-7 on repaired global routes -0.129 ns at ss, -0.044 ns at ff; route-17 extracted -0.379 ns at ss; tree-6 on global routes -0.226 ns at ss, -0.094 ns at ff (estimates) | route-17 clock report, runs/24 |
| clk_cfg against the clk_core mean | within 0.2 ns | route-18 extracted -0.197 ns at ss, -0.132 ns at ff; tree-7 on repaired global routes +0.087 ns at ss, -0.012 ns at ff; route-17 extracted -0.111 ns at ss, -0.070 ns at ff; tree-6 on global routes +0.066 ns at ss | route-17 clock report, runs/24 |
| hold-buffer area | under 8% of cell area | route-17 extracted 0.12%; route-13 0.70% | route-17 clock report |
| global route overflow | none | route-23 (e8dc21c, this RTL) 8,581 after 30 congestion iterations, 61.2% of all tracks, 14.70 m of wire, at the uplink FIFO beside the page column's middle channel; route-22 (432dd4e, the reader's and queue's reductions) 209 after 30 congestion iterations, 56.5% of all tracks, 13.55 m of wire; route-21 (60cbb42, held pages) 6,815 after 30 congestion iterations, 61.2% of all tracks, 14.78 m of wire, half of it over page lane 3's SRAM; route-17 0, 52.2% of all tracks, 12.36 m of wire; tree-6 0 | runs/39, runs/38, runs/34, runs/25, runs/24 |
| detailed routing markers | none | route-18: 10 after its passes; route-17: 25 after 18 passes, 6 after the diode round; route-16: 45 and 11 | runs/25, runs/20 |
| antenna rule | no net over | route-17 none at sign-off (574 after detailed routing, 7 after the diode round, 0 after the antenna pin step); route-13 4 nets | route-17 sign-off, runs/25 |
| slew at ss, limit 0.75 ns | no pin over | route-18 165 pins (worst 1.061 ns), none over their load; route-17 ECO output 420 pins (worst 3.644 ns on a net that the ECO rerouted) and 19 over their load; before the ECO 170 pins, led by clk_core quadrant 0; route-13 134 pins | route-17 sign-off |
| DRC, the kit's deck; LVS | none; clean | route-17 DRC and LVS clean on the ECO output and on the routes before it; route-13 0 errors, clean | route-17 sign-off |
| scan shift through every chain, with the resets held | every chain shifts | route-18's final netlist, all 8 chains pass, and route-17's (ECO output); the four-state check passes too | make signoff own checks |
| static IR drop, fed at the met5 strap ends | 3% per rail | route-13 0.50% on vccd1, 0.51% on vssd1 (estimate) | route-13 sign-off |
| CI time | about 20 minutes | 21 min 21 s on a clean clone of commit a198fce, beside a congestion map; 28 min 17 s on a clean clone of commit 1bc323e, beside two layout runs and a bench run; 19 min 14 s on a clean clone of commit e80d42b, beside the Murphi models; 18 min 58 s on ecc7caf, beside a placement and the models; 8 min 48 s on 1a3a7da | make ci |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the Murphi models, the full RTL
with each change's review row and directed test, the testbench with twelve
runs against the reference model, mutants and coverage, the constraints for
both modes with the scan protocol's resets, the edge-column floorplan, the
planned clock structure, the scan chains, the hand-off views of release 1.0
and a CI that runs in about 20 minutes.

Open, with their figures in signoff/pending and the run records:

* Placed timing misses its bar on every run so far. Rows AF to AJ took
  the walkers' write pointers out of the lane fetchers' decision, put the
  beat plan on a window of flops and shortened the request into the page
  writer. Place-17 to place-22 gave -2.265 to -4.751 ns, and the spread
  between placements of nearly the same RTL is larger than any change
  among them (runs/21, runs/23). The repair against the global routes takes
  route-17's placement to -0.306 ns, led by an intake's operation into its
  slot decision and the request into the writer's merge registers. Row AH's
  fix (flat grants in the crossbar, the pops in the intake's decision
  register) leaves no class from an operation register or no_page on
  place-24, which misses by 2.009 ns (TNS -44.96, 35 endpoints) against
  2.972 ns on route-17's placement. Its worst intake class is new, the
  pool's head into intake 3 at -1.590 ns, and the fix has not been routed
  (runs/26).
* The clock tree: route-18's extracted clk_core (tree-6) reaches
  3.791 ns with 0.879 ns of skew at ss, and context SRAM bank 3 is
  0.304 ns early (ff passes), led by the intakes' FIFO entries (runs/29).
  Tree-7 (row CT-11), now in the flow, drives the trunk's end with eight
  clkbuf_16 and the banks from two roots of their own. On its repaired
  global routes it passes at ss (3.058 ns, skew 0.388 ns) and ff, and it
  has not been routed in detail (runs/27). Rows CT-1 to CT-11 are open.
* The ECO gains nothing once its nets are routed: its changes in the
  crowded regions come back from the incremental global route several
  times their length. The stage now keeps its input unless its extracted
  output is better; on route-17's routes it kept the input (runs/28).
* Setup at sign-off, route-18: -0.518 ns at ss, led by the pool's
  close_read_pointer into the meta slices and the reader's descriptor
  write pointer into position_page; hold misses by 0.024 ns at one scan
  input and by 0.018 ns in shift mode (runs/29).
* Row PK, cases b and c: a channel that interleaves fragments of several
  contexts gets no packing, since an intake holds one page, so such
  traffic still loses frames when its open data would fit the pool.
  `make open-cases` runs them, and they fail. A hold table of several pages
  a channel was specified, reviewed and tried in the RTL, and dropped
  because it starved the page writer (rows PK and PK.5).
* Row RT: the RTL did not route in the frozen outline. Route-21 (runs/34,
  RTL of commit 60cbb42) reached a global route with 6,815 of overflow,
  most of it in the corner beside page lane 3 where the completion queue's
  entries and the reader's read-ahead lie. A routability probe on each of
  its stages (scripts/floorplan/route_probe.tcl) shows that its placement
  routed (12 of overflow at 49.5% of the tracks), and that the clock leaves,
  the scan chains, the trees and above all the repair after the trees,
  whose legalisation moved cells by up to 222 um in that corner, took it
  over. Mapping for area (place-28, runs/36) takes 18% of the cells but
  only 4% of the area and misses clk_core by 38 ns, so it is no cure. Three
  reductions in the reader and the queue that keep every size and rate
  (read-ahead data without reset, the queue's links clock-gated, 13-bit
  byte counts) are now in the RTL, and the scan chains are stitched in
  40 um bands. Route-22 (runs/38, RTL of commit 432dd4e, which also gated
  each descriptor slot) reached the global route with 209 of overflow at
  56.5%, none of it in that corner. A clock gate a descriptor slot split
  into 741 gate copies for 896 flops there, so the slots keep their enable
  muxes. Route-23 (runs/39) laid out that RTL, and its global route
  overflowed by 8,581 at the uplink FIFO, which its placement packed into
  60% of the height that route-22's gave it, against the page column's
  middle channel. So the placement's spread decides between the two, and
  the FIFO's density beside the uplink pins is the next cause to treat
  before another layout.
* Row XB: with every channel's contexts in one bank at 8,000 Mb/s, a
  waiting end-of-fragment operation was passed again and again by later
  ones and tready fell. The crossbar now grants oldest first, and
  test=one_bank_release, in the CI bench, refuses no beat. The page
  writer grants the oldest slot first too. A sweep of the same traffic
  with the channels started up to four cycles apart still refuses beats
  in 4 and 7 of 768 such rounds, up to 6 cycles a round (seeds 1 and 2,
  `make one-bank-sweep`, a listed miss), because the close hold, the older
  operations and the writer's waits can add up to more than an intake's
  FIFO holds.
* The record check fails until a release writes runs/signoff.csv again
  (`signoff run --release`); it holds release 1.0's figures.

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
| `make eco` | the ECO round on the routed database against its own extracted parasitics, which `make final` and `make signoff` build on; its output is extracted again and taken only when setup is better and hold, slew, load and antennas are no worse, and otherwise, or when the round fails, the flow goes on from the routed database; build/urm/reports/eco.txt says which (`make final ROUTED=5_2_route` leaves it out) |
| `make signoff` | everything from a clean checkout to GDS, the full `signoff run signoff/urm.toml`, then the own checks below; fails if either fails |
| `make scan-shift` | scan shift simulation through every chain of the final netlist (own check) |
| `make clock-report` | insertion, skew, schedule and hold-buffer share at each corner of the final database, runs/clock_schedule.rst and the hand-off skew schedule doc/skew_schedule.rst (own check) |
| `make handoff` | the hand-off views of the final database in build/urm/handoff/ (GDS, abstract LEF, netlists, SPEF, SDC by mode, Liberty at ss, tt and ff) and their read-back; doc/integration.rst lists them |
| `make xcheck-final`, `make xcheck NETLIST=...` | four-state Icarus run of the final or a given netlist: no control output unknown after reset (own check) |
| `build/urm/reports/congestion.png` | the global router's congestion map of the repaired placement |
| `make reports` | placed timing, size and the layout picture |
| `make check-floorplan`, `make early` | the floorplan check and `signoff run --early` on the detailed placement (CI gives them the first global placement) |
| `make bench`, `make function` | the sign-off command's lock, design and bench checks, then mutants and coverage too |
| `make open-cases` | the listed misses on the bench that `make bench` builds, each in a run of its own (not in CI): the fragment_pool cases of row PK (b and c fail); `OPEN_TESTS=...` runs whole tests the same way |
| `make one-bank-sweep` | test=one_bank_release's sweep over every lane-pointer arrangement and start offsets, a seed a run (`SWEEP_SEEDS`), about ten minutes each (not in CI); it fails, row XB |
| `make model` | the three Murphi models, the third of row PK's held pages (not in CI) |

Settings: `THREADS` (8), `ROUTE_THREADS` (14, detailed routing only),
`BUILD` (build/urm), `ROUTED` (6_1_eco), `ECO_TIMEOUT` (2h). Results repeat
exactly at these thread counts. A stage is redone when the content of one of
its inputs changes, not its date (scripts/restamp.py keeps the record in the
build folder).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `urm` |
| tb/ | the top-level testbench `urm_tb` and its directed tests |
| model/ | the Python reference model and the generator of tests/cases/ |
| protocol/ | Murphi models of the fragment protocol, the bank pipeline and held pages |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD stages, OpenDB scripts for macros, pins, fanout trees, clock leaves, scan replacement and stitching, and the hand-off views (flow/handoff/) |
| scripts/ | own checks (floorplan, scan shift, clock arrivals, four-state netlist) with their shared gate-level set-up, the unit and congestion measurements with the routability probe and its overflow map, the age order's equivalence proof (scripts/equiv/, run by hand), the IR feed-point generator and the stage record |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, skew schedule, release notes |
| runs/ | run table, run records, layout pictures, congestion maps and report excerpts |
