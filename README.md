# Urbania-WPE

Urbania-WPE is the rolling-shutter warp estimator of a phone camera SoC. It
matches 8x8 blocks of the current quarter-resolution luma frame against the
reference frame around a gyro-predicted offset, turns each accepted match into
two homography equations for its row band, and at frame end solves one
smoothness-regularized system for the eight coefficients of every band. It is
one flat block, `wpe_top`, in ASAP7 at 690 ps (1.45 GHz, SS, 0.63 V, 100 C),
with 45 SRAM macros, built at 8 SAD lanes. The current work is release
1.3.1, release 1.3's function with four faults at the ports repaired: a
frame started on the register defaults after a core reset alone, gyro seeds
paired with the wrong frame after a core reset alone, a seeder that stopped
behind a run of refused frames, and a refused frame that reported the
framing error of the frame before it. The repaired RTL was laid out again
by the flow in release 1.3's slot, with its spares and revision byte. The
figures in this file come from sign-off run 21, `make signoff` in a fresh
clone of commit eadd2db with an empty build folder and HOME, which ended
**SIGNOFF PASS** with all 11 own scripts passing
(runs/25_release_1_3_1.rst), and each names its run. Release 1.3.1 is
commit 54b9a22, whose `make release` in a fresh clone ended SIGNOFF PASS
with the release bars on the same routed DEF. Release 1.3 (98bde9e), 1.2 (9485192), 1.1 and 1.0 stay buildable from their
commits (see their sections).

<img src="doc/layout.png" width="200" alt="routed block: four macro columns, two logic channels, interfaces on the north edge">

## Release 1.3.1

Release 1.3.1 repairs four faults of release 1.3's RTL that legal input
reaches, each shown first by a testbench step that fails on release 1.3
(runs/25_release_1_3_1.rst).

- **Settings at input start.** The front's copy of the settings loads one
  edge after the configuration receiver takes a bundle, so a frame whose
  `tuser` beats waited in the port buffers across a core reset alone started
  on the register defaults, took every later beat and gave no output. No
  frame now starts in the cycle after a take, between frames as after a
  reset. The seeder's first frame after a reset also waits for a
  configuration, a case of the same cause found by the review of the
  specification's changes (row R42 of doc/design_review.rst).
- **Frame pairing.** `wpe_frame_pair` counts gyro frames begun against luma
  frames started, keeps the count through a core reset alone like the port
  buffers, and after such a reset makes the side that passed fewer frames
  drop whole frames, so that both sides pair on the same frame again. Before,
  every frame after such a reset could be matched on another frame's seeds.
- **Seeder behind refused frames.** The luma input waits while it is six
  frames ahead of the gyro side, and the seeder begins a frame only while the
  gyro side is at most one frame ahead. At most seven matcher releases are
  then pending, so the seeder's count of them no longer saturates and loses
  none, however many refused frames go before.
- **Refused frame status.** A refused frame reads 0 in `ST_FRAME` bit 17.

The specification (Input stage, Seeder, Frame sequencing, Resets) and the
interface state the repaired behaviour, with the bounds of the frame pairing
and the rule that a geometry change is committed between frames. The RTL
changes are commits dcf7819 and 5d4307a, and eadd2db moves a declaration
ahead of its use; `ID` still reads 0x57504531.

| Figure | Release 1.3 | Release 1.3.1 | Target | Run |
|---|---|---|---|---|
| setup at SS | +19.0 ps | +31.8 ps | at least +10 ps | sign-off runs 20 and 21 |
| hold at FF (macro pin: estimate), at SS | +4.2 ps, +17.6 ps | +4.0 ps, +8.0 ps | at least 0 | sign-off runs 20 and 21 |
| cell area, spares included | 17,688.1 um2 | 17,855.7 um2 | at most 18,100 | sign-off runs 20 and 21 |
| synthesized cells | 91,235 | 90,701 | | sign-off runs 20 and 21 |
| hold buffers (spares aside) | 2,670 | 2,176 | at most 4,700 | sign-off runs 20 and 21 (check-handoff) |
| SLVT share | 7.4% | 13.1% | at most 16.7% | sign-off runs 20 and 21 (check-handoff) |
| spare cells, area | 1,138 cells, 138.5 um2 (0.78%), two ring clusters | 1,136 cells, 137.7 um2 (0.77%), one ring cluster | 0.5% to 2% of cell area | sign-off runs 20 and 21 (check-handoff) |
| largest distance from a logic cell to a cluster | 19.1 um | 19.2 um | at most 30 um | sign-off runs 20 and 21 (check-handoff) |
| power on the workload at TT (estimate) | 129.05 mW | 128.29 mW | at most 136.0 | sign-off runs 20 and 21 |
| power by class (mW) | registers 24.07, clock tree 8.77, clock gates 0.10, hold buffers 0.21, combinational 7.15, spares 0.09, macros 88.65 | registers 23.36, clock tree 8.47, clock gates 0.12, hold buffers 0.15, combinational 7.46, spares 0.08, macros 88.65 | | power breakdown of each run |
| clock insertion delay at SS, TT, FF | `core_clk` 210.2 ps at SS; TT, FF and `ring_clk` not recorded | `core_clk` 204.0, 155.7, 130.1 ps; `ring_clk` 130.2, 102.3, 87.3 ps | | sign-off runs 20 and 21 (clocks) |
| clock skew at SS; port skew | 23.7 ps; 9.3 ps | 20.3 ps; 7.2 ps | port skew at most 34.5 ps | sign-off runs 20 and 21 |
| static IR drop VDD, VSS (estimate) | 1.55%, 1.28% | 1.54%, 1.25% | at most 3% | sign-off runs 20 and 21 |
| coverage, lines and branches | 99.1%, 97.6% | 99.2%, 97.9% | at least 99.1%, 97.6% | sign-off runs 20 and 21 |
| mutants, all and control | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 | 30 of 30, 20 of 20 | sign-off runs 20 and 21 |
| routed netlist equal to the RTL | proved (exit 0, 51 s) | proved (exit 0, 31 s) | proved | `make equiv` on flow runs 18 and 19 |
| scan shift through every chain | 16 chains, 0 wrong bits | 16 chains (core 1,493 to 1,495 flops, ring 442), 0 wrong bits | | sign-off runs 20 and 21 (scan-sim) |

