Power and area breakdown of release 1.1
=======================================

Release 1.1's layout was rebuilt from commit a997e59 (routed DEF MD5
9927269e46aeeb7d3bb4696ece4e2162, the released one) and the sign-off's power
check was run on it alone (``signoff run signoff/wpe.toml --only power``,
1,370 s). It gave ``power_mw`` 144.45, the figure of sign-off run 17. The
breakdown below is ``make power-breakdown POWER_RUN=...`` on that run's
folder: ``scripts/power_breakdown.py`` reads the check's instance table
(``power/instances.tsv``, TT, the workload's activity), the activity file
that the check applied, and the netlist that the check exported from the
DEF. Macro power is the kit's Liberty figure plus the specification's 1.8 mW
for each 128x64 and 0.5 mW for the 32x46, so it is an estimate, as is every
total that holds it.

The script fails on a missing table, on a table cut inside a line, on one
cut at a line end (fewer instances than the netlist), on an activity or
netlist line it does not understand and on a load enable it cannot find.
The table lists taps and fill first, so the table cut at a line end holds
none of the logic.
``make power-breakdown-fault`` ran the first three on copies of this run's
table, and each failed on its expected line::

   FAIL no power table build/wpe/checks/power_fault/missing/instances.tsv
   FAIL power table build/wpe/checks/power_fault/cut/instances.tsv is cut inside its last line
   FAIL power table lists 0 instances besides taps and fill, the netlist holds 115721

By class
--------

=============  =========  =====  =====
Class          Instances  mW     Share
=============  =========  =====  =====
register       22,730     33.55  23.2%
clock tree     1,298      12.57  8.7%
clock gate     49         0.11   0.1%
hold buffer    9,386      1.93   1.3%
combinational  82,213     7.64   5.3%
macro          45         88.66  61.4%
=============  =========  =====  =====

The macros' 88.66 mW are 9.0 mW of Liberty power and 79.7 mW of the
specification's figures. The logic takes 55.8 mW. By unit, ``u_front`` holds
30.48 mW of register power and 5.24 mW of combinational power, against
1.34 mW and 0.84 mW of registers in the gated solver and statistics units.
The clock tree and the hold buffers are block-level cells.

Register groups
---------------

Registers are grouped by name with their indices taken off. The clock column
is the clock gate or port that the register's clock pin traces back to. The
load duty is the share of workload cycles in which the group's load enable
is high, from the activity of the enable's flop. A capture group has no
enable and loads on every edge. The script traces the enables of the groups
that the measures below act on and leaves the others "not traced". The read duty of a capture group is the share of cycles
whose edge loads a value that is later read. "Q changes a cycle" is the
measured toggle rate of the outputs.

============================  ========  =====  ======  =======  ==========  ======  =========
Group                         Clock     Flops  mW      uW each  Load duty   Read    Q changes
============================  ========  =====  ======  =======  ==========  ======  =========
``u_sad/view``                SAD gate  3,968  10.846  2.73     not traced          0.355
``region_data``               core_clk  3,968  6.630   1.67     0.0049              0.0023
``window_capture_data``       core_clk  1,024  1.763   1.72     every edge  0.020   0.011
``u_sad/lanes/reference``     SAD gate  512    1.459   2.85     not traced          0.344
``u_sad/lanes/difference``    SAD gate  576    1.386   2.41     not traced          0.308
``u_sad/rows``                SAD gate  512    1.274   2.49     not traced          0.351
``strip_capture_data``        core_clk  512    0.858   1.68     every edge  0.0049  0.0047
``block_data``                core_clk  512    0.856   1.67     0.0049              0.0025
``u_core_cfg/cfg_next``       core_clk  133    0.243   1.83     not traced          0.0000
``u_control/pending_cfg``     core_clk  133    0.243   1.82     not traced          0.0000
``u_control/frame_settings``  core_clk  132    0.241   1.82     not traced          0.0000
``win_bank.addr``             core_clk  112    0.199   1.78     not traced          0.018
``u_core_status/st_bundle``   core_clk  85     0.152   1.79     not traced          0.0000
``u_core_status/held``        core_clk  85     0.152   1.79     not traced          0.0000
``u_solver/row_buffer``       solver    512    0.134   0.26     not traced          0.0006
============================  ========  =====  ======  =======  ==========  ======  =========

6,261 enable flops sit on the free-running clocks and take 9.96 mW, and the
two capture groups load on every edge for another 2.62 mW. A register on the
free clock costs 1.67 to 1.83 uW whatever it loads, against 0.26 uW in the
gated solver. The SAD array's ``view``, ``rows`` and lane registers are the
largest groups, but they shift or accumulate on every edge while the array's
own gate is open, so they are busy rather than idle.

Hold buffers
------------

==================  =====
Cell                Count
==================  =====
BUFx2_ASAP7_75t_L   6,598
BUFx4_ASAP7_75t_L   2,787
BUFx2_ASAP7_75t_SL  1
==================  =====

========================  =====
Chain of buffers ends at  Count
========================  =====
scan input                5,855
data and scan inputs      213
data input                2,583
macro pin                 735
========================  =====

6,068 of the 9,386 buffers serve scan inputs. Every hop between flops on the
same clock leaf needs none, and 4,816 of the 11,655 hops between two leaves
got one, because the chains were stitched by location before the tree.

Measures and predicted savings
------------------------------

**Clock gates on the input stage's read registers** (``region_data`` by word
column, ``window_capture_data``, ``strip_capture_data``, ``block_data``,
6,016 flops behind seven gates enabled by their load cycles). They act on
10.11 mW of register power. At duties of 0.5 to 2% a gated register should
cost about what one of the solver's does (0.26 uW), which predicts 8.5 mW
saved in these registers. Their clock leaves stop with their gates, which
carry about a quarter of the tree's sinks, so about 2 mW of the tree's
12.57 mW should go too. The 4,480 enable flops lose their hold multiplexers,
which the first synthesis of the change showed as 614 um2 less cell area
(15,051 to 14,437 um2).

