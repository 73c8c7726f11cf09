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

The RTL on main has changed since route-18, and no layout of it has been
routed in detail or signed off. The changes, each with its review row:

* Row AH: flat grants in the crossbar and the pops in the intake's decision
  register take the intakes' classes out of the placed report (place-24,
  runs/26).
* Row CQ-1: the completion queue keeps each waiting frame at its head page,
  so no frame is dropped with the uplink running, at the cost of about
  86,000 um2.
* The completion-latency check arms on a fragment's first beat and ends on
  every outcome of its LF operation.
* Row AK: the uplink FIFO forms its pointers and entry enables only from
  flops that change at clock edges, so a reset asserted at an edge cannot
  write a partly cleared beat or move a pointer to a code that is neither
  old nor next.
* Row PK: a non-LF fragment that ends in a part-filled page keeps it with
  its intake, and a fragment of another context parks it in a table of
  three entries an intake. A later fragment of a parked context brings its
  page back and moves the lane pointer to the page's next position, so the
  fragments of up to four contexts a channel pack into their frames'
  pages. A frame's fragments must therefore come on one channel. All four
  of row PK's cases now deliver every frame in make function. A fifth
  context on a channel still costs a page a round, and while a page is
  parked an end slot carries only the next fragment of its own context.
* Row XB: the crossbar and the page writer grant the oldest request first,
  and the page pool writes two page closes a cycle and holds the crossbar
  only from eleven queued closes. An operation then finds at most two
  older ones, and a fragment's waits add up to at most the eight cycles
  that an intake FIFO absorbs, so tready holds in every offset round of
  the sweep.
* Row RT: the reader's read-ahead data has no reset, the queue's links are
  clock-gated and the byte counts are 13 bits wide.

On the flow side, tree-7 drives the clk_core trunk's end with eight light
buffers and passes the clock report at ss and ff on its repaired global
routes (runs/27). The trunks route at the default spacing, the global route
stage goes on with whatever overflow its congestion iterations leave
(runs/34), and the scan chains are stitched in 40 um bands. ABC now adds no
buffers in synthesis, which keeps this RTL at 103,461 cells against the
size check's 108,000. Route-22 (RTL of commit 432dd4e) reached the global
route with 209 of overflow (runs/38), and route-23 (RTL of commit e8dc21c)
with 8,581, where its placement packed the uplink FIFO against page lane 2
in front of the uplink pins (runs/39). A partial blockage there spread the
FIFO but pressed the completion queue against the north edge, and the probe
after the tree's repair found 20,234 of overflow there (route-24, runs/40).
Route-25 (runs/41) is the layout of commit 217b6fe, whose RTL and flow this
commit keeps. Without ABC's buffers the placer's routability rounds inflate
the cells by 3.9% in place of about a third, and the routability probe
after the tree's repair uses 46% of the tracks with 36 of overflow
(route-23: 59% and 6,441). Route-26, the same without the FIFO's blockage,
gave 25 in that probe, so the blockage no longer decides; the flow keeps it
because route-25 was placed with it. Route-25's setup at the tree repair's
estimate is -0.195 ns and its hold +0.002 ns, though the placed timing
before repair misses by 5.860 ns, because ABC no longer buffers for delay.
Its global route stage routed with no overflow after 30
congestion iterations, at 46.1% of the tracks and 11.44 m of wire. At that
route's estimate setup stood at -2.170 ns before the stage's repair and at
-0.204 ns (TNS -63.1 ns) after its setup pass, led by an intake's decision
register, with hold at +0.014 ns. After the stage's second slew repair
and its incremental route, setup is -0.452 ns (TNS -15.94 ns), led by the
intakes' decision registers, which the parked pages lengthen, hold is
+0.012 ns and 5 pins are over the slew limit, all at the route's
estimate. Detailed routing started from that database, and its first
pass left 192,357 markers, mostly met1 shorts, after 21 minutes, and its
first optimisation pass 137,540; it was in its second when this commit was
made. Route-25 has not been routed in detail or signed off, so
the last layout that finished is still route-18, the layout of commit
c167fb5 (RTL of commit d8a68d1). Release 1.1 is not made.

## Targets and results

Figures name the run and the commit that made them; runs/runs.rst has the
table of runs and runs/ a record of each. Bench figures are from `make
function` on this commit, and layout figures from runs of earlier RTL.