Exit criteria of release 1.3.1 and the runs that show them:

| Criterion | Result | Run |
|---|---|---|
| each of the four faults shown by a test that fails on release 1.3's RTL | four failing lines, in the sign-off's bench runs and in the four-state simulator | runs/25_release_1_3_1.rst |
| each repair and each new seeder gate undone fails its bench run | 6 of 6 | `make sim-pairing-fault` |
| twelve bench runs pass | 12 of 12 in the sign-off's simulator | sign-off run 21 (bench) |
| routed netlist equal to the RTL | proved (exit 0, 31 s) | `make equiv` on flow run 19 |
| same slot: ports, pins, pin order, outline | 4 of 4 | sign-off run 21 (frozen) |
| release 1.2's goals | 8 of 8 | sign-off run 21 (goals) |
| `make signoff` in a fresh clone: SIGNOFF PASS, own scripts pass | SIGNOFF PASS, 30 checks passed, record 22 of 22; own scripts 11 of 11 | sign-off run 21 |
| `make test` through .ci/run in a fresh clone with an empty HOME | 34 of 34 steps, 16 minutes, same routed DEF | .ci/run on commit c9459f7 |
| `make release` in a fresh clone: SIGNOFF PASS with the release bars, own scripts pass | met, same routed DEF and figures as sign-off run 21 | release run of 1.3.1 (commit 54b9a22) |

Flow run 19 is `make views THREADS=8` on the working checkout at commit
c74b3bf, whose RTL is that of 5d4307a; its routed DEF has MD5
6588cc02ddc52214dddc683645b6eb70, and the build of commit eadd2db, which
moves one declaration ahead of its use, gave the same DEF. It is a new run
of the flow with release 1.3's floorplan, macro places, grid, pins and spare
plan, not an ECO on release 1.3's routed database, so the spare cells and
tie cells are placed anew and the next metal-only change starts from this
layout. The fault tests
of the four-state reset check and of the crossing sweeps now take the
receiver without its ring reset term from a copy of the current RTL, since
release 1.0's copies in release/1.0/rtl/ no longer fit the current module
ports. Those copies stay in the tree, outside the build and CI, and run at
commit 98bde9e (release 1.3).

Release 1.3.1 is commit 54b9a22. `make release THREADS=8` in a fresh clone
of it, with an empty build folder and HOME, rebuilt the same routed DEF and
ended **SIGNOFF PASS** with the release bars, 30 checks passed and all 11
own scripts, in 50 minutes, with sign-off run 21's figures
(runs/25_release_1_3_1.rst).

## Release 1.3

Release 1.3 is commit 98bde9e, rebuilt by `make release` in a fresh clone of
it (runs/24_release_1_3.rst). Its routed DEF, build/wpe/11_eco.def, has MD5
41248f554d1ccd3d2a04245adaab8c1b. It adds what a production block carries
for the change after tape-out, in release 1.2's slot and at its targets.

- **Spare cells.** 54 clusters of 21 LVT cells (four INVx2, two BUFx2, a
  BUFx4f, two NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
  XOR2x1, XNOR2x1, two scan flops and a TIEHI and TIELO cell), placed by
  flow/spares.tcl at the centres of a grid of windows of at most 30 um over
  both channels and the north strip, and two ring-domain scan flops more in
  the two windows beside the ring logic. The mix is derived in the
  specification's floorplan section from the likely metal-only fixes (a term
  in a control condition or enable, a status bit through the ring crossing,
  a register bit with its reset). Inputs are tied to the cluster's tie
  cells, combinational outputs are open, and the combinational spares, ties
  and tie nets are kept from every repair. Each spare flop takes the clock
  net of the nearest flop of its domain and sits in that domain's scan
  chains. The plan was reviewed before the flow script was written (rows
  R38 to R41 of doc/design_review.rst), which moved the clusters to the
  window centres and the spare flops onto the local leaf clocks.
- **Revision byte.** Bits 7:0 of `ID` come from `wpe_revision`, a wrapper
  with a TIEHI and a TIELO cell for each bit, one connected and one spare,
  kept through synthesis and layout and placed side by side, so that a
  metal-only change sets each bit to either value by moving one connection.
  `ID` still reads 0x57504531. This is an RTL change after the freeze
  (commit 33b79f4), made so that a metal-only change shows in the block's
  identity.
