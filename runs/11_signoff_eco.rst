Sign-off run 17, release 1.1 from a clean checkout
==================================================

Sign-off run 17 is `make signoff` in a fresh clone of commit 59f3f4c beside
the working checkout, with build/ linked to an empty folder and an empty
HOME, eight threads for the flow and six jobs for the sign-off. It rebuilt
release 1.0's layout (synthesis from release/1.0/rtl, flow run 16 to GDS),
checked its DEF against release 1.0's MD5 (3a1faa81defdfe03cd6fb40b068995bb,
equal), made the reset-order ECO on it (10_reset_order_eco.rst), synthesized
the current RTL as the equivalence reference, wrote the hand-off views from
the ECO layout, and ran the installed sign-off command's whole run and then
the project's own scripts. The clone stood beside the working checkout, so
the lock check compared the locked limits. It took 82 minutes (4,934 s, the
sign-off itself 4,294 s) and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 652 s
   PASS  frozen       5 of 5 items passed, 749 s
   PASS  mutants      2 of 2 items passed, 4273 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   xcheck: 0 of 48 runs failed, 7 s
   xcheck-netlist: 0 of 12 runs failed, 20 s
   PASS selection on the netlist, 49 gates watched
   9 passed, 0 failed

The sign-off's ``frozen`` check held the ECO layout to release 1.0's DEF
(ports, pins, pin order, outline, placement) and gave 3 cells added, none
removed, resized or moved, and 7 nets routed again. ``equiv`` compared the
routed netlist with the synthesis of the current RTL, and ``rtl`` with the
RTL itself (386 of 71,689 compare points on random cycles, as in run 16).
The mutant draw put mutant 19 on the changed line of the configuration
receiver (``req_sync & ~cfg_ack`` stuck at 1 in the take), and the
``selection`` run caught it. No mutant was drawn on the new ``~ring_rst``
term itself. Its removal is release 1.0's RTL, which the four-state check's
fault test and the power-up sequence of ``reset_both`` fail
(08_reset_order.rst). The four survivors are those of run 16 (92, 94, 97,
101).

.. list-table:: Main figures, sign-off run 16 (release 1.0) and 17 (release 1.1)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - setup slack, SS
     - +22.4 ps
     - +22.4 ps
   * - hold slack, FF
     - +5.7 ps
     - +5.7 ps
   * - core_clk arrival SS, TT, FF
     - 207.7, 158.5, 132.3 ps
     - 207.7, 158.5, 132.3 ps
   * - clock skew, port skew, clock slew
     - 18.5, 6.8, 28.7 ps
     - 18.5, 6.8, 28.7 ps
   * - power on the workload, TT (estimate)
     - 144.4 mW
     - 144.4 mW
   * - IR drop, VDD (estimate)
     - 1.80%
     - 1.80%
   * - cell area
     - 18,570.6 um2
     - 18,570.8 um2
   * - wire length
     - 1.07174e6 um
     - 1.07179e6 um
   * - standard cells, SLVT share
     - 115,673, 16.7%
     - 115,676, 16.7%
   * - die area (goal at most 51,300 um2)
     - 51,299.2 um2
     - 51,299.2 um2
   * - mutants, all and control
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - cells of files.synth
     - 95,628 (release 1.0's synthesis)
     - 94,991 (the current RTL's synthesis)

The project's own scripts all passed: the hand-off check (SLVT 16.7%, no
fakeram_256x64 in DEF, netlist, LEF or GDS, north pins in the pin file's
order, every pin on its side and layer), scan shift through all 16 chains,
the four-state reset check in every release order on the RTL (48 runs) and on
the ECO's routed netlist (12 runs), the testbench's ``selection`` run on the
routed netlist with all 49 clock gates watched, and the views check with its
fault test.

The record check passed, every figure within 2% of runs/signoff.csv. The
figures that moved (cells of files.synth, cell area, wire length) were then
written into runs/signoff.csv by the sign-off command's own record run
(``--only size,placement,routing --record``) on the working checkout's ECO
layout, whose DEF has the clean clone's MD5 (9927269e46aeeb7d3bb4696ece4e2162).


Not checked
-----------

The DRC ran on 107 of 532 windows, and ASAP7 has no LVS deck, as in run 16.
The sign-off's gate-level runs flatten the clock gates, so they watch none;
the gates are watched at gate level by ``bench-netlist`` alone.
