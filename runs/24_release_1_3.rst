Release run of release 1.3
==========================

The release run is ``make release THREADS=8`` in a fresh clone of commit
98bde9e beside the working checkout, with an empty build folder and an
empty HOME: synthesis, the layout to the ECO stage, the views, the sign-off
command with the release bars and the project's own scripts. It took 94
minutes in the sign-off command and 112 minutes in all. The routed DEF is
flow run 18's, bit for bit (MD5 41248f554d1ccd3d2a04245adaab8c1b), so the
next change starts from the database that this commit rebuilds.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5522 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == signoff-release: pass (5640 s)
   12 passed, 0 failed

The own scripts passed, 11 of 11: checks-copy, check-handoff,
check-spares-fault, scan-sim, xcheck, xcheck-netlist, bench-netlist,
check-views, check-views-fault, power-breakdown and power-breakdown-fault.
The figures equal sign-off run 20's: 129.05 mW at TT (estimate), cell area
17,688.1 um2 with spares, 91,235 synthesized cells, setup +19.0 ps at SS,
hold +4.2 ps at FF (macro pin, estimate) and +17.6 ps at SS, clock latency
210.2 ps and skew 23.7 ps at SS, port skew 9.3 ps, IR drop 1.55% VDD and
1.28% VSS (estimate), coverage 99.101% of lines and 97.624% of branches,
mutants 30 of 30 and 16 of 20 in control, 34.9 s of bench simulation. The
power breakdown is unchanged as well (registers 24.07, clock tree 8.77,
clock gates 0.10, hold buffers 0.21, combinational 7.15, spares 0.09,
macros 88.65 mW).

The four control survivors (92, 94, 97 and 101) stand as in
runs/23_mutant_survivors.rst, listed in signoff/pending under a key of the
project's own, which the release bars leave to the project.