- **Synthesis at high effort.** With the revision byte the default effort
  gave a netlist whose setup repair rebuilt 1,430 um2 of logic, and cells
  with spares came to 18,165.7 um2, over the 18,100 um2 goal. At high
  effort the rebuilt logic is 878 um2 and the total 17,688.1 um2
  (tools/README.rst).

<img src="doc/spares.png" width="200" alt="placement with the spare clusters in red">

| Figure | Release 1.2 | Release 1.3 | Target | Run |
|---|---|---|---|---|
| spare cells, area | none | 1,138 cells, 138.5 um2 (0.78%) | 0.5% to 2% of cell area | sign-off run 20 (check-handoff) |
| largest distance from a logic cell to a cluster | | 19.1 um | at most 30 um | sign-off run 20 (check-handoff) |
| cell area, spares included | 17,706.9 um2 | 17,688.1 um2 | at most 18,100 | release run of 1.2; sign-off run 20 |
| hold buffers (spares aside) | 2,306 | 2,670 | at most 4,700 | release run of 1.2; sign-off run 20 (check-handoff) |
| SLVT share | 11.5% | 7.4% | at most 16.7% | release run of 1.2; sign-off run 20 (check-handoff) |
| setup at SS | +30.4 ps | +19.0 ps | at least +10 ps | release run of 1.2; sign-off run 20 |
| hold at FF (macro pin: estimate), at SS | +3.5 ps, +18.5 ps | +4.2 ps, +17.6 ps | at least 0 | release run of 1.2; sign-off run 20 |
| power on the workload at TT (estimate) | 129.3 mW | 129.05 mW | at most 136.0 | release run of 1.2; sign-off run 20 |
| power by class (mW) | registers 24.19, clock tree 8.92, clock gates 0.07, hold buffers 0.08, combinational 7.41, macros 88.66 | registers 24.07, clock tree 8.77, clock gates 0.10, hold buffers 0.21, combinational 7.15, spares 0.09, macros 88.65 | | power breakdown of each run |
| clock latency, skew at SS; port skew (core_clk) | 218.0 ps, 19.4 ps; 6.2 ps | 210.2 ps, 23.7 ps; 9.3 ps | port skew at most 34.5 ps | release run of 1.2; sign-off run 20 |
| static IR drop VDD, VSS (estimate) | 1.68%, 1.22% | 1.55%, 1.28% | at most 3% | sign-off run 18; sign-off runs 19 and 20 |
| coverage, lines and branches | 99.1%, 97.6% | 99.1%, 97.6% | at least 99.1%, 97.6% | release run of 1.2; sign-off run 20 |
| mutants, all and control | 29 of 30, 16 of 20 | 30 of 30, 16 of 20 | 30 of 30, 20 of 20 | release run of 1.2; sign-off run 20 |
| routed netlist equal to the RTL | proved | proved (exit 0, 51 s) | proved | `make equiv` on flow run 18 |
| scan shift through every chain | 16 chains, 0 wrong bits | 16 chains (core 1,493 to 1,494 flops, ring 444), 0 wrong bits | | release run of 1.2; sign-off run 20 (scan-sim) |

Spares by kind (flow run 18, check-handoff): 216 INVx2 (12.60 um2), 108
BUFx2 (7.87), 54 BUFx4f (6.30), 108 NAND2x1 (9.45), 108 NOR2x1 (9.45), 54
each of AOI21x1 (6.30), OAI21x1 (6.30), AOI22x1 (7.87), OAI22x1 (7.87),
XOR2x1 (9.45) and XNOR2x1 (9.45), 108 core and 4 ring SDFHx1 (39.37 and
1.46), 54 each of TIEHIx1 and TIELOx1 (2.36 each).

Flow run 18 is `make eco views` at eight threads on the working checkout
with the commits of this section; its routed DEF has MD5
41248f554d1ccd3d2a04245adaab8c1b, and a second build at seven threads gave
the same DEF. Sign-off run 19 (runs/21_signoff_release_1_3.rst), `make
signoff` in a fresh clone of commit d514e15, rebuilt the same DEF and failed
only the record check, because runs/signoff.csv still held release 1.2's
synthesized cell count. After the figures were recorded on this layout,
sign-off run 20 (runs/22_signoff_release_1_3_pass.rst), `make signoff` in a
fresh clone of commit 0182640 with an empty build folder and HOME, rebuilt
the same DEF again and ended **SIGNOFF PASS** with 30 checks passed (goals 8
of 8, frozen 4 of 4, record 22 of 22) and all 11 own scripts. The figures of
the table are from that run unless another is named. The commits after it
up to release 1.3 (98bde9e) change the testbench's checks and documents, not
the layout's inputs.

Exit criteria of release 1.3 and the runs that show them:

| Criterion | Result | Run |
|---|---|---|
| spares: mix, count, area, distance, ties, open outputs, flops in their domains' clocks and chains | met, and the check fails on a layout without a cluster and on a floating spare input | sign-off run 20 (check-handoff, check-spares-fault) |
| revision byte from tie cells, `ID` 0x57504531, routed netlist equal to the RTL | met | sign-off run 20 (bench, equiv, rtl); `make equiv` on flow run 18 |
| same slot: ports, pins, pin order, outline against flow/release_1_1_slot.def | 4 of 4 | sign-off run 20 (frozen) |
| release 1.2's goals with the spares | 8 of 8 | sign-off run 20 (goals) |
| mutants of the sign-off's draw all killed or proved | 30 of 30; control 16 of 20, four survivors neither killed nor proved (signoff/pending, runs/23_mutant_survivors.rst) | sign-off run 20 (mutants) |
| crossing_resets resets each domain alone in every ring cycle of both transfers | met; every check of the sweeps fails on a bad input | runs/19_testbench_1_3.rst, `make sim-crossing-fault` |
| coverage at least 99.1% of lines, 97.6% of branches | 99.101%, 97.624% | sign-off run 20 (coverage) |
| `make signoff` in a fresh clone: SIGNOFF PASS, own scripts pass | met | sign-off run 20 |
| `make release` in a fresh clone: SIGNOFF PASS with the release bars, own scripts pass | met, same routed DEF | release run of 1.3 (commit 98bde9e) |

