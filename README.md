# Urbania-WPE

Urbania-WPE is the rolling-shutter warp estimator of a phone camera SoC. It
matches 8x8 blocks of the current quarter-resolution luma frame against the
reference frame around a gyro-predicted offset, turns each accepted match into
two homography equations for its row band, and at frame end solves one
smoothness-regularized system for the eight coefficients of every band. It is
one flat block, `wpe_top`, in ASAP7 at 690 ps (1.45 GHz, SS, 0.63 V, 100 C),
with 45 SRAM macros, built at 8 SAD lanes. The installed sign-off command's
whole run from a clean checkout of commit 3f5e38a, every stage rebuilt from
committed files, ended **SIGNOFF PASS** (sign-off run 16,
runs/06_signoff_clean.rst); what stays open is listed under Status.

<img src="doc/layout.png" width="200" alt="routed block: four macro columns, two logic channels, interfaces on the north edge">

## Release 1.0

Release 1.0 is commit 3f96cb3. Its release run (runs/07_release.rst) is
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
run 16" is `make signoff` in a fresh clone of commit 3f5e38a with an empty
build folder and an empty HOME: synthesis, flow run 16 to GDS, the hand-off
views, the installed `signoff` command's whole run (both modes at SS, TT and
FF) and the project's own scripts. Flow run 16's DEF was rebuilt bit for bit
by three clean clones; later commits change no RTL, constraint or layout
script.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, both modes | >= 0 at 690 ps | +22.4 ps (func, SS) | sign-off run 16 |
| hold at SS, TT and FF, both modes | >= 0 | +5.7 ps (FF), +10.5 ps (SS) | sign-off run 16 |
| setup and hold, final layout | >= 0 | +10.9 ps, +5.6 ps (flow's own report) | flow run 16 |
| setup and hold at macro pins | >= 0 | +107.8 ps at SS, +6.2 ps at FF (estimate: typical macro view) | sign-off run 16 |
| clock latency, skew | none set | 208 ps at SS, 18.5 ps; port skew 6.8 ps | sign-off run 16 |
| SLVT share of cells | at most 35% | 16.7% | sign-off run 16, check-handoff |
| static IR drop | at most 3% a rail | VDD 1.80%, VSS 1.65% (estimate: macro power from the specification's figures) | sign-off run 16 |
| power on the workload (TT) | none set | 144.4 mW, clock 12.7 mW (estimate: macro power from the specification's figures) | sign-off run 16 |
| withdrawn fakeram_256x64 | none | none in netlist, DEF, LEF or GDS | sign-off run 16, check-handoff, check-views |
| north pin order | pin-order file | matches flow/wpe.pins | sign-off run 16, check-handoff |
| floorplan utilization, aspect | 63%, 1.5 | 62.9%, 1.502 | flow run 16, check-floorplan |
| die area | at most 51,300 um2 | 51,299.2 um2 | sign-off run 16 (goals) |
| DRC, LVS, routing, antennas | clean | pass; 0 router markers, 0 antenna | sign-off run 16, flow run 16 |
| crossings | every crossing listed | 5 synchronizers, 2 bundles, 1 reset entry; pass | sign-off run 16 |
| equivalence, routed netlist to RTL | proved | proved (exit 0), 61 s | clean clone of 1a92502, `make equiv` |
| scan | 16 chains shift | 16 chains, 0 wrong bits | sign-off run 16, scan-sim |
| four-state reset check | every control output known | 0 unknown of 31,814 samples | sign-off run 16, xcheck |
| hand-off views | each read by its consumer | pass | sign-off run 16, check-views |
| lanes | 8 to 40 | 8 | sign-off run 16 (bench) |
| block interval within a strip | 8 x ceil(153/lanes) = 160 | 160 | sign-off run 16 (bench) |
| workload frame | under 50,000 cycles | 37,195, equal to the model | sign-off run 16 (bench) |
| output beats of the workload frame | each accepted in the model's cycle | 9 of 9 | sign-off run 16 (bench) |
| clock gates | each stops once its unit or macro is idle | 49 gates watched in every bench run | sign-off run 16 (bench) |
| coverage | 90% of lines and branches | 99.1%, 97.6% | sign-off run 16 |
| mutants | 85% of all, 70% of control | 30 of 30, 16 of 20 | sign-off run 16 |
| placed instances | 80,000 first estimate, 119,700 corrected plan at 8 lanes | 115,673 cells (taps, end caps, macros and fill aside) | sign-off run 16 |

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
coverage and mutants checks; the four-state reset check; takes the flow at
full size through detailed routing; checks the floorplan, pin and scan
targets, slack and router violations against signoff/pending; runs the
early sign-off on the placed DEF; proves the routed netlist equal to the
RTL; and runs the hand-off and scan-shift checks and the testbench's
`selection` run on the routed netlist, with every clock gate of the netlist
watched. Each failing step that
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

`make signoff` (a whole sign-off run, 84 minutes on six cores in sign-off
run 16) builds the layout and the hand-off views, runs the sign-off, and
then the project's own scripts, `make check-views` and its fault test
among them, each even after a failure. `make release` does the same with
the sign-off's release bars, and no item of signoff/pending excuses a
failure there.
The views check reads every view with the tool that consumes it and fails on a
missing or unreadable one. `make sim` (every bench run in the four-state
simulator), `make views` (GDS, LEF, Liberty a corner, netlist, SPEF, SDC, pin
order) and each stage name (`make place`, `make route`) are the other entry
points.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator,
KLayout, ImageMagick's convert for the README picture, and Python 3 with
NumPy. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are described in tools/README.rst.

## Status

Figures in this section come from flow run 16 and sign-off run 16
(runs/06_signoff_clean.rst), the clock tree trials (runs/05_clock_tree.rst)
and the clean-clone runs of `make test`'s steps named below.

Closed:
- specification (doc/plan.rst, with the outline, the planned size, the clock
  tree and the clock gates derived), interface (doc/interface.rst), design
  review table (doc/design_review.rst), integration notes
  (doc/integration.rst);
- reference model and generated cases; full-size RTL; top-level testbench
  with twelve runs, all passing bit for bit and cycle for cycle against the
  model, also from random start states, with every clock gate checked to
  stop once its unit or macro is idle; coverage and mutant bars;
- flow at full size to routed GDS and hand-off views at 690 ps, with the
  clock tree built to a written plan; the block is one level, so its
  sign-off timing is its flat timing;
- whole sign-off run 16 from a clean checkout: SIGNOFF PASS at the level
  `wpe`, 28 checks passed, the die area goal included; the project's own
  scripts passed in the same run (hand-off, scan shift, four-state reset,
  views and the views fault test); signoff/pending is empty;
- every own check fails on a missing, empty or cut report, each with a fault
  test that `make test` runs. A clean clone of 1a92502 passed 19 of
  `make test`'s steps (all but `function` and `early`), and `function` passed
  on the merged bench with the output beat check.

Open:
- the sign-off's `lock` check was not applicable in sign-off run 16, because
  the clone stood outside the folder that holds the locked limits; `signoff
  lock` passed in the working checkout, and the function runs' lock check
  passed;
- four mutant survivors (92, 94, 97, 101) have no test of their own: by
  reasoning, not proof, they can't change an output at the ports (a
  redundant reset term, settings that only change once the frame before is
  out, a register that toggles back to its value), as
  runs/04_signoff_run14.rst explains; mutant 7 (the statistics clock enable)
  is now caught by the clock gate checks;
- the sign-off DRC ran on 107 of 532 windows, as the command draws them;
  ASAP7 has no LVS deck, so LVS traced metal to the cells' pins without
  extracting devices; the `rtl` check rests 386 of 71,689 compare points on
  random runs (the equivalence check in CI proves the same netlist in full);
- the worst hold slack is 5.7 ps at FF, on a scan path, and about half of
  the 9,386 hold buffers end at scan inputs, because the chains are stitched
  by location before the tree; the ECO stage is scripted but off;
- the sign-off's gate-level runs flatten every cell into logic, so the clock
  gate checks watch no gate there; at gate level the gates are checked by the
  simulator's run on the routed netlist (`make bench-netlist`,
  runs/09_gate_checks.rst);
- power, IR drop and slack at macro pins are estimates, because the macros
  have only a typical timing view and the specification's power figures;
- known weaknesses: at power-up a core reset released before the ring reset
  has passed its synchronizer lets the core take a bundle from the unreset
  ring node (the four-state simulator's `reset_both` run of the synthesized
  netlist shows the stream ready outputs unknown from core cycle 130; the
  specification now requires the core reset to be released no earlier than
  the ring reset, and software to write `COMMIT` before the first frame);
  gyro samples taken before a core reset alone are lost, so a frame whose
  first gyro sample arrived just before such a reset is seeded from the next
  frame's samples; the seeder and the luma input take the band geometry at
  different moments, so geometry should be committed between frames.

The RTL was frozen at commit e8d4ebf. One change followed, with its reason
from a report: commit 4dc9862 builds the test-mode reset bypass around a kit
cell, because sign-off run 7's crossings check found the raw core reset
merged into the logic of 2,638 registers (runs/03_signoff_run7.rst,
runs/04_signoff_run14.rst). Later RTL changes need a reason from a report, a
review or a failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | top-level testbench; models of the macros, the clock gate cells (generated) and the reset bypass cell |
| model/ | reference model and case generator |
| tests/ | generated cases, scan and four-state check benches |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one Tcl script a layout stage, settings, pin-order file |
| scripts/ | project checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
| tools/ | tool set-up, synthesis script, versions, log excerpts |
