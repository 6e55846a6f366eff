# Urbania-WPE

Urbania-WPE is the rolling-shutter warp estimator of a phone camera SoC. It
matches 8x8 blocks of the current quarter-resolution luma frame against the
reference frame around a gyro-predicted offset, turns each accepted match into
two homography equations for its row band, and at frame end solves one
smoothness-regularized system for the eight coefficients of every band. It is
one flat block, `wpe_top`, in ASAP7 at 690 ps (1.45 GHz, SS, 0.63 V, 100 C),
with 45 SRAM macros, built at 8 SAD lanes. The installed sign-off command's
whole run on the routed layout of commit 67a9e6e ended **SIGNOFF PASS**
(sign-off run 14, runs/04_signoff_run14.rst); what stays open is listed
under Status.

<img src="doc/layout.png" width="200" alt="routed block: four macro columns, two logic channels, interfaces on the north edge">

## Targets and results

Each figure names the run that made it; the records are in runs/. "Sign-off
run 14" is the installed `signoff` command's whole run, both modes at SS, TT
and FF, on flow run 14's routed layout. Flow run 14 is the flow of commit
4dc9862; the CI build of commit 67a9e6e reproduced its DEF, GDS and netlist
bit for bit, so these figures are that commit's (later commits change no
RTL, constraint or layout script).

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, both modes | >= 0 at 690 ps | +19.4 ps (func, SS) | sign-off run 14 |
| hold at SS, TT and FF, both modes | >= 0 | +6.3 ps (FF), +12.8 ps (SS) | sign-off run 14 |
| setup and hold, final layout | >= 0 | +13.3 ps, +5.3 ps (flow's own report) | flow run 14 |
| setup and hold at macro pins | >= 0 | +117.4 ps at SS, +7.1 ps at FF (estimate: typical macro view) | sign-off run 14 |
| SLVT share of cells | at most 35% | 16.6% | flow run 14, check-handoff |
| static IR drop | at most 3% a rail | VDD 1.57%, VSS 1.28% (estimate: macro power from the specification's figures) | sign-off run 14 |
| power on the workload (TT) | none set | 145.0 mW (estimate: macro power from the specification's figures) | sign-off run 14 |
| withdrawn fakeram_256x64 | none | none in netlist, DEF, LEF or GDS | flow run 14, check-handoff |
| north pin order | pin-order file | matches flow/wpe.pins | flow run 14, check-handoff |
| floorplan utilization | 63% target | 62.9% | flow run 14, check-floorplan |
| die area | at most 51,300 um2 | 51,299.2 um2 (the goal joined the limits after this run) | sign-off run 14 |
| DRC, LVS, routing, antennas | clean | pass; 0 router markers, 0 antenna | sign-off run 14, flow run 14 |
| crossings | every crossing listed | 5 synchronizers, 2 bundles, 1 reset entry; pass | sign-off run 14 |
| equivalence, routed netlist to RTL | proved | proved (exit 0), 39 s | CI dry run of 67a9e6e |
| scan | 16 chains shift | 16 chains, 0 wrong bits | flow run 14, scan-sim |
| lanes | 8 to 40 | 8 | bench |
| block interval within a strip | 8 x ceil(153/lanes) = 160 | 160 | bench workload |
| workload frame | under 50,000 cycles | 37,195, equal to the model | bench workload |
| output beats of the workload frame | each accepted in the model's cycle | 9 of 9 | bench workload |
| coverage | 90% of lines and branches | 99.1%, 97.6% | sign-off run 14 |
| mutants | 85% of all, 70% of control | 29 of 30, 16 of 20 | sign-off function checks after run 14 |
| placed instances | 80,000 first estimate, 119,700 corrected plan at 8 lanes | 117,689 cells (taps, end caps, macros and fill aside) | sign-off run 14 |

The SRAM macros come with a typical timing view only, whose delays the
constraints derate by 10% at every corner, and their power is the kit's
Liberty figures plus the specification's 1.8 mW for each 128x64 macro and 0.5
mW for the 32x46. Figures that rest on them are estimates and are marked so.
In sign-off run 14 these adders make 79.7 mW of the 88.7 mW of macro power,
and the worst VDD drop lies at a macro (`u_stats/sum_bank[2]`). The worst
setup path of that run (solver register to register) and its worst hold path
(a scan path at FF) pass no macro pin, nor do flow run 14's own worst paths.
The worst hold at a macro pin is only 0.8 ps above the block's worst, though,
so a macro view that differs at FF can move the worst hold onto a macro input.

## Test command

```
make test
```

It regenerates the test cases from the reference model and compares them
with the committed ones; runs the sign-off command's lock, design, bench,
coverage and mutants checks; the four-state reset check; takes the flow at
full size through detailed routing; checks the floorplan, pin and scan
targets, slack and router violations against signoff/pending; runs the
early sign-off on the placed DEF; proves the routed netlist equal to the
RTL; and runs the hand-off and scan-shift checks. Each failing step that
signoff/pending lists by name is reported and does not fail the run.

The fault tests in the same run (`route-report-fault`, `clock-report-fault`,
`check-floorplan-fault`, `slack-check-fault`, `check-handoff-fault`,
`scan-sim-fault`, `xcheck-fault`, `sim-fault` and `run-steps-fault`) run each
project check on an altered copy of its input, such as a deleted, emptied or
truncated report, a netlist or DEF cut short, two swapped pins, a zero chain
length, or a workload case whose list of output beat cycles has one beat a
cycle late or its last beat cut. A fault test passes only if its check fails
with the expected message, so that a check stopping for another reason does
not count. The router leaves
its report empty after a clean route, so the route stage accepts an empty
report only when the router's own violation count is zero.

`make signoff` (a whole sign-off run, about 80 minutes on six cores) builds
the hand-off views first and then runs `make check-views` and its fault test.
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

Figures in this section come from flow run 14, sign-off run 14, the CI dry
runs of commits 67a9e6e, 704e565 and 5427f66, and the sign-off function and
gate-level checks made after run 14 with the fourth `bad_bands` frame
(runs/04_signoff_run14.rst).

Closed:
- specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst), integration notes (doc/integration.rst);
- reference model and generated cases; full-size RTL; top-level testbench
  with twelve runs, all passing bit for bit and cycle for cycle against the
  model, also from random start states; coverage and mutant bars;
- flow at full size to routed GDS and hand-off views (GDS, LEF, Liberty for
  SS, TT and FF each written in a session with only that corner loaded,
  netlist, SPEF, SDC for both modes, pin order) at 690 ps; the block is one
  level, so its sign-off timing is its flat timing;
- whole sign-off run 14: SIGNOFF PASS, 28 checks passed; signoff/pending is
  empty;
- CI dry runs of 67a9e6e, 704e565 and 5427f66 on clean clones: 15 of 15
  steps passed in each (22 to 26 minutes), with an empty signoff/pending.

Open:
- five mutant survivors have no test of their own: by reasoning, not
  proof, they can't change an output at the ports (power-only enable, a
  redundant reset term, settings that only change once the frame before is
  out, a register that toggles back to its value), as
  runs/04_signoff_run14.rst explains; the bars are met (a sixth survivor, in
  the solver's rounding, is now caught by a fourth `bad_bands` frame);
- the sign-off DRC ran on 107 of 532 windows a draw, as the command draws
  them (the whole run's draw and two more with `--seed 2` and `--seed 3`
  passed, and they may overlap);
  ASAP7 has no LVS deck, so LVS traced metal to the cells' pins without
  extracting devices; the `rtl` check rests 387 of 71,689 compare points on
  random runs (the equivalence check in CI proves the same netlist in full);
- the worst hold slack is 6.3 ps at FF, on a scan path; the ECO stage is
  scripted but off;
- power, IR drop and slack at macro pins are estimates, because the macros
  have only a typical timing view and the specification's power figures;
- known weaknesses: gyro samples taken before a core reset alone are lost,
  so a frame whose first gyro sample arrived just before such a reset is
  seeded from the next frame's samples; the seeder and the luma input take
  the band geometry at different moments, so geometry should be committed
  between frames.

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
| tb/ | top-level testbench; models of the macros, the clock gate and the reset bypass cell |
| model/ | reference model and case generator |
| tests/ | generated cases, scan and four-state check benches |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one Tcl script a layout stage, settings, pin-order file |
| scripts/ | project checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
| tools/ | tool set-up, synthesis script, versions, log excerpts |
