Release run of release 1.2
==========================

``make release THREADS=8`` ran on 2026-12-24 from 04:34 to 06:18 UTC in a
fresh clone of commit 9485192 in /work beside the working checkout, with an
empty build folder (a link to a new folder under /var/cache) and an empty
HOME. It synthesized the RTL, built the layout through the ECO stage (about
five minutes at eight threads), checked the slot cut against its checksum,
wrote the hand-off views, ran the installed sign-off command with its
release bars (``signoff run signoff/wpe.toml --release``, six jobs, 5,406 s)
and then the project's own scripts. The routed DEF of the hand-off stage has
MD5 729e0a1db162ec94cfcf1616290e91d4, the same as sign-off run 18's (commit
7690b23), so the later commits changed no layout.

Excerpt of the sign-off's log::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  frozen       4 of 4 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 1138 s
   PASS  rtl          7 of 7 items passed, 1665 s
   PASS  slack        36 of 36 items passed, 1989 s
   PASS  power        4 of 4 items passed, 3065 s
   PASS  gatesim      24 of 24 items passed, 4221 s
   PASS  ir           2 of 2 items passed, 4345 s
   PASS  routing      6 of 6 items passed, 5090 s
   PASS  mutants      2 of 2 items passed, 5382 s
           note: survivor 17 (all): rtl/wpe_front.sv:290: u_front.region_data[1506] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 8)
   PASS  drc          3 of 3 items passed, 5383 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

Main figures of its report (build/wpe/signoff/release/report.json):

=============================  ==========================================
Figure                         Release run of release 1.2
=============================  ==========================================
power_mw (TT, estimate)        129.3 (macros 88.7, clock 9.0)
cell_area_um2                  17,706.9
setup, func SS                 +30.4 ps (TT +129.5, FF +168.6)
hold, func FF / TT / SS        +3.5 / +10.6 / +18.5 ps
clock latency SS, skew         218.0 ps, 19.4 ps; port skew 6.2 ps
mean clock arrival core_clk    218.0, 166.5, 139.1 ps at SS, TT, FF
mean clock arrival ring_clk    133.9, 105.0, 89.6 ps at SS, TT, FF
IR drop                        1.68% (11.8 mV)
utilization                    68.6%
router violations, DRC         0, 0 (107 of 532 windows)
mutants, all and control       29 of 30, 16 of 20 (bars 26 and 14)
coverage, lines and branches   99.1%, 97.6%
workload frame                 37,195 cycles; block interval 160
=============================  ==========================================

The own scripts that follow the sign-off passed, 11 of 11: checks-copy,
check-handoff (SLVT share 11.5%, 12,366 of 107,347 standard cells, at most
release 1.1's 16.7%; 2,306 hold buffers against 4,700; no withdrawn macro in
the DEF, netlist, LEF or GDS; north pins in the pin file's order; every pin
on its side and layer), scan-sim, xcheck, xcheck-netlist, bench-netlist (56
gates watched), check-views and its fault test, and power-breakdown (129.3
mW, registers 24.19, clock tree 8.92, clock gates 0.07, hold buffers 0.08,
combinational 7.41, macros 88.66) and its fault test.

The four release 1.0 survivors (92, 94, 97, 101) and mutant 17 survive as in
sign-off run 18. Mutant 17 is killed by the extra case of the run record
"Extra cases: blocks at column offsets 5 and 7", which is not part of the
sign-off's bench (it allows twelve runs, all of them locked).