## Release 1.2

Release 1.1's sign-off put 55.8 mW of its 144.4 mW in logic, and the power
breakdown of its layout (runs/13_power_breakdown.rst) showed where: 6,016
read registers of the input stage sat on the free clock and took 10.1 mW at
load duties of 0.5 to 2%, and 6,068 of its 9,386 hold buffers served scan
inputs, because the chains were stitched by location before the clock tree.
Release 1.2 changes three things.

- **Read register gates.** `region_data` (one gate for each word column),
  `window_capture_data`, `strip_capture_data` and `block_data` are clocked
  through seven new instances of the block's clock gate, enabled in their
  load cycles, so their 4,480 enable flops lose the hold multiplexer and all
  6,016 stop on the edges that load nothing. The gates hang behind the SAD
  array's gate, which also opens in cycles 2 to 6 after a block issue: on
  separate subtrees the derate on the unshared clock paths made the paths
  into the SAD array's operand copy hold-critical (7,103 hold buffers against
  2,306, runs/15_release_1_2_layout.rst). This is an RTL change after the
  freeze (commits a815410 and 8780fea); both were reviewed before they were
  written or adopted (doc/design_review.rst, rows R29 to R37).
- **Chains restitched after the tree.** Once the tree is built and before
  hold repair, the chains are stitched again along a walk down each clock
  tree, so that neighbours share a leaf buffer or a branch. The hops between
  leaves fell from 11,655 to about 1,670 and the hold buffers at scan inputs
  to 13. The scan swap also takes the SLVT flops that synthesis chose:
  releases 1.0 and 1.1 left 278 flops off the chains, which the floorplan
  check now finds.
- **Flow.** Synthesis prices SLVT cells 30% higher, sizing keeps to twins of
  at most three times the leakage, hold repair mends only the ends that miss
  the 5 ps margin (the router's padding of ends that already meet it put
  about 2,300 buffers into each stage), and the ECO stage on the routed
  database mends the hold misses that detailed routing leaves and is the
  hand-off. The hold margin and the specification's uncertainty are
  unchanged.

The floorplan, macro places, power grid, pins and pin order are release
1.1's. The sign-off's `frozen` check holds ports, pins, pin order and
outline to a cut of release 1.1's routed DEF (flow/release_1_1_slot.def,
made by scripts/cut_reference.py from the DEF with MD5
9927269e46aeeb7d3bb4696ece4e2162 and checked against its own checksum by
`make slot-check`).

