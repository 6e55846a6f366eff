Sign-off run 19: release 1.3
============================

Sign-off run 19 is ``make signoff THREADS=8`` in a fresh clone of commit
d514e15 beside the working checkout, with an empty build folder and an empty
HOME: synthesis, the layout to the ECO stage, the views, the sign-off
command's whole run and the project's own scripts. It rebuilt flow run 18's
routed DEF bit for bit (MD5 41248f554d1ccd3d2a04245adaab8c1b). Later commits
change records and documents only.

The sign-off ended with 29 checks passed and one failed, ``record``::

    FAIL  record       21 of 22 items passed, 0 s
    SIGNOFF FAIL wpe (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
            fail synth_cells: 91235, recorded as 93755 (within 1.88e+03)

The record check compares the main figures with runs/signoff.csv, which
still held release 1.2's figures. Synthesis at high effort gives 2,520 fewer
cells, which is the intended change, so the figures are to be recorded again
on the same layout by a ``--record`` run (``signoff run signoff/wpe.toml -D
layout=build/wpe --only size,placement,routing,power,slack,exceptions,constrained
--record``), and a whole run made after it. Neither has landed, so release
1.3 has no SIGNOFF PASS yet.

Every other check passed: lock, design, bench (16 of 16), coverage,
mutants, gatesim (24 of 24), size, equiv (6 of 6), rtl (7 of 7), structure,
crossings, frozen (4 of 4: ports, pins, pin order and outline of the slot),
placement, macros, grid, routing, drc, lvs, corners, parasitics, clocks,
sdc, constrained, exceptions, slack (36 of 36), electrical, power, ir and
goals (8 of 8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (sign-off run 18)
     - Release 1.3 (sign-off run 19)
   * - power on the workload at TT (estimate)
     - 129.3 mW
     - 129.05 mW
   * - cell area, spares included
     - 17,706.9 um2
     - 17,688 um2
   * - synthesized cells
     - 93,755
     - 91,235
   * - setup at SS
     - +30.4 ps
     - +19.0 ps
   * - hold at FF (macro pin, estimate), at SS
     - +3.5 ps, +18.5 ps
     - +4.2 ps, +17.6 ps
   * - port skew at SS, core_clk
     - 6.2 ps
     - 9.3 ps (limit 34.5)
   * - static IR drop VDD, VSS (estimate)
     - 1.68%, 1.22%
     - 1.55%, 1.28%
   * - hold buffers (check-handoff)
     - 2,306
     - 2,670
   * - SLVT share (check-handoff)
     - 11.5%
     - 7.4%
   * - coverage, lines and branches
     - 99.1%, 97.6%
     - 99.1%, 97.6%
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 30 of 30, 16 of 20

Own scripts of the same run: checks-copy, check-handoff (with the spare
check: 1,138 spares, 138.5 um2, 0.78%, 19.1 um largest distance),
check-spares-fault, scan-sim, xcheck, xcheck-netlist, bench-netlist,
check-views, check-views-fault, power-breakdown and power-breakdown-fault
passed, 11 of 11. The breakdown of the workload's power at TT gives registers
24.07 mW, clock tree 8.77 mW, clock gates 0.10 mW, hold buffers 0.21 mW,
combinational logic 7.15 mW, spares 0.09 mW (1,138 cells) and macros 88.65
mW.

The control mutants stay at 16 of 20: the release 1.0 survivors 92, 94, 97
and 101 have neither a killing case nor an equivalence proof
(runs/19_testbench_1_3.rst).
