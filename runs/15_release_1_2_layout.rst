Release 1.2 layout: gates, restitch and hold buffers
=====================================================

Release 1.2 is a new layout of the current RTL in release 1.1's slot. The
runs below decided its RTL revision and flow settings. Each was built at
eight threads from the floorplan of release 1.1 (same outline, rows, macro
places and pins), and figures are from the flow's own reports and DEF: slack
in ps after detailed routing (or the ECO stage where there is one), hold
buffers as instances named by the hold repair, cell area without taps, fill
and macros, and the SLVT share of standard cells without fill and taps.

===  ============================================================  =====  ====  =====  ========  ========
Run  Change                                                        Setup  Hold  Hold   Cell      SLVT
                                                                                       buffers   area um2
===  ============================================================  =====  ====  =====  ========  ========
A    release 1.0's RTL, chains restitched after the tree           +14.1  +7.8  4,188  18,170.9  19.2%
B    seven read register gates on the free clock, restitch         +21.0  +1.8  8,252  17,990.8  20.7%
C    B with the gates behind the SAD array's gate                  +16.5  +4.8  6,256  17,692.9  17.7%
D    C, hold repair of missed ends only, SLVT priced in synthesis  +8.6   +2.1  3,276  17,538.8  18.0%
E    D, sizing limited to three times the leakage                  +18.7  -2.7  2,215  17,622.3  9.2%
F    E with B's RTL (gates on the free clock), ECO stage           +12.3  +5.2  7,103  18,206.2  10.5%
G    E with the ECO stage, restitch fixed (release 1.2)            +17.1  +5.3  2,306  17,706.9  11.5%
===  ============================================================  =====  ====  =====  ========  ========

Release 1.1 (sign-off run 17) had 9,386 hold buffers, 18,570.8 um2 of cells
and an SLVT share of 16.7%.

Restitch
--------

Run A kept release 1.0's RTL and only stitched the chains again after the
tree. The hops between two leaf buffers fell from 11,655 to 1,162 and the
hold buffers at scan inputs from 6,068 to 23. Its SLVT share rose to 19.2%,
because the 5,200 buffers that went were LVT.

Gates and hold
--------------

Run B added the seven gates on the free clock. Hold buffers at scan inputs
stayed at 25, but those on the SAD array's ``view`` registers rose to 4,908
(1,381 in run A) and on ``rows`` to 477. The paths run from ``region_data``
and ``block_data``, each behind its own gate, to registers behind the SAD
array's gate. A path before repair at FF, from the clock tree stage::

   122.5   u_front/region_data[1912]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   159.9   u_front/u_sad/view[1856]$_DFF_P_/D
   154.1   u_front/u_sad/view[1856]$_DFF_P_/CLK
    -3.9   clock reconvergence pessimism
     6.5   library hold time
    -4.8   slack (VIOLATED)

The two clock paths part at the root buffer, so the 5% derate acts on almost
all of both, and the multiplexer that the gates removed had been the
path's only logic. A tighter skew bound on the tree (10 and 15 ps, tried at
the clock tree stage) took the tree's skew from 29.1 to 13.4 ps but the
stage's hold buffers only from 5,821 to 5,055, and the tree builder's useful
skew option gave nothing within the skew bound. Run C hangs the seven gates
behind the SAD gate (the review of that revision is in the design review
table, rows R35 to R37), which cut ``view`` to 3,824 and ``rows`` to none.

The hold repair's log then showed where most buffers came from::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 2663 endpoints meet hold too narrowly for coupling and
   variation. They are padded ...
   [INFO RSZ-0032] Inserted 2279 hold buffers.

The router pads ends that already meet the flow's hold margin, for coupling
and variation that the sign-off does not judge. Run D repairs only the ends
that miss the margin, which stays 5 ps. It also prices SLVT cells 30% higher
in synthesis, which took the netlist's SLVT cells from 14,179 to 4,230, but
setup repair in the layout swapped them back (18.9% after placement). Run E
limits sizing to cells with at most three times the leakage, which keeps
repair from trading LVT for SLVT on paths that meet, and setup stayed at
+18.7 ps. Its detailed route left hold at -2.7 ps on the scan input of one
chain's first flop, and run G adds the ECO stage on the routed database,
which mended the ends below the margin on the routed database and ended at
+5.3 ps.

Run F checks the RTL revision on its own share under the final flow: with
the gates on the free clock the routed block needs 7,103 hold buffers, 4,597
of them on ``view``. Under the flow of run B, with the router's padding, a
trial by the revision's reviewer had shown the revision saving only 166
buffers after global routing, so each change was measured under the flow as
released before it was kept.

Run G is release 1.2's layout (commit 49f1c96). Before it, the chain trace of ``scan-sim``
stopped on run E's netlist at ``rebuffer953 (INVx1_ASAP7_75t_L) on a scan
path drives nothing``: the restitch removed the nets and buffers that only
an old scan link used, but left 198 repair inverters of such links without a
load. The restitch now removes them too (200 cells and 200 nets in all),
and run G's 16 chains shift without a wrong bit. Its hold repairs inserted
179 and 1,854 buffers at the clock tree stage (936 ends below the margin),
262 at global routing in five passes (177 ends in the last) and 11 in the
ECO stage (11 ends), which routed 22 nets again; later sizing and buffer
removal leave 2,306. Detailed routing had left hold at +2.2 ps.
