Release 1.3.1: four repairs at the ports
========================================

Release 1.3's RTL (commit 98bde9e) had four faults that legal input reaches.
Each was first shown by a new step of the testbench that fails on that RTL,
then repaired at its cause, and the repaired RTL was laid out again by the
flow in release 1.3's slot (flow run 19).

Causes and repairs
------------------

* A frame whose two ``tuser`` beats waited in the port buffers across a core
  reset alone started in the cycle after the configuration receiver took its
  bundle. The front's copy of the settings loads one edge after the take, so
  the frame started on the copy's reset value (1,024 x 768, 16 bands), took
  every later beat and gave no output. The same lag gave a frame that started
  in the cycle after a take between frames the previous bundle. The receiver
  now flags the first cycle after a take (``cfg_new``), in which no frame
  starts (commit dcf7819).
* After a core reset alone the seeder dropped samples up to the next
  frame-start sample, while the luma side realigned on the next ``tuser``
  beats, so the two sides paired on different frames for good.
  ``wpe_frame_pair`` now counts gyro frames begun against luma frames
  started, keeps the count through a core reset alone like the port buffers,
  and after the reset makes the side that passed fewer frames drop whole
  frames until both have passed the same number (commit dcf7819).
* The seeder counted the matcher's releases in a 4-bit count that saturated
  at 7, so a run of refused frames far enough ahead of their gyro samples
  lost releases and stopped the seeder for good. The luma input now waits
  while it is six frames ahead of the gyro side and the seeder begins a frame
  only while the gyro side is at most one frame ahead, so at most seven
  releases are pending and the count no longer saturates (commit dcf7819).
* A refused frame reported the framing error flag that the input still held
  from the legal frame before it. A refused frame's status now carries no
  framing error (commit dcf7819).

The review of the specification's changes (doc/design_review.rst, rows R42
to R54) found a fifth case of the first cause: a frame-start sample held in
the gyro buffer through a core reset alone could be begun on the register
defaults' band geometry before the configuration arrived. The seeder's first
frame now also waits for a configuration (commit 5d4307a).

Tests
-----

Each step below fails on release 1.3's RTL in the sign-off's bench runs and
in the four-state simulator:

.. code-block:: text

   BENCH FAIL: frame C held in both port buffers across a core reset: frame 4 output beat 0 not seen after 35120 cycles
   BENCH FAIL: core reset with the gyro samples a frame ahead of the luma: frame 5 output beat 0: expected 2b6d9ed16c0bfa78ab9bf8eac3f7ffe68, got 23cdda9583fcccf5eb8cc67ac3f563c5a
   BENCH FAIL: ten refused frames ahead of their gyro samples: 16 of 20 gyro samples taken, gyro_ready 0, 0 current and 0 reference beats left
   BENCH FAIL: refused frame after a framing error: ST_FRAME reads 00030008 after 8 frames, expected 00010008

The beat received in the second line is the model's first beat for luma
frame 4 matched on frame 5's samples. The same four runs were also made in
the four-state simulator at 40 lanes, with a copy of the package whose
``LANES`` is 40 in the build folder (``make sim`` with ``BENCH_FILES``
naming the copy): on release 1.3's RTL each fails on the same line, and on
release 1.3.1's RTL (commit c9459f7) all four pass. No make target keeps
this 40-lane run. The steps are in the runs
``reset_core``, ``stream_align``, ``settings`` and ``edges``. Two more steps
hold the seeder's new gates: a frame-start sample held in the gyro buffer
across a core reset alone (``reset_core``) and the gyro side's bound after a
core reset (``stream_align``, with a second reset for the first frame's
gate). ``make sim-pairing-fault`` undoes each repair in a copy of the RTL
(tests/pairing_faults) and runs the covering bench run, which must fail on
its own line. All six fail as they must:

