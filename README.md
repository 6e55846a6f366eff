# Urbania-WPE

Urbania-WPE is the rolling-shutter warp estimator of a phone camera SoC. It
matches 8x8 blocks of the current quarter-resolution luma frame against the
reference frame around a gyro-predicted offset, turns each accepted match into
two homography equations for its row band, and at frame end solves one
smoothness-regularized system for the eight coefficients of every band. It is
one flat block, `wpe_top`, in ASAP7 at 690 ps (1.45 GHz, SS, 0.63 V, 100 C),
with 45 SRAM macros, built at 8 SAD lanes. The current release is 1.1:
release 1.0's routed block with one functional ECO, which removes the
block's dependence on the order in which its two resets are released. The
installed sign-off command's whole run from a clean checkout of commit
59f3f4c, every stage rebuilt from committed files, ended **SIGNOFF PASS**
(sign-off run 17, runs/11_signoff_eco.rst); what stays open is listed under
Status.

<img src="doc/layout.png" width="200" alt="routed block: four macro columns, two logic channels, interfaces on the north edge">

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

Release 1.1 is commit 2d880d2. Its release run (runs/12_release_1_1.rst) is
`make release` in a fresh clone beside the working checkout, with an empty
build folder and an empty HOME: release 1.0's layout rebuilt bit for bit,
the ECO, the views, the sign-off's release bars and the own scripts. It
ended **SIGNOFF PASS** with 30 checks passed, lock compared and nothing
open, and every own script passed (9 of 9). Later commits add only records
and runs/signoff.csv's re-recorded figures.

## Release 1.0

Release 1.0 is commit 3f96cb3, and commit c89bd87 adds its records. `make
release` in a checkout of either rebuilds it. The current tree rebuilds its
layout too, as the start of the ECO: synthesis reads release/1.0/rtl in
place of the two files that changed, and `make reset-order` stops unless the
routed DEF has release 1.0's MD5 (3a1faa81defdfe03cd6fb40b068995bb, in
flow/release_1_0.md5). Its release run (runs/07_release.rst) is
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

## Targets and results

