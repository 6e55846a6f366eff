Extra cases: blocks at column offsets 5 and 7
=============================================

Release 1.2's read register gates left two gaps that the testbench's twelve
runs do not reach. In every run, the first block of each strip has a column
offset ``ox`` of 0, because its seed lies below pixel 8 and the first block is
clamped to a start column of 8. So no run makes a block issued into an idle
SAD array read the region's fourth word column (pixels 24 to 30), and the
enable term of that column in the SAD array gate (design review, row R35) is
exercised by nothing. Mutant 17 of sign-off run 18's draw, bit 2 of
``region_data`` row 5, pixel 28, stuck at 0, survived for the same reason:
pixel 28 is compared only by offsets with ``ox`` of 5 or more.

The testbench and its cases are locked for release 1.2 and stay as they are.
The testbench reads its case from the folder that ``+cases`` names, so the
extra cases are a new folder, tests/extra_cases, written by
model/gen_extra_cases.py from the reference model. The sign-off command
allows a bench twelve runs, and the twelve are the locked ones, so the extra
cases run in the project's own targets and are not part of the sign-off's
bench, coverage or mutant figures.

Case
----

``tests/extra_cases/selection``, run by the bench's ``test=selection``
sequence: three frames of 128 x 32 pixels (two bands of 16 rows), each a
fresh reset of the settings, with an SAD limit of 2, a texture minimum of 0
and a uniqueness margin of 0. Each frame's content moves by a whole number
of pixels, and the gyro samples give every band the same seed, so each block
that the window reaches matches exactly (SAD 0) and one wrong bit of a
compared region pixel refuses the match and changes the output.

.. list-table::
   :header-rows: 1

   * - Frame
     - Seed x
     - Motion x
     - ``ox`` of the first block
     - Best offset dx
     - Region pixels compared by the best offset
   * - 0
     - 13
     - 21
     - 5
     - +8
     - 13 to 28
   * - 1
     - 15
     - 21
     - 7
     - +6
     - 13 to 28
   * - 2
     - 15
     - 23
     - 7
     - +8
     - 15 to 30

The generator checks, on the model's results, that the first block of every
strip stands at its seed column with ``ox`` of 5 or more and that at least
eight blocks of each frame are accepted with SAD 0 by an offset that reaches
pixel 28; all six checks passed. In each frame 26 blocks of band 0 and 13 of
band 1 are accepted (band 1's lower strip lies at the frame's bottom edge and
is clamped).

Results
-------

All runs in the working checkout on 2026-12-24, on the RTL of commit b3b71fd
(release 1.2's RTL, unchanged since commit 8780fea).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make sim-extra``: the extra case on the RTL, four-state simulator
     - pass, 56 gates watched
   * - ``make bench-netlist-extra``: the extra case on flow run 17's routed
       netlist (the layout of release 1.2)
     - pass, 56 of 56 gates watched
   * - ``make sim-extra-fault``: the extra case on a copy of the RTL whose
       SAD gate enable lacks the fourth column's term (``region_load[3]``)
     - fails, as it must: ``BENCH FAIL: frame 0 output beat 0: expected
       2b71e640041a7fcb6b90f0dcf3f7fff54, got
       2b7359c0041a7fcaeb91c96a03f7fff25``
   * - the twelve locked runs on the same altered RTL (``make sim`` in a
       copy of the checkout)
     - 12 of 12 pass: the locked cases do not see the term
   * - mutant 17 with the extra case: sign-off run 18's mutant build of the
       bench (``mutants/bench0/obj/bench +test=selection
       +cases=tests/extra_cases +signoff_mutant=17``)
     - fails: ``BENCH FAIL: frame 0 output beat 0: expected
       2b71e640041a7fcb6b90f0dcf3f7fff54, got
       2b740c80041a7fb36b91525b03f7ffea2``
   * - the same build without a mutant
     - pass

So review row R35 is covered by ``sim-extra`` and its fault test, and
mutant 17 has a test that kills it. The sign-off's own mutant figure stays
29 of 30, since its bench holds only the twelve locked runs. The mutant run
used the sign-off's build folder of run 18 as it was left; it is a probe, not
a project target, and is not repeated by ``make test``.
