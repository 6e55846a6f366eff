# Urbania-WPE

Urbania-WPE is the rolling-shutter warp estimator of a phone camera SoC. It
matches 8x8 blocks of the current quarter-resolution luma frame against the
reference frame around a gyro-predicted offset, turns each accepted match into
two homography equations for its row band, and at frame end solves one
smoothness-regularized system for the eight coefficients of every band. It is
one flat block, `wpe_top`, in ASAP7 at 690 ps (1.45 GHz, SS, 0.63 V, 100 C),
with 45 SRAM macros, built at 8 SAD lanes. The block is **not signed off**:
the one whole sign-off run so far ended SIGNOFF FAIL (see Status).

<img src="doc/layout.png" width="200" alt="routed block: four macro columns, two logic channels, interfaces on the north edge">

## Targets and results

Each figure names the run that made it; the records are in runs/. "Sign-off
run 7" is the installed `signoff` command's whole run on flow run 7's routed
layout (commit 01a3d6e with the layout of flow run 7); "flow run 12" is the
flow as committed in 01a3d6e.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, both modes | >= 0 at 690 ps | +21.0 ps (func, SS) | sign-off run 7 |
| hold at SS and FF, both modes | >= 0 | +5.4 ps (FF), +12.2 ps (SS) | sign-off run 7 |
| setup and hold, final layout | >= 0 | +8.0 ps, +6.2 ps (flow's own report) | flow run 12 |
| SLVT share of cells | at most 35% | 16.2% | flow run 12, check-handoff |
| static IR drop | at most 3% a rail | VDD 1.56%, VSS 1.32% | sign-off run 7 |
| withdrawn fakeram_256x64 | none | none in netlist, DEF or GDS | flow run 12, check-handoff |
| north pin order | fabric order | matches flow/wpe.pins | flow run 12, check-handoff |
| router violations, antennas | 0 | 0, 0 | flow run 12 |
| lanes | 8 to 40 | 8 | bench, commit e8d4ebf |
| block interval within a strip | 8 x ceil(153/lanes) = 160 | 160 | bench workload |
| workload frame | under 50,000 cycles | 37,195, equal to the model | bench workload |
| coverage | 90% of lines and branches | 99.1%, 97.6% | sign-off function checks |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off function checks |
| placed instances | about 80,000 planned | 111,126 (before fill) | flow run 12 |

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
`make signoff` (a whole sign-off run, about 70 minutes), `make sim` (every
bench run in the four-state simulator), `make views` (GDS, LEF, Liberty a
corner, netlist, SPEF, SDC, pin order) and each stage name (`make place`,
`make route`) are the other entry points.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD, Verilator,
KLayout, ImageMagick's convert for the README picture, and Python 3 with
NumPy. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are described in tools/README.rst.

## Status

Closed:
- specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst), integration notes (doc/integration.rst);
- reference model and generated cases; full-size RTL; top-level testbench
  with twelve runs, all passing bit for bit and cycle for cycle against the
  model, also from random start states; coverage and mutant bars;
- flow at full size to routed GDS and hand-off views at 690 ps with setup and
  hold met in the flow and at sign-off; equivalence of the routed netlist with
  the RTL; scan shift through all 16 chains; four-state reset check.

Open (each listed in signoff/pending or runs/):
- sign-off run 7 ended SIGNOFF FAIL with 26 checks passed, DRC, LVS, IR,
  power, gate-level simulation and timing among them; it failed `crossings`
  (the raw core reset reaches registers through synthesized test-mode bypass
  logic), `electrical:port_buffers` and `record` (runs/signoff.csv written
  since); flow run 13 of commit 0251a26 adds port buffers and passes sign-off
  slack (+27.2 ps setup, +5.8 ps hold), clocks and electrical, but has not
  had a whole run;
- the scan_en fanout and chain-trace fixes of 0251a26 wait for a CI build
  to confirm them (signoff/pending);
- known weaknesses: gyro samples taken before a core reset alone are lost,
  so a frame whose first gyro sample arrived just before such a reset is
  seeded from the next frame's samples; the seeder and the luma input take
  the band geometry at different moments, so geometry should be committed
  between frames.

The RTL is frozen at commit e8d4ebf; later RTL changes need a reason from a
report, a review or a failing test.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | top-level testbench, macro and clock-gate models |
| model/ | reference model and case generator |
| tests/ | generated cases, scan and four-state check benches |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one Tcl script a layout stage, settings, pin-order file |
| scripts/ | project checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and records |
| tools/ | tool set-up, synthesis script, versions, log excerpts |