.. code-block:: text

   BENCH FAIL: frame-start sample held across a core reset until the settings arrive: frame 6 output beat 0: expected 2bb9da3aa409f82c5bed12ff43f7c4e1f, got 2bcc2eb9f3ff499d6be92e8533f6e1f10
   BENCH FAIL: gyro side held to one frame ahead after a core reset: 6 gyro samples taken in 1000 cycles with the luma sources idle, expected 5 (frame 5's and two of frame 6)
   BENCH FAIL: gyro side held to one frame ahead after a core reset: 3 samples of frame 6 taken in 1000 cycles after a second core reset with the luma sources idle, expected 2
   BENCH FAIL: ten refused frames ahead of their gyro samples: 2 of 20 gyro samples taken, gyro_ready 0, 0 current and 0 reference beats left

(with the input start and the refused frame's status undone, the first and
last lines of the first block recur). The twelve bench runs took 19.8 s of simulation in
sign-off run 21.

Not checked by the testbench: a bundle taken in the cycle in which a frame
could start between frames, because at the ports that frame running on the
previous bundle can't be told from the bundle arriving a cycle later (the
same gate serves the reset case, which is checked), and the limit on resets
at the pins, which the specification
states and no run drives (review row R43). The two checks of the gyro
side's bound wait a fixed 1,000 cycles, about 20 times the arrival of the
settings after a reset.

Layout
------

The repairs were laid out by a new run of the flow, not by an ECO on release
1.3's routed database, with release 1.3's floorplan, macro places, grid,
pins, spares and scripts.
Flow run 19 is ``make views THREADS=8`` on the working checkout at commit
c74b3bf (the RTL of commit 5d4307a); its routed DEF has MD5
6588cc02ddc52214dddc683645b6eb70. The build of commit eadd2db, which moves
one declaration of the front control ahead of its use (a warning of
synthesis), gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Note
   * - synthesis
     -
     -
     - 90,746 cells (release 1.3: 91,235)
   * - place
     - +28.4
     - +16.0 i
     - utilization 67.9%
   * - clock tree
     - +21.9
     - +5.0
     -
   * - global route
     - +20.7
     - +5.2
     - overflow 0, 10 tracks of reserve
   * - detailed route
     - +28.5
     - +2.2
     - 0 router violations
   * - ECO stage
     - +28.5
     - +5.1
     - 614,613 instances, utilization 68.9%

The routed netlist is proved equal to the RTL (``make equiv``, exit 0, 31 s).

Sign-off
--------

Sign-off run 21 is ``make signoff THREADS=8`` in a fresh clone of commit
eadd2db beside the working checkout, with an empty build folder and an empty
HOME. That commit holds runs/signoff.csv as recorded on flow run 19's layout
(``signoff run signoff/wpe.toml --only
size,placement,routing,power,slack,exceptions,constrained --record`` at commit
f46e001). The run rebuilt flow run 19's routed DEF bit for bit (MD5
6588cc02ddc52214dddc683645b6eb70) and took 55 minutes in the sign-off command
and 64 minutes in all.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1157 s
   PASS  clocks       16 of 16 items passed, 2726 s
   PASS  mutants      2 of 2 items passed, 3300 s
           note: survivor 92 (control): rtl/wpe_skid.sv:30: '!rst' stuck at 1 in 'out_valid & out_take & !rst', in the logic of u_front.u_ref_skid.pop
           note: survivor 94 (control): rtl/wpe_solver.sv:159: u_front.u_control.frame_end stuck at 1 as the condition of 'if (frame_end) begin', in the logic of u_solver.last_row
           note: survivor 97 (control): rtl/wpe_sad_array.sv:110: u_front.u_control.blk_start inverted as the condition of 'if (blk_start) begin', in the logic of u_front.u_sad.texture_min_copy
           note: survivor 101 (control): rtl/wpe_sad_array.sv:429: u_front.u_sad.group_final_pass inverted
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

   clocks | port_skew/func/SS/core_clk | 0.0072365 ns (at most 0.0345), mean 0.204
   clocks | port_skew/func/TT/core_clk | 0.0060943 ns (at most 0.0345), mean 0.1557
   clocks | port_skew/func/FF/core_clk | 0.0063444 ns (at most 0.0345), mean 0.1301
   slack | hold/func/FF | 0.004041 ns (at least 0), u_stats/sum_wdata[45]$_DFFE_PP_/QN to u_stats/sum_bank[0].u_ram/u_macro/wd_in[45]

