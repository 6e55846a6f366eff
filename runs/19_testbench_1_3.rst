Testbench of release 1.3
========================

Release 1.3 changes the RTL only by the revision byte of ``ID`` (commit
33b79f4), and the testbench is open to new cases and checks again. The
sign-off's function checks on that RTL, with the testbench of release 1.2,
drew the same mutants as sign-off run 18 under the same numbers, and the same
five survived:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 561 s
           note: survivor 17 (all): rtl/wpe_front.sv:290: u_front.region_data[1506] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 8)
           note: survivor 92 (control): rtl/wpe_skid.sv:30: '!rst' stuck at 1 in 'out_valid & out_take & !rst', in the logic of u_front.u_ref_skid.pop
           note: survivor 94 (control): rtl/wpe_solver.sv:159: u_front.u_control.frame_end stuck at 1 as the condition of 'if (frame_end) begin', in the logic of u_solver.last_row
           note: survivor 97 (control): rtl/wpe_sad_array.sv:110: u_front.u_control.blk_start inverted as the condition of 'if (blk_start) begin', in the logic of u_front.u_sad.texture_min_copy
           note: survivor 101 (control): rtl/wpe_sad_array.sv:429: u_front.u_sad.group_final_pass inverted


Survivors
---------

**Mutant 17.** Pixel 28 of a region row is compared only by a block whose
column offset is 5 or more, and no frame of the twelve runs had one. The
three frames of the extra case (run record "Extra cases: blocks at column
offsets 5 and 7") now follow the first frame of the selection case. The
generator writes them from the same function for both cases, so
tests/extra_cases is unchanged. In the final run ``test=selection`` kills
the mutant at its second frame:

.. code-block:: text

   BENCH FAIL: frame 1 output beat 0: expected 2b71e640041a7fcb6b90f0dcf3f7fff54, got 2b740c80041a7fb36b91525b03f7ffea2

The same frames make ``test=selection`` fail on the copy of the RTL without
the SAD gate's fourth-column enable term that ``make sim-extra-fault``
builds (frame 1 output beat 0, in the four-state simulator), so review row
R35 is now covered by one of the twelve runs as well.

**Mutants 92, 94, 97 and 101.** No sequence at the ports was found that
tells them from the RTL, and the reasoning of sign-off run 14's record still
holds for each:

* 92: ``valid_q`` is loaded low at every edge that follows a cycle with the
  port reset or the logic reset high, so ``out_valid`` is low in every cycle
  in which the logic reset is high, whether ``test_mode`` is 0 or 1. Only a
  ``test_mode`` change with the resets released, which the specification
  rules out, reaches the difference.
* 94 and 97: both copies follow the frame settings, which change only at a
  matcher start, and a matcher start waits for the previous frame's results
  done. The settings are therefore stable from a block's issue to its
  selection and from the frame end to results done.
* 101: the register toggles between loads and is read only at
  ``group_index`` 7, seven steps after its load, where it holds the loaded
  value again.

The project's equivalence check gave no answer on 92, 94 and 101 and was
not run on 97, so all four stay survivors. ``make equiv-mutant MUTANT=N`` patches a copy of the RTL with
tests/mutants/N.patch and runs eqcheck against the RTL from both resets, with
``scan_en`` and ``test_mode`` held at 0.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof top
     - Result
   * - 92
     - ``wpe_top``, with an earlier form of the job (no
       ``unset_registers``, the mutation on the reference skid alone)
     - exit 2 after 848 s of 900 (budget), no relation between the
       registers found
   * - 92
     - the reference skid behind the core reset's synchronizer, every other
       input free (tests/mutants/skid_reset.sv)
     - exit 2 in 119 s, no relation found, no run that parts the two
   * - 101
     - ``wpe_sad_array``, every input free
     - exit 2 at the 600 s budget, no relation found, no run that parts the
       two
   * - 94
     - ``wpe_top``
     - exit 2 at the 900 s budget, no relation found
   * - 97
     - ``wpe_top``
     - not run, since the same whole-block job gave no answer for 94
   * - fault case: the skid's ``out_valid`` without its port-reset mask
     - as 92
     - exit 1 in 3 s, as it must (tests/mutants/fault.patch)

The relations that the proofs need are not pairs of registers, which is
what the checker searches for: ``valid_q`` implies a low third stage of the
synchronizer (92), the mutant's register equals the RTL's exclusive-or bit 0
of ``group_index`` (101), and the frame settings are stable across a solve
or a block (94, 97).


Crossing sweeps
---------------

``test=crossing_resets`` keeps its sweeps of release 1.2 and adds three on a
second scene of 32 x 32 pixels under settings C and D, which differ in every
register but ``WIDTH``. A mix with one register or the band geometry of the
other settings gives results equal to neither, which the generator checks.
A step commits the settings that the core does not hold and places the reset
relative to the ring edge at which ``cfg_req`` rises. The ring-reset sweep
around a status transfer now also reads all four status registers. The run
prints one letter a step:

.. code-block:: text

   settings after ring resets in a configuration transfer, 20 steps, o old and n new: ooooooooonnnnnnnnnnn
   settings after core resets in a configuration transfer, 9 steps, all new: nnnnnnnnn
   register defaults after both resets in a configuration transfer: 9 of 9 steps

The ring-reset steps are at -13, -9 to 3, then 17 to 87 core cycles in steps
of 14. The guard blocks the take from a ring reset that falls 2 or more core
cycles before the request rises, and from 1 cycle before on the core takes
the new settings whole. The both-resets steps release the core from 2 cycles
before to 2 after the ring's fourth edge, and every step shows the ready
outputs low until the ring runs, the register defaults, and no output or
status from a frame of C or D within the window of the specification. The
window was 8,000 core cycles in the run of this record and is now 10,000,
because a core on settings D gives its first output beat 8,705 cycles after
the frame is sent (see below).

``make sim-crossing-fault`` runs the new sweeps alone (``+settings_sweep_only``)
on two bad inputs, and both fail as they must:

.. code-block:: text

   BENCH FAIL: both resets -13 core cycles into a configuration transfer: cur_tready 1, ref_tready 1, gyro_ready 1 before the ring was out of reset
   crossing sweeps on release 1.0's receiver: failed, as it must
   BENCH FAIL: frame after a ring reset -1 core cycles into a configuration transfer: 12 output beats, first 2386bdd4e3ff9cb99b94419483f80013d, neither the results of frame 3 nor of frame 4
   crossing sweeps with a flipped bit in settings D's results: failed, as it must

Release 1.0's receiver takes the new settings at all 20 steps of the ring
sweep, where the guarded one keeps the old ones at 9.

The other checks of the sweeps did not fail first on those two inputs, so
``make sim-crossing-fault`` now also runs each of them on a bad input of its
own. An RTL fault is a patch in tests/crossing_faults, applied to a copy of
the file in the build folder. The failure messages of the defaults check and
of the output monitor now name the step of both resets, so that each step
matches only its own check. No check was changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Run
     - First failure
   * - register defaults after both resets
     - ``STAT_SHIFT`` left out of the reset of the configuration registers
       (``register_reset``)
     - C and D sweeps
     - step -13, register 09
   * - no output after both resets
     - the committed copy without its reset (``copy_reset``)
     - C and D sweeps
     - step 1, an output beat of frame 4 under C
   * - no status after both resets
     - the committed copy reset to zero (``copy_zero``)
     - C and D sweeps
     - step -13, the status of a refused frame
   * - new settings after a core reset
     - a copy of the case in which settings D's registers are those of C
     - C and D sweeps
     - step -13, the core on C
   * - all four status registers after a ring reset around a status transfer
     - ``ST_BLOCK_MAX`` left out of the reset of the status registers
       (``status_reset``)
     - whole run
     - offset -1, after 1.29 million core cycles

.. code-block:: text

   BENCH FAIL: register defaults after both resets -13 core cycles into a configuration transfer: register 09 reads 00000006, expected 00000000
   crossing sweeps with STAT_SHIFT out of the register reset: failed, as it must
   BENCH FAIL: frame 4 after both resets 1 core cycles into a configuration transfer: unexpected output beat 2383d40a03fd7a758bc20ba183f77ed96
   crossing sweeps with the committed copy unreset: failed, as it must
   BENCH FAIL: ST_FRAME reads 00010001 after both resets -13 core cycles into a configuration transfer, the core released -2 cycles after the ring's reset edge
   crossing sweeps with the committed copy reset to zero: failed, as it must
   BENCH FAIL: a core reset -13 core cycles into a configuration transfer left the core on the settings of frame 3
   crossing sweeps with settings C written for D: failed, as it must
   BENCH FAIL: status 00000000 000000a0 00000000 00000000 after a ring reset -1 cycles after results done, expected zeros or 0000000c 000000a0 00001400 00000b5b
   crossing run with ST_BLOCK_MAX out of the status reset: failed, as it must

The check of the core-reset sweep is seen to fail on a test input only,
because no RTL fault was found that leaves the core on the whole old
settings at any of its steps. The commit loads the committed copy with the
new settings at the ring edge at which ``cfg_req`` rises, before a core
reset of the sweep can act on the transfer, and the ring offers that copy
until the core acknowledges it. The core holds the old settings only in
``cfg_next``, which its reset clears. A core that kept ``cfg_next`` through
its reset would still take the new bundle, unless its reset also covered
the cycle of the take and it acknowledged without loading. The steps lie a
ring cycle apart, and none places the core reset over that cycle: at -13
the reset has ended when the core takes the bundle, and at 1 it starts
after the take.

With the committed copy unreset and the window at 8,000 core cycles, the
step at -13 passed. There the core runs on settings D, and its first output
beat came 8,705 cycles after the frame was sent (in a run with a longer
wait), outside the window, and its status later still. The window is now
10,000 cycles, and the same bad input fails at that step::

    BENCH FAIL: frame 3 after both resets -13 core cycles into a configuration transfer: unexpected output beat 2386bdd4e3ff9cb99b94419483f80013d

With the longer window ``test=crossing_resets`` passes in 10.6 s in the
four-state simulator, and ``make sim-crossing-fault`` fails all seven bad
inputs as it must in 31 s.

``make sim-crossing-fault`` takes 27.6 s for its seven steps at four
threads, with the machine at load 9 to 10. On the RTL, ``make sim
BENCH_RUNS=crossing_resets`` passes in 11.3 s, and ``signoff run
signoff/wpe.toml --only lock,design,bench`` with four jobs passes the bench
16 of 16 in 108 s beside a sign-off run.


Function run
------------

``signoff run signoff/wpe.toml --only lock,design,bench,coverage,mutants``
with six jobs, before on commit 33b79f4 and after on the branch's testbench
(commit 04d789a and later). The machine carried a layout run beside it, load
8 to 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench
     - 16 of 16, runs 19.4 s
     - 16 of 16, runs 32.4 s
   * - ``test=crossing_resets`` alone
     - 12.7 s, 1.37 million core cycles
     - 23.5 s, 1.74 million core cycles
   * - coverage, lines
     - 99.101% (2,094 of 2,113)
     - 99.101% (2,094 of 2,113)
   * - coverage, branches
     - 97.624% (904 of 926)
     - 97.624% (904 of 926)
   * - mutants, all
     - 29 of 30
     - 30 of 30
   * - mutants, control
     - 16 of 20
     - 16 of 20

Without the layout run beside it the twelve runs took 25.5 s together in
Verilator (crossing_resets 18.3 s). ``make sim`` passes all twelve runs in
the four-state simulator.


Not checked
-----------

* Mutants 92, 94, 97 and 101 are neither killed nor proved equivalent, and
  the equivalence job was not run on 97.
* The check of the core-reset sweep that the new settings arrive was seen
  to fail on a copy of the case only, not on a fault of the RTL.
* A bundle that mixes more than one register of C and D could give the
  results of one of them. The generator checks single registers and the
  geometry only.
* The status registers are read one after the other. A status that lands
  between two reads would show as a mix and fail the run, although the
  specification allows it. No step met one.
