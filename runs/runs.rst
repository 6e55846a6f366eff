Runs
====

One row a run that decided something. Slack in ps from the flow's own
reports: setup at SS; hold at the worse of SS and FF from the clock tree on,
and on ideal clocks before it (marked i). Slack at a macro pin rests on the
macros' typical timing view (delays derated by 10%) and is an estimate. The worst
setup and hold paths of flow run 14 pass no macro pin, and those of earlier
runs were not checked for it. Overflow is global-route overflow
(edges with no free track; the router's reserve-track count is given after
the slash). DRC is the router's own check after detailed routing. Area is the
utilization of the core by cells, taps and macros, fill excluded. Records of
the runs named in the last column are in this folder.

runs/signoff.csv is generated: the sign-off command writes it in a run with
``--record`` (last written by the record run of flow run 19, release 1.3.1's layout), and its record check compares
later runs' main figures with it.

The RTL was frozen at commit e8d4ebf. The flow runs 1 to 12 were made at 8 lanes in the order given, on the RTL of
commit 8fb0a1a (runs 1 and 2 on the RTL of ffb7585), with the layout scripts
that commit 01a3d6e holds in their run-12 state. Flow run 13 is the RTL of
e8d4ebf with the scripts of 0251a26 (port buffers, scan_en fanout held after
the tree). Flow run 14 is commit 4dc9862: the one RTL change after the
freeze, the reset bypass as a kit cell that sign-off run 7's crossings check
called for, with the functional reset bound of the same commit; its scripts
are those of run 13. Flow run 15 is commit a6215f9, the planned clock tree
(05_clock_tree.rst). Flow run 16 is commit b795ec5, which repairs and
reports the scan enable nets with the enable free of its case analysis,
because a quick sign-off run of slack and electrical checks on run 15 found a
scan enable pin at 326.8 ps against the 320 ps slew limit. A clean clone of
commit 1a92502 rebuilt run 16's DEF bit for bit (MD5
3a1faa81defdfe03cd6fb40b068995bb), as did the clean clones of sign-off run 16
(commit 3f5e38a), of the release run (3f96cb3) and of c89bd87. Runs 13 to 16
use eight threads. Release 1.1 is run 16 with the reset-order ECO (three
cells added, seven nets routed again) made on its routed database by a
scripted stage, whose start is checked against run 16's MD5. The thread count is part of each stage's command, so a
change of it reruns the stages; a build of the same commit at four threads
gave the same DEF (same MD5).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Instances
     - Record
   * - 32 lanes
     - place
     - +32.3
     - 0
     - -10.2 i
     -
     -
     - 68.4%
     - 126,209
     - 01_first_synthesis.rst
   * - 1
     - place
     - +34.2
     - 0
     - -2.2 i
     -
     -
     - 68.7%
     - 112,934
     - 02_flow_8_lanes.rst
   * - 2
     - place
     - +32.6
     - 0
     - -1.8 i
     -
     -
     - 68.3%
     - 111,629
     - 02_flow_8_lanes.rst
   * - 3
     - clock tree
     - +15.7
     - 0
     - +5.2
     -
     -
     - 69.8%
     - 120,220
     - 02_flow_8_lanes.rst
   * - 4
     - global route
     - +3.8
     - 0
     - +5.5
     - 0 / 8
     -
     - 70.6%
     - 123,896
     - 02_flow_8_lanes.rst
   * - 5
     - detailed route
     - (run 4)
     -
     -
     - (run 4)
     - 70
     -
     -
     - 02_flow_8_lanes.rst
   * - 6
     - detailed route
     - +21.2
     - 0
     - +6.2
     - 0 / 37
     - 60
     - 70.5%
     - 123,462
     - 02_flow_8_lanes.rst
   * - 7
     - route, GDS, views
     - +13.0
     - 0
     - +5.7
     - 0 / 78
     - 0
     - 71.8%
     - 131,592
     - 03_signoff_run7.rst
   * - 8 to 11
     - global route
     - +8.2 to +11.3
     - 0
     - +6.4 to +7.2
     - 0 / 23 to 60
     -
     - 70.7 to 71.7%
     - 124,763 to 131,045
     - 02_flow_8_lanes.rst
   * - 12
     - route, GDS, views
     - +8.0
     - 0
     - +6.2
     - 0 / 53
     - 0
     - 70.8%
     - 124,811
     - 02_flow_8_lanes.rst
   * - 13
     - route, GDS, views
     - +23.1
     - 0
     - +6.1
     - 0 / 4
     - 0
     - 70.6%
     - 123,328
     - 04_signoff_run14.rst
   * - 14
     - route, GDS, views
     - +13.3
     - 0
     - +5.3
     - 0 / 5
     - 0
     - 70.6%
     - 123,359
     - 04_signoff_run14.rst
   * - 15
     - route, GDS
     - +21.2
     - 0
     - +5.9
     - 0 / 7
     - 0
     - 70.3%
     - 121,939
     - 05_clock_tree.rst
   * - 16
     - route, GDS, views
     - +10.9
     - 0
     - +5.6
     - 0 / 8
     - 0
     - 70.3%
     - 121,343
     - 06_signoff_clean.rst
   * - 16 + ECO
     - reset-order ECO on run 16, GDS, views
     - +10.9
     - 0
     - +5.6
     - (incremental)
     - 0
     - 70.3%
     - 121,346
     - 10_reset_order_eco.rst
   * - 17 (G)
     - release 1.2: route, ECO stage, GDS, views
     - +17.1
     - 0
     - +5.3
     - 0 / 68
     - 0
     - 68.6%
     - 618,195
     - 15_release_1_2_layout.rst
   * - 18
     - release 1.3: spares, revision byte, synthesis at high effort; route, ECO stage, views
     - +13.5
     - 0
     - +5.1
     - 0 / 68
     - 0
     - 68.6%
     - 618,360
     - 20_release_1_3_layout.rst
   * - 19
     - release 1.3.1: the four repairs at the ports and the seeder's wait for a configuration; route, ECO stage, views
     - +28.5
     - 0
     - +5.1
     - 0 / 10
     - 0
     - 68.9%
     - 614,613
     - 25_release_1_3_1.rst