The own scripts that follow passed, 11 of 11: checks-copy, check-handoff
(SLVT 13.1%, 14,152 of 108,284 standard cells; 2,176 hold buffers; 1,136
spare cells), check-spares-fault, scan-sim, xcheck (160 of 160),
xcheck-netlist (40 of 40), bench-netlist (56 of 56 gates watched),
check-views, check-views-fault, power-breakdown and power-breakdown-fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 20 (release 1.3)
     - Sign-off run 21 (release 1.3.1)
   * - power on the workload at TT (estimate)
     - 129.05 mW
     - 128.29 mW
   * - power by class (power breakdown)
     - registers 24.07, clock tree 8.77, clock gates 0.10, hold buffers
       0.21, combinational 7.15, spares 0.09, macros 88.65 mW
     - registers 23.36, clock tree 8.47, clock gates 0.12, hold buffers
       0.15, combinational 7.46, spares 0.08, macros 88.65 mW
   * - cell area, spares included
     - 17,688.1 um2
     - 17,855.7 um2
   * - synthesized cells
     - 91,235
     - 90,701
   * - setup at SS, TT, FF (func)
     - +19.0, +110.7, +156.1 ps
     - +31.8, +117.1, +159.9 ps
   * - hold at FF, SS, TT (func; FF at a macro pin, estimate)
     - +4.2, +17.6, +11.7 ps
     - +4.0, +8.0, +9.1 ps
   * - ``core_clk`` insertion delay at SS, TT, FF
     - 210.2 ps at SS, the others not recorded
     - 204.0, 155.7, 130.1 ps
   * - ``ring_clk`` insertion delay at SS, TT, FF
     - not recorded
     - 130.2, 102.3, 87.3 ps
   * - clock skew at SS, port skew
     - 23.7 ps, 9.3 ps
     - 20.3 ps, 7.2 ps
   * - static IR drop (estimate)
     - 1.55% VDD (10.8 mV), 1.28% VSS
     - 1.54% VDD (10.8 mV), 1.25% VSS
   * - hold buffers, SLVT share
     - 2,670, 7.4%
     - 2,176, 13.1%
   * - spare cells
     - 1,138 (two ring clusters)
     - 1,136 (one ring cluster, ``spare_c2_12``)
   * - coverage, lines and branches
     - 99.101%, 97.624%
     - 99.203%, 97.870%
   * - mutants, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - utilization, router violations, DRC violations
     - 68.6%, 0, 0
     - 68.9%, 0, 0

The placement put enough ring flops (a tenth of the domain's) in one window
only, so one cluster carries the two ring spare flops where release 1.3 had
two; the ring scan chain is 442 flops long. The four control survivors are
release 1.3's and stand as in runs/23_mutant_survivors.rst. The sign-off DRC
ran on 107 of the die's 532 windows, as the command draws them.

.ci/run in a fresh clone of commit c9459f7, with an empty HOME and a new
build folder, ran ``make test`` to 34 of 34 steps passed in 16 minutes
(``sim-pairing-fault`` among them), and its routed DEF has the same MD5.

Release run
-----------

The release run of release 1.3.1 is ``make release THREADS=8`` in a fresh
clone of commit 54b9a22 beside the working checkout, with an empty build
folder and an empty HOME. It rebuilt flow run 19's routed DEF bit for bit
(MD5 6588cc02ddc52214dddc683645b6eb70) and took 43 minutes in the sign-off
command and 50 minutes in all.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2545 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == signoff-release: pass (2557 s)
   12 passed, 0 failed

The own scripts passed, 11 of 11. The figures equal sign-off run 21's (128.29
mW, 17,855.7 um2, 90,701 synthesized cells, setup +31.8 ps at SS, hold +4.0
ps at FF and +8.0 ps at SS, clock latency 204.0 ps and skew 20.3 ps at SS,
port skew 7.2 ps, IR drop 1.54% and 1.25%, coverage 99.203% and 97.870%,
mutants 30 of 30 and 16 of 20), with the same four control survivors, which
signoff/pending lists under a key of the project's own.
