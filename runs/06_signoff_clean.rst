Sign-off run 16 from a clean checkout
=====================================

Sign-off run 16 is `make signoff` in a fresh clone of commit 3f5e38a, with
build/ linked to an empty folder and an empty HOME, eight threads for the
flow and six jobs for the sign-off. Every stage was rebuilt from committed
files: synthesis, the layout to GDS (flow run 16), the hand-off views, the
installed sign-off command's whole run at the level ``wpe`` with both modes
at SS, TT and FF, and then the project's own scripts.

Flow run 16 differs from run 14 in two ways. The clock tree is built to the
plan in the specification's clocking section (05_clock_tree.rst). The
electrical repair of the placement, clock tree and global route stages, and
the stage's electrical report, now run with the scan enable free of its
case analysis. A quick sign-off run of the slack and electrical checks on
flow run 15, which had only the new tree, failed the slew limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1512 s
           fail slew/func/SS: 1 pins over; worst u_solver/u_gate/u_icg/SE 0.3268 ns (at most 0.32)

A BUFx2 that timing repair had put on the scan enable tree drove 24 loads,
one of them the solver's clock gate 110 um away. Held at 0 by case analysis,
the scan enable nets had no slew in the layout timer, while sign-off's timer
computes one. With the enable free, the layout timer reads the same
326.6 ps, and its repair keeps every scan enable pin inside the limit. The
same kind of pin was the worst slew of sign-off run 14 (311 ps).

The figures of runs/signoff.csv that the new layout moved (cell area, wire
length, power, setup and hold slack) were written by the sign-off command's
own record runs on flow run 16 before this run, together with the bench's
new figure for the output beats matched to the model.

The run took 84 minutes (5,049 s, the sign-off itself 4,438 s) and ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2755 s
   PASS  clocks       16 of 16 items passed, 3889 s
   PASS  mutants      2 of 2 items passed, 4421 s
   PASS  record       (every recorded figure within 2%)
   SIGNOFF PASS wpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == signoff-run: pass (4438 s)
   == check-handoff: pass (57 s)
   == scan-sim: pass (5 s)
   == xcheck: pass (0 s)
   == check-views: pass (148 s)
   == check-views-fault: pass (20 s)
   7 passed, 0 failed

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Sign-off run 14
     - Sign-off run 16
   * - setup slack, func SS
     - +19.4 ps
     - +22.4 ps
   * - hold slack, FF
     - +6.3 ps
     - +5.7 ps
   * - setup and hold at macro pins (estimate)
     - +117.4 ps, +7.1 ps
     - +107.8 ps, +6.2 ps
   * - clock latency at SS, skew, port skew
     - 261 ps, 22.9 ps, 7.5 ps
     - 208 ps, 18.5 ps, 6.8 ps
   * - static IR drop VDD, VSS (estimate)
     - 1.57%, 1.28%
     - 1.80%, 1.65%
   * - power on the TT workload, of it clock (estimate)
     - 145.0 mW, 12.7 mW
     - 144.4 mW, 12.7 mW
   * - synthesized, placed cells
     - 95,628, 117,689
     - 95,628, 115,673
   * - die area
     - 51,299.2 um2 (not judged)
     - 51,299.2 um2 (goal at most 51,300)
   * - coverage, lines and branches
     - 99.1%, 97.6%
     - 99.1%, 97.6%
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - SLVT share (check-handoff)
     - 16.6%
     - 16.7%

The worst VDD and VSS drops now lie at a clock leaf buffer in channel 1
(``clkbuf_leaf_21_core_clk``), since the SLVT tree draws more current there;
both stay under the 3% limit. The own scripts read 16.7% SLVT cells, no
fakeram_256x64 in netlist, DEF, LEF or GDS, the north pins in the pin file's
order, 16 chains shifted with no wrong bit, and no unknown control output in
the four-state reset check.

Not judged or left open: the sign-off's ``lock`` check was not applicable,
because the clone stood outside the folder that holds the locked limits
(``signoff lock`` passed in the working checkout); DRC ran on 107 of the
532 windows that the command draws; LVS traced metal to the cells' pins
without device extraction; 386 of 71,689 ``rtl`` compare points rest on
random cycles; mutants 92, 94, 97 and 101 survive.