| target | specification | measured | run |
|---|---|---|---|
| uplink payload rate, slowest judged workload pattern | at least 8,000 Mb/s | 8,038 Mb/s over twelve judged patterns, long frames of 16-byte fragments in step, staggered and on four channels included; the one-beat 16-byte-frame pattern, below the interface's 64-byte frames, is reported at 8,040 Mb/s with every lost frame counted | make function |
| frames dropped with the uplink running, completion queue cases | none | 0 in both bursts (91 of 91 frames behind three 2,000-byte frames at 2 Gb/s a channel, row CQ-1) | make function (test=stall +cq_share) |
| completion queue entries | 48 planned, 32 to 64 accepted | 128, one per page, so that no frame is dropped with the uplink running (the requirements' two statements conflict; see row CQ-1) | make function |
| longest crossbar stop, release case | within what the intake FIFOs absorb | no refusal in the bench, whose frames pack into held pages and release fewer pages, nor with traffic that releases a page a fragment and changes context at nearly every fragment (test=release_alternate); with every channel's frames of 16-byte fragments on one bank beside a chain release and beside ageing, no refusal in the four lane-pointer rounds in step nor in 129 rounds with the channels started up to four cycles apart (test=one_bank_release +one_bank_offsets=128; on the RTL of commit 1a8beb5, 2 of those 129 rounds refuse, 11 cycles in all); none in any of the sweep's 2,332 rounds on seeds 1, 2 and 3 (make one-bank-sweep on the RTL of commit 85dacc6; 4 and 7 rounds refused on seeds 1 and 2 before the two close heads); the bound of eight cycles of waits leaves no margin for a crossbar stop in the same cycles (row XB) | make function (test=stall,release_starve, test=held_pages,release_alternate and test=ageing,one_bank_release), make one-bank-sweep |
| last word in to completion queue, no contention | at most 9 clk_core cycles | held by an assertion in every run, in frames whose fragments are all 16 bytes or more; at most 6 measured | make function |
| legal fragmented traffic whose data fits the pool | no frame lost, the offered rate carried | met in row PK's four cases, seed 1: 2,000-byte frames of 16-byte fragments on one channel, 6 of 6 delivered at 1,000 Mb/s (case a); four contexts interleaved on every channel in 20-byte fragments, 228 of 228 frames at 7,981 Mb/s with 7,989 taken in (case b; 41 of 228 lost at 6,242 Mb/s on the RTL of commit 1a8beb5); four contexts of 20 and 28-byte fragments interleaved with equal lane pointers, 272 of 272 at 7,998 Mb/s (case c; 17 lost at 7,428 Mb/s before); two channels of 672-byte frames among short frames, 737 of 737 at 7,989 Mb/s (case d); seeds 2 and 3 of cases b and c give the same on the parked-page RTL alone (make open-cases); a fifth context on a channel still takes a page a round, and test=interleave now holds a beat back in 20, 7 and 28 cycles of its three rounds with its input at 8,040 Mb/s (none before), since an end slot carries another context's words only while nothing is parked | make function (test=fragment_pool, cases a to d, and test=peak +and=interleave) |
| last beat in to first uplink beat, idle | at most 21 clk_core cycles (20 in release 1.0; the page read register of row V adds one) | 20 at worst | make function (test=latency) |
| peak burst before tready falls, aligned start | at least 27 cycles (derived) | 28 cycles | make function (test=peak) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors (an index bit of the same-context flags, a junior term of the crossbar's age order and a bit of the FIFO count in the parked pages' head flag) and the page room after a carry in the page and the abort offer, which survived the draws of earlier commits, are listed in the specification as misses | make function |
| coverage, lines and branches | 90% | 99.32% and 98.54% | make function |
| size | planned about 36,000 instances | 103,461 cells, 853,635 um2 at synthesis of this RTL, ABC adding no buffers (the size check's ceiling is 108,000); 110,842 cells, 885,472 um2 with ABC's buffers; 104,762 cells, 848,300 um2 at synthesis of commit e8dc21c, before parked pages and the two close heads, with ABC's buffers; 107,714 cells, 875,445 um2 at synthesis of commit 4579ce6 (oldest-first crossbar grants); 101,865 cells, 844,816 um2 at synthesis of commit 3fd0447 (place-25); 91,615 and 754,246 on route-17, 88,383 and 698,700 on route-13; the queue and the rings of 32 descriptors take most of the growth | make synth |
| placed timing, ss, ideal clocks, before timing repair | clk_core WNS -0.64 ns or better (5% of the period) | route-25 (217b6fe, this commit's RTL, ABC without buffers) -5.860 ns, TNS -1,543.9, 1,463 endpoints, led by the reader's plan_need into its position_page through nets that ABC no longer buffers; the repair after the tree takes it to -0.195 ns (TNS -5.62) at its estimate; route-24 (e8dc21c with the FIFO's blockage) -1.356 ns after the placement repair; route-23 (e8dc21c) -1.622 ns, TNS -104.4, 187 endpoints, led by the same class; route-22 (432dd4e) -3.157 ns, TNS -72.0, 133 endpoints, led by the pool's close_read_pointer into the meta slices' links; place-27 (9e9bacc, row PK.10's fold) -1.223 ns, TNS -31.60, 109 endpoints, led by the intake's FIFO read pointer into its decision register; place-26 (60cbb42, held pages) -1.674 ns, TNS -182.6, 267 endpoints, led by the reader's position into its page select and the completion queue's head copies against the reader's frame store; place-25 (3fd0447, the completion queue by head page and the FIFO's mend) -2.846 ns, TNS -40.05, 48 endpoints, led by the pool's head into the intakes' decisions; place-24 (46d61ec, the RTL before the completion queue by head page, row AH) -2.009 ns, TNS -44.96, 35 endpoints, led by the reader's window loop; route-17 (d8a68d1) -2.972 ns, TNS -175.5, as place-20; place-21 and place-22 (a window-load change not taken) -2.758 and -2.629 ns; place-17 (acfba02) -2.265 ns; route-13 -4.776 ns | runs/41, runs/40, runs/39, runs/38, runs/35, runs/33, runs/32, runs/26, runs/25, runs/23, runs/21 |
| setup after the repair against the global routes, ss | no negative slack | route-25 (217b6fe, this commit's RTL and flow) -0.452 ns (TNS -15.94), led by the intakes' decision registers, hold +0.012 ns and 5 pins over the slew limit at the estimate; route-17 (d8a68d1) -0.306 ns (TNS -3.64), hold +0.091 ns at the estimate; tree-6 on the same placement -0.193 ns (TNS -1.89); route-16 -1.938 ns | runs/41, runs/25, runs/24 |
| setup, slow corner, extracted | no negative slack | route-18 (d8a68d1, tree-6, no ECO) -0.518 ns (TNS -14.77, 74 endpoints), scan_out[1] -0.215 ns; route-17 (d8a68d1) ECO output -1.324 ns (TNS -28.3, 131 endpoints), its routes before the ECO -0.993 ns (TNS -37.5, 156); route-13 -1.036 ns (902 endpoints) | runs/29, route-17 sign-off, runs/25 |
| hold, extracted | no negative slack | route-18 -0.024 ns at ff (scan_in[4], one endpoint); route-17 ECO output +0.005 ns; before the ECO -0.026 ns at ff on 3 intake FIFO scan inputs; route-13 -0.051 ns | runs/29, route-17 sign-off |
| shift mode | no negative slack | route-18 hold in shift -0.018 ns at ff into the read pointer's synchroniser (review row CT-11.5); route-17 hold in shift passes on the ECO output (the shift hold step took the FIFO synchroniser inputs); resets are not timed because the scan protocol holds them inactive while scan_en is high | route-17 sign-off, constraints/shift.sdc |
| insertion delay, clk_core and clk_up | at most 3.5 ns | route-18 extracted (tree-6): clk_core 3.791 ns at ss, 1.483 ns at ff; tree-7 on repaired global routes 3.058 ns at ss, 1.201 ns at ff; route-17 extracted: clk_core 4.296 ns at ss, 1.684 ns at ff; on global routes at ss tree-6 3.586 ns, route-17 3.929 ns; route-13 extracted 4.594 ns | runs/29, runs/27, runs/25 |
| skew outside the schedule | at most 0.6 ns | route-18 extracted: 0.879 ns at ss, 0.344 ns at ff; tree-7 on repaired global routes 0.388 ns at ss, 0.164 ns at ff; route-17 extracted: 1.086 ns at ss, 0.423 ns at ff; on global routes at ss tree-6 0.713 ns, route-17 0.813 ns; route-13 extracted 1.751 ns | runs/29, runs/27, runs/25 |
| context SRAM clocks against their plan | within 0.25 ns | route-18 extracted -0.304 ns at ss, -0.108 ns at ff; tree-7 on repaired global routes -0.129 ns at ss, -0.044 ns at ff; route-17 extracted -0.379 ns at ss; tree-6 on global routes -0.226 ns at ss, -0.094 ns at ff (estimates) | route-17 clock report, runs/24 |
| clk_cfg against the clk_core mean | within 0.2 ns | route-18 extracted -0.197 ns at ss, -0.132 ns at ff; tree-7 on repaired global routes +0.087 ns at ss, -0.012 ns at ff; route-17 extracted -0.111 ns at ss, -0.070 ns at ff; tree-6 on global routes +0.066 ns at ss | route-17 clock report, runs/24 |
| hold-buffer area | under 8% of cell area | route-17 extracted 0.12%; route-13 0.70% | route-17 clock report |
| global route overflow | none | route-25 (217b6fe, this commit's RTL and flow) 0 after 30 congestion iterations, 46.1% of all tracks, 11.44 m of wire, and 36 in the routability probe after the tree's repair; route-26 (the same without the FIFO's blockage) 25 in that probe; route-24 (e8dc21c with a partial blockage at the FIFO) 20,234 in the routability probe after the tree's repair, 61.55% of all tracks, along the north edge at the completion queue; route-23 (e8dc21c) 8,581 after 30 congestion iterations, 61.2% of all tracks, 14.70 m of wire, at the uplink FIFO beside the page column's middle channel; route-22 (432dd4e, the reader's and queue's reductions) 209 after 30 congestion iterations, 56.5% of all tracks, 13.55 m of wire; route-21 (60cbb42, held pages) 6,815 after 30 congestion iterations, 61.2% of all tracks, 14.78 m of wire, half of it over page lane 3's SRAM; route-17 0, 52.2% of all tracks, 12.36 m of wire; tree-6 0 | runs/41, runs/40, runs/39, runs/38, runs/34, runs/25, runs/24 |
| detailed routing markers | none | route-18: 10 after its passes; route-17: 25 after 18 passes, 6 after the diode round; route-16: 45 and 11 | runs/25, runs/20 |
| antenna rule | no net over | route-17 none at sign-off (574 after detailed routing, 7 after the diode round, 0 after the antenna pin step); route-13 4 nets | route-17 sign-off, runs/25 |
| slew at ss, limit 0.75 ns | no pin over | route-18 165 pins (worst 1.061 ns), none over their load; route-17 ECO output 420 pins (worst 3.644 ns on a net that the ECO rerouted) and 19 over their load; before the ECO 170 pins, led by clk_core quadrant 0; route-13 134 pins | route-17 sign-off |
| DRC, the kit's deck; LVS | none; clean | route-17 DRC and LVS clean on the ECO output and on the routes before it; route-13 0 errors, clean | route-17 sign-off |
| scan shift through every chain, with the resets held | every chain shifts | route-18's final netlist, all 8 chains pass, and route-17's (ECO output); the four-state check passes too | make signoff own checks |
| static IR drop, fed at the met5 strap ends | 3% per rail | route-13 0.50% on vccd1, 0.51% on vssd1 (estimate) | route-13 sign-off |
| CI time | about 20 minutes | 23 min 42 s on a clean clone of commit 9983163, beside detailed routing; 18 min 55 s on a clean clone of commit 217b6fe, beside two layout runs; 21 min 21 s on a clean clone of commit a198fce, beside a congestion map; 28 min 17 s on a clean clone of commit 1bc323e, beside two layout runs and a bench run; 19 min 14 s on a clean clone of commit e80d42b, beside the Murphi models; 18 min 58 s on ecc7caf, beside a placement and the models; 8 min 48 s on 1a3a7da | make ci |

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
  (runs/26). Without ABC's buffers, route-25's placement misses by
  5.860 ns before repair, and the global route stage's repair leaves
  -0.452 ns at its estimate, led by the intakes' decision registers
  (runs/41).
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
* Row PK: with a page parked, the slot that ends a fragment carries the
  next fragment's first words only when they are of its own context, so
  test=interleave, whose four contexts interleave on every channel, now
  holds a beat back in 20, 7 and 28 cycles of its three rounds at
  8,040 Mb/s, where the RTL before parked pages held none back; its rate
  is met. A fifth context on a channel still takes a page a round.
* Row RT: the RTL has not routed in the frozen outline since route-17.
  Route-21 (runs/34) overflowed by 6,815 beside page lane 3, where the
  queue's entries and the reader's read-ahead lie; the routability probe
  (scripts/floorplan/route_probe.tcl) showed that its placement routed and
  that the clock leaves, the scan chains, the trees and above all the
  repair after the trees took it over. Mapping for area (place-28,
  runs/36) takes 18% of the cells but only 4% of the area and misses
  clk_core by 38 ns. After the reader's and the queue's reductions,
  route-22 (runs/38) reached the global route with 209 of overflow, and
  route-23 (runs/39), on nearly the same netlist, with 8,581 at the uplink
  FIFO, which its placement packed against page lane 2. Capping the
  density there (route-24, runs/40) moved the packing to the completion
  queue along the north edge. Route-25 (runs/41), on this RTL synthesised
  without ABC's buffers, reached the global route with no overflow at
  46.1% of the tracks, so the routing has a margin again; its detailed
  routing and sign-off are open.
* Row XB: the offset rounds hold, but the bound of eight cycles of waits
  uses all of an intake FIFO's room, so a crossbar stop or a flush
  operation in the same cycles is not covered by it; no sweep round shows
  one.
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
| `make open-cases` | row PK's fragment_pool cases and whole tests, each in a run of its own on the bench that `make bench` builds (not in CI): `OPEN_CASES` (a and d), `OPEN_TESTS=...`, `OPEN_SEED` |
| `make one-bank-sweep` | test=one_bank_release's sweep over every lane-pointer arrangement and start offsets, a seed a run (`SWEEP_SEEDS`), about ten minutes each (not in CI) |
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