**Scan chains restitched after the tree.** They act on the 6,068 hold
buffers at scan inputs. A trial on release 1.0's placement left 4,188 hold
buffers in the routed block, 23 of them at scan inputs, which predicts about
5,200 fewer buffers, about 1.0 mW and 420 um2.

**Not gated.** The configuration and status registers (``cfg_next``,
``pending_cfg``, ``st_bundle``, ``held``, 1.0 mW together) load when a
bundle crosses or a frame has ended, which the testbench counts as idle time,
so a gate there breaks the testbench's gate bound (a trial gate on
``cfg_next`` failed ``test=workload`` 80 cycles into an idle span). The
stream skid buffers hold beats through a core reset alone, so a gate forced
open in reset would need their hold multiplexers anyway. ``frame_settings``
(0.24 mW) and the window addresses (0.20 mW) were left for later.

Together the measures predict about 11.5 mW less logic power, 132.9 mW in
all against the 136.0 mW target, and about 1,030 um2 less cell area, 17,540
um2 against 18,100.

Found on the way
----------------

Release 1.0 and 1.1 leave 278 flops off the scan chains. Synthesis maps some
short-slack registers to SLVT flops, and the scan swap knew only the LVT
twins, so it left them plain ("7 left out by name" counted only the reset
synchronizers). The floorplan check now fails on any flop other than a reset
synchronizer that is not a scan flop; on the restitch trial of release 1.0's
netlist it reports ``FAIL every flop but the reset synchronizers is a scan
flop, 278 are not``. Release 1.2's scan swap has twins for both flavours.

Measured on release 1.2
-----------------------

The same script on the record run of release 1.2's layout (``signoff run
--only size,placement,routing,power,slack,exceptions,constrained --record``
on the layout of commit 49f1c96, run G in
runs/15_release_1_2_layout.rst) gave 129.3 mW on the workload at TT. The
macros' 88.66 mW are unchanged.

===================================  ========  ===========  ========  =========
Figure                               Release   Predicted    Release   Saved
                                     1.1                    1.2
===================================  ========  ===========  ========  =========
read registers behind the new gates  10.11 mW  8.5 saved    0.21 mW   9.90 mW
all registers                        33.55 mW               24.19 mW  9.36 mW
clock tree                           12.57 mW  2 saved      8.92 mW   3.65 mW
hold buffers                         1.93 mW   1.0 saved    0.08 mW   1.85 mW
combinational                        7.64 mW                7.41 mW   0.23 mW
logic in all                         55.8 mW   11.5 saved   40.7 mW   15.1 mW
power_mw                             144.4 mW  132.9        129.3 mW  15.1 mW
hold buffers (count)                 9,386     about 4,200  2,306     7,080
cell area                            18,570.8  17,540       17,706.9  863.9 um2
===================================  ========  ===========  ========  =========

The gated registers cost 0.02 to 0.07 uW each against 1.67 to 1.72 uW
before, far below the solver's 0.26 uW that the prediction assumed, since
they pass only 0.5 to 2% of the edges. The clock tree saved more than
predicted because the leaves behind the seven gates stop with them. The hold
buffers fell further than the restitch alone predicted, because release 1.2
also repairs only the ends that miss the hold margin (runs/15). Of the 2,306
left, 1,721 end at data inputs, 572 at macro pins and 13 at scan inputs;
1,310 are BUFx2 and 996 BUFx4, all LVT. The cell area saved less than
predicted, because synthesis now prices SLVT cells higher and sizing keeps
to low-leakage twins, which costs some area on the paths that repair
upsizes.
