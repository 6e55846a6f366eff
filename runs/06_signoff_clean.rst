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