Flow run 17 is release 1.2's layout, commit 49f1c96: the current RTL with
the seven read register gates behind the SAD array's gate, the chains
restitched after the tree, hold repair of missed ends only, leakage-limited
sizing and the ECO stage as the hand-off (its instance count includes fill).
The trial runs that decided it (A to F) are in runs/15_release_1_2_layout.rst
with their slack, hold buffers, cell area and SLVT share. The record run on
its layout, ``--only size,placement,routing,power,slack,exceptions,constrained
--record``, wrote runs/signoff.csv (runs/13_power_breakdown.rst).
The clean clones of sign-off run 18 (commit 7690b23) and of release 1.2's
release run (commit 9485192) rebuilt its hand-off DEF bit for bit (MD5
729e0a1db162ec94cfcf1616290e91d4), at eight threads (runs/16_signoff_release_1_2.rst,
runs/18_release_1_2.rst). The extra cases for the unchanged testbench are
recorded in runs/17_extra_cases.rst.

Flow run 18 is release 1.3's layout on the working checkout: the RTL with
the revision byte (commit 33b79f4), the spare step and synthesis at high
effort. Its routed DEF has MD5 41248f554d1ccd3d2a04245adaab8c1b at seven and
at eight threads. The first layout with spares, at the default synthesis
effort, and the trial of power recovery in the ECO stage are in
runs/20_release_1_3_layout.rst.

The testbench of release 1.3, with its mutant and crossing figures, is
recorded in runs/19_testbench_1_3.rst.

Sign-off run 20 is ``make signoff`` in a fresh clone of commit 0182640,
after runs/signoff.csv was recorded on flow run 18's layout. It rebuilt the
same routed DEF and ended SIGNOFF PASS (runs/22_signoff_release_1_3_pass.rst).
The four control mutants that survive it are recorded in
runs/23_mutant_survivors.rst.

The release run of release 1.3 is ``make release`` in a fresh clone of
commit 98bde9e. It rebuilt the same routed DEF and ended SIGNOFF PASS with
the release bars (runs/24_release_1_3.rst).

Flow run 19 is release 1.3.1's layout on the working checkout at commit
c74b3bf: the RTL with the four repairs at the ports and the seeder's wait
for a configuration (commits dcf7819 and 5d4307a), with release 1.3's
scripts and settings. Its routed DEF has MD5
6588cc02ddc52214dddc683645b6eb70, and the build of commit eadd2db (one
declaration moved) gave the same DEF. The record run on its layout wrote
runs/signoff.csv at commit f46e001. Sign-off run 21 is ``make signoff`` in a
fresh clone of commit eadd2db, and the release run of release 1.3.1 is
``make release`` in a fresh clone of commit 54b9a22; both rebuilt the same
routed DEF and ended SIGNOFF PASS, the second with the release bars
(runs/25_release_1_3_1.rst).
