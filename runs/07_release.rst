Release run 1.0
===============

The release run is `make release` in a fresh clone of commit 3f96cb3, with
build/ linked to an empty folder and an empty HOME. It rebuilt synthesis,
flow run 16 to GDS (the same DEF, bit for bit, as sign-off run 16, MD5
3a1faa81defdfe03cd6fb40b068995bb) and the
hand-off views, ran the installed sign-off command with ``--release``, so
that any open item fails, and then the project's own scripts with no item of
signoff/pending excused. The clone stood beside the working checkout, so the
lock check compared the locked limits. It took 94 minutes (5,648 s).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff-release: pass (4982 s)
   == check-handoff: pass (71 s)
   == scan-sim: pass (8 s)
   == xcheck: pass (0 s)
   == check-views: pass (209 s)
   == check-views-fault: pass (30 s)
   7 passed, 0 failed

Every figure equals sign-off run 16's (06_signoff_clean.rst): setup +22.4
ps at SS, hold +5.7 ps at FF, clock latency 208 ps at SS and 132 ps at FF,
skew 18.5 ps, IR drop 1.80% on VDD and 1.65% on VSS, 144.4 mW on the TT
workload (the last three estimates), 115,673 placed cells, die area
51,299.2 um2. The items not applicable are the kit's missing antenna rules
and checks that have nothing to judge in a one-level block. What stays
unchecked is listed in 06_signoff_clean.rst: sampled DRC windows, LVS
without device extraction, 386 ``rtl`` compare points on random cycles.
