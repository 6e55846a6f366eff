Release run 1.1
===============

The release run is `make release` in a fresh clone of commit 2d880d2, beside
the working checkout so that the lock check compared the locked limits, with
build/ linked to an empty folder and an empty HOME. It rebuilt release 1.0's
layout (its DEF bit for bit, MD5 3a1faa81defdfe03cd6fb40b068995bb), made the
reset-order ECO on it (DEF MD5 9927269e46aeeb7d3bb4696ece4e2162, the same as
in sign-off run 17), wrote the hand-off views, ran the installed sign-off
command with ``--release``, so that any open item fails, and then the
project's own scripts with no item of signoff/pending excused. It took 82
minutes (4,893 s, the sign-off itself 4,219 s) and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 606 s
   PASS  equiv        6 of 6 items passed, 657 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS SLVT share 16.7% (19325 of 115676 standard cells), limit 35%
   PASS north pins west to east in the order of the pin file
   SCAN PASS: 16 chains at 17252.5 ns
   xcheck: 0 of 48 runs failed, 4 s
   xcheck-netlist: 0 of 12 runs failed, 14 s
   PASS selection on the netlist, 49 gates watched
   9 passed, 0 failed

Every figure equals sign-off run 17's (11_signoff_eco.rst): setup +22.4 ps at
SS, hold +5.7 ps at FF, die area 51,299.2 um2, mutants 30 of 30 and 16 of 20
with the same four survivors. The record check compared the figures with
runs/signoff.csv as it stood at 2d880d2, before the re-recorded cells of
files.synth, cell area and wire length were committed. All three were within
2% there, and the re-recorded values are this run's.

The views check read the netlist with the SPEF and both modes' SDC at SS
(func: setup +16.3 ps, hold +11.0 ps; shift: hold +17.4 ps), the LEF and each
corner's Liberty under a wrapper, the pin file and the GDS, and its fault test
failed a cut Liberty and a renamed top cell, as it must.
