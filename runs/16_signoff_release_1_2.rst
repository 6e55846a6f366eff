Sign-off run 18: release 1.2
============================

``make signoff`` ran in a fresh clone of commit 7690b23 in /work beside the
working checkout, with an empty build folder (a link to a new folder under
/var/cache) and an empty HOME, at eight threads for the layout stages and six
for the sign-off. It synthesized the current RTL, built the layout through
the ECO stage and the hand-off views, and ran the installed sign-off command
and then the project's own scripts. The sign-off took 4,710 s::

   PASS  frozen       4 of 4 items passed, 485 s
   PASS  slack        36 of 36 items passed, 1675 s
   PASS  power        4 of 4 items passed, 3403 s
   PASS  ir           2 of 2 items passed, 4118 s
   PASS  mutants      2 of 2 items passed, 4686 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================  ====================  ====================
Figure                     Release 1.1 (run 17)  Release 1.2 (run 18)
=========================  ====================  ====================
power_mw (TT, estimate)    144.4                 129.3
clock power                12.7 mW               9.0 mW
cell_area_um2              18,570.8              17,706.9
setup, func SS             +22.4 ps              +30.4 ps
hold, func FF              +5.7 ps               +3.5 ps
clock latency SS, skew     208 ps, 18.5 ps       218 ps, 19.4 ps
port skew                  6.8 ps                6.2 ps
IR drop VDD, VSS           1.80%, 1.65%          1.68%, 1.22%
mutants, all and control   30 of 30, 16 of 20    29 of 30, 16 of 20
coverage, lines, branches  99.1%, 97.6%          99.1%, 97.6%
=========================  ====================  ====================

The worst setup path runs from ``u_solver/read_kind_pipe[5]`` to
``u_solver/u_mul1/s1_part[85]``, and the worst hold path at FF runs from
``u_front/strip_bank[1].ce`` to its macro's ``ce_in`` pin (+3.5 ps, an
estimate, since the macro has a typical timing view only). The figures equal those of the record run on
flow run 17 in the working checkout (record check 22 of 22), so the clone
rebuilt the same layout. Mean clock arrival at the registers of
``core_clk`` is 218.0, 166.5 and 139.1 ps at SS, TT and FF, and of
``ring_clk`` 133.9, 105.0 and 89.6 ps. The worst drop lies at a clock buffer
in channel 1 (20.5, 109.9 um).

Mutant 17 survives, a stuck bit of ``region_data`` on the new gated
register's line (``rtl/wpe_front.sv:290: u_front.region_data[1506] stuck at
0``). Release 1.1's draw caught all 30. The testbench is locked for this
release, so no test was added, and no mutant was drawn on the new enable
logic.

The whole ``make signoff`` took 92 minutes, and the own scripts that follow
the sign-off passed, 11 of 11: checks-copy, check-handoff (SLVT share 11.5%,
2,306 hold buffers, no withdrawn macro, north pin order, every pin on its
side and layer, every flop but the reset synchronizers on a chain),
scan-sim, xcheck (160 runs), xcheck-netlist (40 runs), bench-netlist (56
gates watched), check-views and its fault test, and power-breakdown and its
fault test.

Later commits add records, this record, a fix of the ``bench-netlist-fault``
case that ``make test`` runs (it is not among the own scripts of ``make
signoff``) and the tools README; none changes the RTL, the constraints or
the layout scripts. ``make release`` was not run for release 1.2 in this
session.