Each figure names the run that made it; the records are in runs/. "Sign-off
run 17" is `make signoff` in a fresh clone of commit 59f3f4c with an empty
build folder and an empty HOME: synthesis, flow run 16 to GDS (release 1.0's
layout, its DEF bit for bit), the reset-order ECO, the hand-off views, the
installed `signoff` command's whole run (both modes at SS, TT and FF) and
the project's own scripts. Its figures equal those of sign-off run 16
(release 1.0) but where the table says otherwise (runs/11_signoff_eco.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, both modes | >= 0 at 690 ps | +22.4 ps (func, SS) | sign-off run 17 |
| hold at SS, TT and FF, both modes | >= 0 | +5.7 ps (FF), +10.5 ps (SS) | sign-off run 17 |
| setup and hold, final layout | >= 0 | +10.9 ps, +5.6 ps (flow's own report) | flow run 16 and its ECO |
| setup and hold at macro pins | >= 0 | +107.8 ps at SS, +6.2 ps at FF (estimate: typical macro view) | sign-off run 16 (the ECO touches no macro path) |
| clock latency, skew | none set | 208 ps at SS, 18.5 ps; port skew 6.8 ps | sign-off run 17 |
| SLVT share of cells | at most 35% | 16.7% | sign-off run 17, check-handoff |
| static IR drop | at most 3% a rail | VDD 1.80%, VSS 1.65% (estimate: macro power from the specification's figures) | sign-off run 17 |
| power on the workload (TT) | none set | 144.4 mW, clock 12.7 mW (estimate: macro power from the specification's figures) | sign-off run 17 |
| withdrawn fakeram_256x64 | none | none in netlist, DEF, LEF or GDS | sign-off run 17, check-handoff, check-views |
| north pin order | pin-order file | matches flow/wpe.pins | sign-off run 17, check-handoff |
| floorplan utilization, aspect | 63%, 1.5 | 62.9%, 1.502 | flow run 16, check-floorplan |
| die area | at most 51,300 um2 | 51,299.2 um2 | sign-off run 17 (goals) |
| DRC, LVS, routing, antennas | clean | pass; 0 router markers, 0 antenna | sign-off run 17, flow run 16 |
| crossings | every crossing listed | 5 synchronizers, 2 bundles, 1 reset entry; pass | sign-off run 17 |
| equivalence, routed netlist to RTL | proved | proved (exit 0), 39 s | `make equiv` on the ECO layout of 59f3f4c |
| scan | 16 chains shift | 16 chains, 0 wrong bits | sign-off run 17, scan-sim |
| four-state reset check, every release order | no early take, ready low until configured, every control output known | 48 of 48 RTL runs, 12 of 12 on the routed netlist | sign-off run 17, xcheck, xcheck-netlist |
| hand-off views | each read by its consumer | pass | sign-off run 17, check-views |
| lanes | 8 to 40 | 8 | sign-off run 17 (bench) |
| block interval within a strip | 8 x ceil(153/lanes) = 160 | 160 | sign-off run 17 (bench) |
| workload frame | under 50,000 cycles | 37,195, equal to the model | sign-off run 17 (bench) |
| output beats of the workload frame | each accepted in the model's cycle | 9 of 9 | sign-off run 17 (bench) |
| clock gates | each stops once its unit or macro is idle | 49 gates watched in every bench run, 49 of 49 at gate level | sign-off run 17 (bench, bench-netlist) |
| coverage | 90% of lines and branches | 99.1%, 97.6% | sign-off run 17 |
| mutants | 85% of all, 70% of control | 30 of 30, 16 of 20 | sign-off run 17 |
| placed instances | 80,000 first estimate, 119,700 corrected plan at 8 lanes | 115,676 cells (taps, end caps, macros and fill aside) | sign-off run 17 |

The SRAM macros come with a typical timing view only, whose delays the
constraints derate by 10% at every corner, and their power is the kit's
Liberty figures plus the specification's 1.8 mW for each 128x64 macro and 0.5
mW for the 32x46. Figures that rest on them are estimates and are marked so.
The adders make 79.7 mW of the 88.7 mW of macro power. The worst setup path
of sign-off run 16 and its worst hold path (a scan path at FF) pass no macro
pin, but the worst hold at a macro pin is only 0.5 ps above the block's
worst, so a macro view that differs at FF can move the worst hold onto a
macro input.

## Test command

```
make test
```

It regenerates the test cases from the reference model and the testbench's
clock gate models from the kit's Liberty, and compares them with the
committed ones; runs the sign-off command's lock, design, bench,
coverage and mutants checks; the four-state reset check in every release
order; takes the flow at full size through detailed routing (release 1.0's
layout) and makes the reset-order ECO on it; checks the floorplan, pin and
scan targets, slack and router violations against signoff/pending; runs the
early sign-off on the placed DEF; proves the ECO's routed netlist equal to
the RTL; and runs the hand-off and scan-shift checks, the four-state reset
check on the routed netlist, and the testbench's `selection` run on the
routed netlist with every clock gate of the netlist watched. Each failing step that
signoff/pending lists by name is reported and does not fail the run.

The fault tests in the same run (`route-report-fault`, `clock-report-fault`,
`check-floorplan-fault`, `slack-check-fault`, `check-handoff-fault`,
`scan-sim-fault`, `bench-netlist-fault`, `xcheck-fault`, `sim-fault` and
`run-steps-fault`) run each
project check on an altered copy of its input, such as a deleted, emptied or
truncated report, a netlist or DEF cut short, two swapped pins, a zero chain
length, or a workload case whose list of output beat cycles has one beat a
cycle late or its last beat cut. A fault test passes only if its check fails
with the expected message, so that a check stopping for another reason does
not count. The router leaves
its report empty after a clean route, so the route stage accepts an empty
report only when the router's own violation count is zero.

`make signoff` (a whole sign-off run, 82 minutes on six cores in sign-off
run 17) builds release 1.0's layout, the ECO and the hand-off views, runs the sign-off, and
then the project's own scripts, `make check-views` and its fault test
among them, each even after a failure. `make release` does the same with
the sign-off's release bars, and no item of signoff/pending excuses a
failure there.
The views check reads every view with the tool that consumes it and fails on a
missing or unreadable one. `make sim` (every bench run in the four-state
simulator), `make views` (GDS, LEF, Liberty a corner, netlist, SPEF, SDC, pin
order) and each stage name (`make place`, `make route`, `make reset-order`)
are the other entry points. The layout stages carry the thread count in
their command (eight by default), so a change of `THREADS` reruns them; a
build at four threads gave the same DEF.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator,
KLayout, ImageMagick's convert for the README picture, and Python 3 with
NumPy. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are described in tools/README.rst.

## Status

Figures in this section come from sign-off run 17 (runs/11_signoff_eco.rst),
the ECO (runs/10_reset_order_eco.rst), the reset-order runs
(runs/08_reset_order.rst), the gate-level clock gate runs
(runs/09_gate_checks.rst), flow run 16 and sign-off run 16
(runs/06_signoff_clean.rst) and the clock tree trials
(runs/05_clock_tree.rst).

Closed:
- specification (doc/plan.rst, with the outline, the planned size, the clock
  tree, the clock gates and the reset limits derived), interface
  (doc/interface.rst), design review table (doc/design_review.rst),
  integration notes (doc/integration.rst);
- reference model and generated cases; full-size RTL; top-level testbench
  with twelve runs, all passing bit for bit and cycle for cycle against the
  model, also from random start states, with every clock gate checked to
  stop once its unit or macro is idle; coverage and mutant bars;
- flow at full size to routed GDS and hand-off views at 690 ps, with the
  clock tree built to a written plan; the block is one level, so its
  sign-off timing is its flat timing;
- release 1.1's reset-order change, made as an ECO on release 1.0's routed
  block (3 cells added, none moved, 7 nets routed again), with release 1.0's
  DEF rebuilt bit for bit as its start;
- the power-up reset order: the resets may be released in any order. Every
  order at four ring phases passes the four-state check on the RTL (48 runs,
  the ring node from unknown and random state) and on the ECO's routed
  netlist (12 runs), where release 1.0 failed every core-first run;
- the clock gate checks find every gate whatever its size: 49 of 49 watched
  on the routed netlist, and a resized gate held open fails the run;
- whole sign-off run 17 from a clean checkout: SIGNOFF PASS at the level
  `wpe`, 30 checks passed with lock, frozen, equiv and the die area goal;
  the project's own scripts passed in the same run (hand-off, scan shift,
  four-state reset on the RTL and the routed netlist, gate-level clock
  gates, views and the views fault test); signoff/pending is empty;
- every own check fails on a missing, empty or cut report, each with a fault
  test that `make test` runs; `.ci/run` in a clean clone of commit 4118da3
  with an empty HOME passed all 27 steps of `make test` in 20 minutes.

Open:
- the mutant draw put one mutant on the changed line of the take (the
  `req_sync & ~cfg_ack` term, caught), but none on the new `~ring_rst`
  term; its removal is release 1.0's RTL, which the four-state check's fault
  test and `reset_both` fail, so it rests on those runs;
- review rows R20 to R25 are only partly covered: no run uses `core_clk` at
  2.5 ns, the ring-reset sweep of `crossing_resets` still steps by ring cycle
  and commits settings that the core already holds, no run reads the status
  over the ring after a ring-first power-up, and a `test_mode` pulse is not
  simulated (zero delay); the reset limits that rest on the SoC (8 edges of
  each running clock, `test_mode` changed only in reset) are stated, not
  checked, and a ring clock stopped through the whole ring reset leaves the
  ring unreset, which no logic in the core can see;
- four mutant survivors (92, 94, 97, 101) have no test of their own: by
  reasoning, not proof, they can't change an output at the ports (a
  redundant reset term, settings that only change once the frame before is
  out, a register that toggles back to its value), as
  runs/04_signoff_run14.rst explains;
- the sign-off DRC ran on 107 of 532 windows, as the command draws them;
  ASAP7 has no LVS deck, so LVS traced metal to the cells' pins without
  extracting devices; the `rtl` check rests 386 of 71,689 compare points on
  random runs (the equivalence check in CI proves the same netlist in full);
- the worst hold slack is 5.7 ps at FF, on a scan path, and about half of
  the 9,386 hold buffers end at scan inputs, because the chains are stitched
  by location before the tree; the timing ECO stage is scripted but off;
- the sign-off's gate-level runs flatten every cell into logic, so the clock
  gate checks watch no gate there; at gate level the gates are checked by the
  simulator's single `selection` run on the routed netlist
  (`make bench-netlist`), without random start states;
- power, IR drop and slack at macro pins are estimates, because the macros
  have only a typical timing view and the specification's power figures;
- known weaknesses: gyro samples taken before a core reset alone are lost,
  so a frame whose first gyro sample arrived just before such a reset is
  seeded from the next frame's samples; the seeder and the luma input take
  the band geometry at different moments, so geometry should be committed
  between frames; a `COMMIT` under way during a ring reset is lost, so
  software commits again after one.

The RTL was frozen at commit e8d4ebf. One change followed, with its reason
from a report: commit 4dc9862 builds the test-mode reset bypass around a kit
cell, because sign-off run 7's crossings check found the raw core reset
merged into the logic of 2,638 registers (runs/03_signoff_run7.rst,
runs/04_signoff_run14.rst). A second change followed for release 1.1: commit 8dbc828 makes the
configuration receiver take no bundle while the ring reset, synchronized
into the core domain, is asserted, because the four-state simulator's
`reset_both` run of the synthesized netlist showed the stream ready outputs
unknown from core cycle 130 when the core was released before the ring
(runs/08_reset_order.rst). Later RTL changes need a reason from a report, a
review or a failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | top-level testbench; models of the macros, the clock gate cells (generated) and the reset bypass cell |
| model/ | reference model and case generator |
| tests/ | generated cases, scan and four-state check benches |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one Tcl script a layout stage, the reset-order ECO stage, settings, pin-order file, release 1.0's DEF checksum |
| release/1.0/rtl/ | release 1.0's copies of the two RTL files that release 1.1 changed, read by the synthesis of the ECO's start |
| scripts/ | project checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
| tools/ | tool set-up, synthesis script, versions, log excerpts |