| Figure | Release 1.1 | Release 1.2 | Target | Runs |
|---|---|---|---|---|
| power on the workload at TT (estimate: macro power from the specification) | 144.4 mW | 129.3 mW | at most 136.0 | breakdown of sign-off run 17's layout; record run of 1.2 |
| registers | 33.55 mW | 24.19 mW | | same |
| clock tree | 12.57 mW | 8.92 mW | | same |
| clock gates | 0.11 mW | 0.07 mW | | same |
| hold buffers | 1.93 mW | 0.08 mW | | same |
| combinational | 7.64 mW | 7.41 mW | | same |
| macros (Liberty and the specification's figures) | 88.66 mW | 88.66 mW | unchanged | same |
| hold buffers (count) | 9,386 (6,068 at scan inputs) | 2,306 (13 at scan inputs) | at most 4,700 | same; check-handoff |
| cell area | 18,570.8 um2 | 17,706.9 um2 | at most 18,100 | sign-off run 17; record run of 1.2 |
| SLVT share of standard cells | 16.7% | 11.5% | at most 16.7% | check-handoff |
| setup WNS at SS | +22.4 ps | +30.4 ps | at least +10 | sign-off run 17; record run of 1.2 |
| hold WNS (FF) | +5.7 ps | +3.5 ps | at least 0 | same |
| clock latency at SS, skew | 208 ps, 18.5 ps | 218 ps, 19.4 ps; port skew 6.2 ps | | sign-off run 17; sign-off run 18 |
| static IR drop VDD, VSS (estimate) | 1.80%, 1.65% | 1.68%, 1.22% | at most 3% | sign-off run 17; sign-off run 18 |

Sign-off run 18 gave the same power, area and slack figures as the record
run (its record check passed, 22 of 22). The record run is `signoff run signoff/wpe.toml --only
size,placement,routing,power,slack,exceptions,constrained --record` on the
layout of commit 49f1c96 in the working checkout; it wrote runs/signoff.csv.
The breakdowns are `make power-breakdown` on sign-off run 17's layout and
on that run (runs/13_power_breakdown.rst).

| Exit criterion | Result | Run |
|---|---|---|
| sign-off passes with every target and the release 1.2 goals, lock and `frozen` included | SIGNOFF PASS, 30 passed, goals 8 of 8, lock compared, signoff/pending empty | sign-off run 18 |
| release run in a fresh clone | SIGNOFF PASS with `--release`, 30 passed, goals 8 of 8, record 22 of 22, lock compared, nothing open; own scripts 11 of 11; hand-off DEF equal to sign-off run 18's (MD5 729e0a1d...) | release run of release 1.2 (commit 9485192) |
| same slot as release 1.1 | ports, pins, pin order and outline unchanged (4 of 4) | sign-off run 18 (frozen) |
| routed netlist equal to the RTL | proved (exit 0, 45 s) | `make equiv` on commit 49f1c96's layout |
| locked testbench, every run, every gate watched | 12 of 12 runs with 56 gates watched; 56 of 56 at gate level | `signoff run --only lock,design,bench`; `make bench-netlist` |
| scan shift through every chain | 16 chains, 0 wrong bits | `make scan-sim` |
| four-state reset check | 160 of 160 RTL runs, 40 of 40 on the routed netlist | `make xcheck`, `make xcheck-netlist` |

Release 1.2 is commit 9485192, and `make release` in a checkout of it
rebuilds it. Its release run (runs/18_release_1_2.rst) is `make release` in
a fresh clone beside the working checkout, with an empty build folder and an
empty HOME: synthesis, the layout through the ECO stage, the slot check, the
views, the sign-off's release bars and the own scripts, in 104 minutes. It
ended **SIGNOFF PASS** with 30 checks passed, lock compared and nothing open,
and gave the figures of the table above. Later commits add only records.

## Targets and results

"Sign-off run 21" is `make signoff THREADS=8` in a fresh clone of commit
eadd2db beside the working checkout, with an empty build folder and an empty
HOME: synthesis, the flow to the ECO stage, the hand-off views, the installed
`signoff` command's whole run (both modes at SS, TT and FF) and the
project's own scripts, in 64 minutes (runs/25_release_1_3_1.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, both modes | >= 0 at 690 ps; release 1.2 goal >= +10 ps | +31.8 ps (func, SS) | sign-off run 21 |
| hold at SS, TT and FF, both modes | >= 0 | +4.0 ps (FF, at a macro pin: estimate, typical macro view), +8.0 ps (SS), +9.1 ps (TT) | sign-off run 21 |
| setup and hold, final layout | >= 0 | +28.5 ps, +5.1 ps (flow's own report) | flow run 19 |
| clock insertion delay at SS, TT, FF | none set | `core_clk` 204.0, 155.7, 130.1 ps; `ring_clk` 130.2, 102.3, 87.3 ps | sign-off run 21 (clocks) |
| clock skew at SS, port skew | port skew at most 34.5 ps | 20.3 ps; 7.2 ps | sign-off run 21 (clocks) |
| SLVT share of cells | at most 35%; release 1.2 goal at most 16.7% | 13.1% | sign-off run 21 (check-handoff) |
| hold buffers | release 1.2 goal at most 4,700 | 2,176 | sign-off run 21 (check-handoff) |
| cell area, spares included | release 1.2 goal at most 18,100 um2 | 17,855.7 um2 | sign-off run 21 (goals) |
| spare cells | 0.5% to 2% of cell area, every logic cell within 30 um of a cluster | 1,136 cells, 137.7 um2 (0.77%), 19.2 um | sign-off run 21 (check-handoff) |
| power on the workload (TT) | release 1.2 goal at most 136.0 mW | 128.3 mW, clock 8.6 mW (estimate: macro power from the specification's figures) | sign-off run 21 (goals) |
| static IR drop | at most 3% a rail | VDD 1.54%, VSS 1.25% (estimate) | sign-off run 21 |
| withdrawn fakeram_256x64 | none | none in netlist, DEF, LEF or GDS | sign-off run 21, check-handoff, check-views |
| north pin order | pin-order file | matches flow/wpe.pins | sign-off run 21 (frozen), check-handoff |
| die area, outline | at most 51,300 um2, release 1.1's | 51,299.2 um2, unchanged | sign-off run 21 (goals, frozen) |
| DRC, LVS, routing, antennas | clean | pass; 0 router markers, 0 antenna | sign-off run 21, flow run 19 |
| crossings | every crossing listed | pass | sign-off run 21 |
| equivalence, routed netlist to RTL | proved | proved (exit 0), 31 s | `make equiv` on flow run 19 |
| scan | 16 chains shift | 16 chains (core 1,493 to 1,495 flops, ring 442), 0 wrong bits | sign-off run 21 (scan-sim) |
| four-state reset check | no early take, ready low until configured, every control output known | 160 of 160 RTL runs, 40 of 40 on the routed netlist | sign-off run 21 (xcheck, xcheck-netlist) |
| clock gates | each stops once its unit or macro is idle | 56 gates watched in every bench run, 56 of 56 at gate level | sign-off run 21 (bench, bench-netlist) |
| workload frame | under 50,000 cycles; block interval 160 at 8 lanes | 37,195, equal to the model; 160 | sign-off run 21 (bench) |
| coverage | 90% of lines and branches | 99.2%, 97.9% | sign-off run 21 |
| mutants | 85% of all, 70% of control; release 1.3 goal 20 of 20 in control | 30 of 30, 16 of 20 | sign-off run 21 |

The SRAM macros come with a typical timing view only, whose delays the
constraints derate by 10% at every corner, and their power is the kit's
Liberty figures plus the specification's 1.8 mW for each 128x64 macro and 0.5
mW for the 32x46 (79.7 mW of the 88.7 mW of macro power). Figures that rest
on them are estimates and are marked so.

## Release 1.1

Release 1.1 removes the power-up rule of release 1.0, that the core reset
must not be released before the ring reset. With that rule broken, release
1.0's core took a configuration bundle from the unreset ring node: the
four-state simulator's `reset_both` run of the synthesized netlist showed
`cur_tready`, `ref_tready` and `gyro_ready` unknown from core cycle 130, and
the reset-order check fails every core-first run of release 1.0's RTL and
netlists (runs/08_reset_order.rst). In release 1.1 the configuration
receiver takes no bundle while the ring reset, synchronized into the core
domain by the existing `u_ring_reset_core_sync`, is asserted, so the resets
may be released in any order (the specification's Resets section, which also
states the limits the guard rests on). The change was read against the
specification's reset, crossing, scan and clock-gating sections before it
was written (doc/design_review.rst, rows R18 to R28).

The change was made on release 1.0's routed block by a scripted ECO stage,
`make reset-order` (runs/10_reset_order_eco.rst), not by running the flow
again. The stage starts from release 1.0's layout rebuilt from the current
tree and stops unless its DEF has release 1.0's MD5.

| ECO figure | Result | Run |
|---|---|---|
| cells added, removed, resized, moved | 3, 0, 0, 0 | sign-off run 17 (frozen) |
| nets routed again | 7 | sign-off run 17 (frozen) |
| setup WNS at SS, before and after (flow's extraction) | +10.9 ps, +10.9 ps | ECO stage report |
| hold WNS, before and after | +5.6 ps, +5.6 ps | ECO stage report |
| path through the new cells | +158.4 ps | ECO stage report |
| setup and hold at sign-off | +22.4 ps at SS, +5.7 ps at FF | sign-off run 17 |

| Exit criterion | Result | Run |
|---|---|---|
| sign-off passes with every target, `frozen` and the die area goal included | SIGNOFF PASS, 30 passed, lock compared, signoff/pending empty; with `--release` as well | sign-off run 17; release run 1.1 |
| release 1.0's layout kept | ports, pins, pin order, outline and placement unchanged | sign-off run 17 (frozen) |
| ECO netlist equal to the 1.1 RTL | equiv 6 of 6 against its synthesis, rtl 7 of 7; proved (exit 0, 39 s) | sign-off run 17; `make equiv` |
| every release order at power-up, every ring phase | 48 of 48 RTL runs, 12 of 12 on the ECO's routed netlist; release 1.0 fails its core-first runs | sign-off run 17 (xcheck, xcheck-netlist); runs/08_reset_order.rst |
| every clock gate watched at gate level | 49 of 49 on the routed netlist; a resized gate held open fails | sign-off run 17 (bench-netlist); `make bench-netlist-fault` |
| the mutant draw on the changed logic | mutant 19 on the changed line of the take, caught | sign-off run 17 (mutants) |

Release 1.1 is commit 2d880d2, and `make release` in a checkout of it
rebuilds it; the current tree keeps only the cut of its routed DEF that
release 1.2 is held to (flow/release_1_1_slot.def). Its release run (runs/12_release_1_1.rst) is
`make release` in a fresh clone beside the working checkout, with an empty
build folder and an empty HOME: release 1.0's layout rebuilt bit for bit,
the ECO, the views, the sign-off's release bars and the own scripts. It
ended **SIGNOFF PASS** with 30 checks passed, lock compared and nothing
open, and every own script passed (9 of 9). Later commits add only records
and runs/signoff.csv's re-recorded figures.

## Release 1.0

Release 1.0 is commit 3f96cb3, and commit c89bd87 adds its records. `make
release` in a checkout of either rebuilds it (routed DEF MD5
3a1faa81defdfe03cd6fb40b068995bb), and commit 2d880d2 rebuilds it as the
start of release 1.1's ECO. The tree keeps release 1.0's copies of the two
RTL files that release 1.1 changed (release/1.0/rtl/), outside the build and
CI; the fault tests of releases 1.1 to 1.3 read them, and they run at commit
98bde9e. Its release run (runs/07_release.rst) is
`make release` in a fresh clone with an empty build folder: the level
rebuilt to GDS, the sign-off's release bars, the own scripts and the views.
It ended **SIGNOFF PASS** with 29 checks passed and nothing open, and every
own script passed. The hand-off set (`make views`: GDS, LEF, netlist, SPEF,
SDC for `func` and `shift`, Liberty at SS, TT and FF, pin order) and what
each view leaves out are described in doc/integration.rst.

| Exit criterion | Result | Run |
|---|---|---|
| sign-off passes with every target | SIGNOFF PASS, 29 passed, signoff/pending empty | release run |
| sustained workload under 50,000 cycles, block rate at the built lane count | 37,195 cycles; block interval 160 = 8 x ceil(153/8) | release run (bench) |
| fixed latencies and output beats equal the model's, cycle for cycle | 9 of 9 output beats in the model's cycles; strip, match and frame-end cycle counts equal | release run (bench) |
| no withdrawn shape in netlist, DEF, LEF or GDS | none | release run (check-handoff, check-views) |
| north pins in the fabric's order | matches flow/wpe.pins | release run (check-handoff) |

The 3-cycle window and strip read and the 4-cycle statistics
read-modify-write are internal, so the bench can't time them at the ports.
The reference model is built on them, and a different latency would change
the strip, match and frame-end cycle counts that the workload run compares.

## Test command

```
make test
```

It regenerates the test cases and the extra cases from the reference model
and the testbench's clock gate models from the kit's Liberty, and compares
them with the committed ones; runs the sign-off command's lock, design, bench,
coverage and mutants checks; the testbench's sequence run on the extra cases
(tests/extra_cases: blocks at column offsets 5 and 7) in the four-state
simulator, and on a copy of the RTL without the SAD gate's fourth-column
enable term, where it must fail; the four-state reset check in every release
order, with the core clock at 690 ps and 2.5 ns, a `test_mode` pulse inside
both resets and a status read after a ring-first power-up; takes the flow at
full size through detailed routing and the ECO stage; checks the slot cut
against its checksum, the floorplan, pin and scan targets, and slack and
router violations against signoff/pending; runs the early sign-off on the
placed DEF; proves the routed netlist equal to the RTL; and runs the
hand-off check (SLVT share, hold buffers, withdrawn macro, the spare cells and the revision byte's tie cells), the scan-shift
check, the four-state reset check on the routed netlist, and the testbench's
`selection` run on the routed netlist, with the committed cases and with the
extra cases, every clock gate of the netlist watched. Each failing step that signoff/pending lists by name is reported
and does not fail the run.

The fault tests in the same run (`route-report-fault`, `clock-report-fault`,
`check-floorplan-fault`, `slack-check-fault`, `check-handoff-fault`, `check-spares-fault`,
`scan-sim-fault`, `bench-netlist-fault`, `xcheck-fault`, `sim-fault`, `sim-extra-fault`,
`sim-crossing-fault`, `sim-pairing-fault`,
`slot-reference-fault` and `run-steps-fault`) run each project check on an
altered copy of its input, such as a deleted, emptied or truncated report, a
netlist or DEF cut short, two swapped pins, a zero chain length, a hold
buffer limit below the layout's count, a workload case whose list of
output beat cycles has one beat a cycle late or its last beat cut, or a copy
of the RTL with one repair of release 1.3.1 undone. A fault
test passes only if its check fails with the expected message, so that a
check stopping for another reason does not count. The router leaves its
report empty after a clean route, so the route stage accepts an empty report
only when the router's own violation count is zero.

`make signoff` (92 minutes in sign-off run 18) builds the layout, the ECO stage and the hand-off views,
runs the sign-off, and then the project's own scripts, `make check-views`,
`make power-breakdown` and their fault tests among them, each even after a
failure. `make release` does the same with the sign-off's release bars, and
no item of signoff/pending excuses a failure there. `make sim` (every bench
run in the four-state simulator), `make views` (GDS, LEF, Liberty a corner,
netlist, SPEF, SDC, pin order), `make power-breakdown POWER_RUN=FOLDER` and
each stage name (`make place`, `make route`, `make eco`) are the other entry
points. The layout stages carry the thread count in their command (eight by
default), so a change of `THREADS` reruns them.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator,
KLayout, ImageMagick's convert for the README picture, and Python 3 with
NumPy. The synthesis, layout, simulation and equivalence tools, their
versions, the step each one runs and the router options that the layout
scripts take from a hook file are described in tools/README.rst.

## Status

Release 1.3.1 (commit 54b9a22; sign-off run 21 on commit eadd2db, and the
release run) stands as follows.

Closed:
- the four faults of release 1.3 at the ports: each has a testbench step
  that failed on release 1.3's RTL and passes now (runs/25_release_1_3_1.rst),
  and `make sim-pairing-fault` fails each bench run on a copy of the RTL with
  its repair undone, the seeder's two new gates included (6 of 6);
- the specification and interface state the input start's wait after a
  take, the frame pairing and its bounds, the drops after a core reset
  alone, the seeder's first frame after a reset and a refused frame's status
  bits; the review of those changes is rows R42 to R54 of
  doc/design_review.rst;
- layout: flow run 19 in release 1.3's slot, routed netlist proved equal to
  the RTL (`make equiv`, exit 0, 31 s), frozen 4 of 4 and goals 8 of 8 in
  sign-off run 21 (cell area 17,855.7 um2 against 18,100, 128.3 mW against
  136.0, setup +31.8 ps at SS, hold +4.0 ps at FF and +8.0 ps at SS, 2,176
  hold buffers against 4,700, SLVT 13.1% against 16.7%);
- sign-off and release: sign-off run 21 (`make signoff` in a fresh clone of
  eadd2db, empty build folder and HOME) ended SIGNOFF PASS with 30 checks
  passed and all 11 own scripts, on flow run 19's routed DEF (MD5
  6588cc02ddc52214dddc683645b6eb70), and the release run (`make release` in
  a fresh clone of 54b9a22) ended SIGNOFF PASS with the release bars on the
  same DEF; the integration notes give the hand-off figures, insertion
  delays at SS, TT and FF for both clocks included;
- release 1.3's state below (spares, revision byte, slot and goals) carries
  over to the new layout, with the figures of sign-off run 21.

Open:
- `ID` reads 0x57504531 in release 1.3.1 as in 1.3, so software can't tell
  the two apart by `ID`; the revision byte is kept for metal-only changes;
- mutants: the sign-off's draw on this RTL is caught 30 of 30 and 16 of 20
  in control logic (sign-off run 21 and the release run), against release
  1.3's goal of 20 of 20; the sign-off's own bar of 14 of 20 is met. The
  survivors 92, 94, 97 and 101 are release 1.0's, differ from the RTL only
  in states that no input sequence allowed by the specification reaches, and the equivalence check of each mutated
  copy (`make equiv-mutant`) ended with no answer, because the proofs need an
  invariant within one copy that its search does not find and that could
  not be given to it. They stay listed in signoff/pending
  (`mutants-control`), neither killed nor proved (runs/23_mutant_survivors.rst);
- the testbench does not check a bundle taken in the cycle in which a frame
  could start between frames: at the ports, that frame running on the
  previous bundle can't be told from the bundle arriving a cycle later, so
  only the case after a core reset, where the copy held the defaults, shows
  the fault (the same gate serves both); nor does it check the limit on
  resets at the pins (review row R43, stated, not
  simulated); the two checks of the gyro side's bound wait a fixed 1,000
  cycles, not for an event at the ports; the four faults' runs at 40 lanes
  were made by hand in the simulator (runs/25_release_1_3_1.rst), and no
  make target keeps them;
- the check that the new settings arrive after a core reset alone is seen
  to fail on a copy of the case only, as no RTL fault was found that the
  sweep ends on the whole old settings; the sweep checks mixes of single
  registers of its two settings, not of two or more;
- the interface states that the four status reads can combine two frames
  when new status lands between them, and that after a ring reset during a
  status transfer the frame's status lands at the fourth ring edge after
  `ring_rst_n` rises while the core still requests; both are derived from
  the RTL. The testbench checks neither: it still fails a mix of two frames
  in the four reads (no step met one), and it does not check the cycle of
  the late landing;
- no trial change has used the spares yet (review row R41's register bit
  with its reset is a recipe, not a tested change);
- the pulse when `test_mode` falls with the resets released is not
  simulated (zero delay); the reset limits that rest on the SoC are stated,
  not checked;
- the sign-off DRC runs on a sample of windows, as the command draws them;
  ASAP7 has no LVS deck, so LVS traces metal to the cells' pins without
  extracting devices; the `rtl` check rests some compare points on random
  runs (`make equiv` proves the same netlist in full);
- the sign-off's gate-level runs flatten every cell into logic, so the clock
  gate checks watch no gate there; at gate level the gates are checked by the
  simulator's single `selection` run on the routed netlist;
- power, IR drop and slack at macro pins are estimates, because the macros
  have only a typical timing view and the specification's power figures;
- with the release bars the `mutants-control` item of signoff/pending is
  left to the project, so the release run of release 1.3.1 passes with the
  four control survivors still open;
- the new-settings bit in `ST_FRAME` requested for release 1.4 is not built;
- known weakness: a `COMMIT` under way during a ring reset is lost, so
  software commits again after one.

Release 1.3's closing figures (commit 98bde9e, sign-off run 20 and its
release run): 129.05 mW, 17,688.1 um2 with spares, 2,670 hold buffers, SLVT
7.4%, setup +19.0 ps at SS, hold +4.2 ps at FF, SIGNOFF PASS with the
release bars, own scripts 11 of 11, mutants 30 of 30 and 16 of 20, coverage
99.1% and 97.6%.

Release 1.2's closing figures (commit 9485192, release run of release 1.2):
129.3 mW, 17,706.9 um2, 2,306 hold buffers, SLVT 11.5%, setup +30.4 ps,
hold +3.5 ps at FF, SIGNOFF PASS with the release bars, own scripts 11 of
11, mutants 29 of 30 and 16 of 20, coverage 99.1% and 97.6%.

The RTL was frozen at commit e8d4ebf. Changes since, each with its reason:
commit 4dc9862 builds the test-mode reset bypass around a kit cell (sign-off
run 7's crossings check, runs/03_signoff_run7.rst); commit 8dbc828, release
1.1, makes the configuration receiver take no bundle while the ring reset is
asserted (the four-state `reset_both` run, runs/08_reset_order.rst); commits
a815410 and 8780fea, release 1.2, clock the input stage's read registers
through seven gates behind the SAD array's gate (the power breakdown,
runs/13_power_breakdown.rst, and the hold buffers of runs/15); commit
33b79f4, release 1.3, takes `ID` bits 7:0 from tie cells through
`wpe_revision`, so that a metal-only change shows in the block's identity;
commits dcf7819 and 5d4307a, release 1.3.1, repair the four faults at the
ports that the testbench steps of runs/25_release_1_3_1.rst show, and
eadd2db moves a declaration ahead of its use (a warning of synthesis, same
netlist). Later RTL changes need a reason from a report, a review or a
failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | top-level testbench; models of the macros, the clock gate cells (generated) and the reset bypass cell |
| model/ | reference model and case generator |
| tests/ | generated cases, scan and four-state check benches, RTL faults for the crossing and pairing fault tests |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one Tcl script a layout stage, the scan restitch, settings, pin-order file, release 1.1's slot cut and its checksum |
| release/1.0/rtl/ | release 1.0's copies of the two RTL files that release 1.1 changed, read by the fault tests up to commit 98bde9e and outside the build since |
| scripts/ | project checks, the power breakdown and the slot cut |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
| tools/ | tool set-up, synthesis script, router hooks, versions, log excerpts |
