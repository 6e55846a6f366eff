Release 1.3 layout: spare cells and the revision byte
=====================================================

Release 1.3 puts 54 spare clusters and the revision byte's tie cells into
release 1.2's floorplan and slot. The spare step (flow/spares.tcl) runs in
the placement stage after the port buffers, on a grid of windows of at most
30 um over both channels and the north strip, as the specification's
floorplan section states after its review (rows R38 to R41).

First layout
------------

The first full layout with the spares, on the RTL with the revision byte and
the default synthesis effort, routed clean with setup +10.2 ps and hold
+5.3 ps (flow's own extraction), 2,950 hold buffers and all spare checks
passed (1,138 spares, 138.5 um2, largest distance 19.0 um). Its cell area,
spares included, was 18,165.7 um2, 66 um2 over the 18,100 um2 goal. Compared
with release 1.2's routed layout the logic of synthesis fell by 416 um2,
but the setup repair's rebuilt logic grew from 6,857 cells (763 um2) to
12,982 (1,430 um2), most of it already in the placement stage (11,844
cells). The netlist of the changed RTL estimated the clock 70 ps short
against release 1.2's 62 ps, and the repair made up the difference.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (um2)
     - First layout (um2)
     - Synthesis at high effort (um2)
   * - flops
     - 8,285.9
     - 8,285.6
     - 8,286.2
   * - synthesized logic
     - 7,556.4
     - 7,140.4
     - 7,272.4
   * - rebuilt by setup repair
     - 763.2
     - 1,430.0
     - 878.4
   * - rebuffered by setup repair
     - 588.8
     - 616.4
     - 588.0
   * - hold buffers
     - 197.2 (2,306)
     - 244.0 (2,950)
     - 222.5 (2,670)
   * - clock tree
     - 287.4
     - 282.8
     - 274.1
   * - port buffers
     - 28.1
     - 28.1
     - 28.2
   * - spares
     - 0
     - 138.5
     - 138.5
   * - all
     - 17,706.9
     - 18,165.7
     - 17,688.1

Two trials followed. Power and area recovery on the routed database
(``repair_timing -recover_power 100`` in the ECO stage, then setup and hold
repair again) made it worse: 7,251 hold buffers and 18,484.9 um2, so it was
dropped. Synthesis at high effort (``synthesize -effort high``, the step
that gatesyn's FLOW-044 note offers for a clock estimate about 10% short)
gave 91,280 cells against 93,468 and an estimate 67 ps short, and the
setup repair then rebuilt 7,823 cells (878.4 um2). It was adopted
(tools/README.rst).

Flow run 18
-----------

Flow run 18 is ``make eco views`` at eight threads on the working checkout
with the spare step, the revision byte and synthesis at high effort. A run
at seven threads in another build folder gave the same routed DEF, MD5
41248f554d1ccd3d2a04245adaab8c1b.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement (spares in)
     - +31.4
     - +21.2 (ideal clocks)
   * - clock tree
     - +19.5
     - +5.1
   * - global route
     - +3.9
     - +5.2
   * - detailed route
     - +13.5
     - +2.6
   * - ECO stage (hand-off)
     - +13.5
     - +5.1

The hand-off check (``make check-handoff``) on flow run 18's layout passed:
SLVT share 7.4% (8.8% on the first layout), 2,670 hold buffers (the spares are not counted, as their
names do not start with ``hold``), no withdrawn macro, the floorplan and
scan targets. Its spare check read::

    PASS spare area 138.5 um2, 0.78% of 17688.1 um2 of standard cells, range 0.5% to 2.0%
    PASS 54 clusters, 0 without the whole mix []
    PASS 54 windows, 54 clusters, 0 windows without their cluster []
    PASS largest distance from a logic cell to a cluster 19.1 um (u_stats/band_clamped[176]$_SDFFE_PP0P_), limit 30 um
    PASS revision bits with a tie cell of each value within 5 um of the reader, 0 not []

``make check-spares-fault`` failed the check on a copy without cluster
``c1_00`` ("54 windows, 53 clusters, 1 windows without their cluster") and on
a copy with ``spare_c2_00_nand2_0/A`` unconnected ("1 floating"), as it must.
The ring spares went to clusters ``c2_12`` and ``c2_14``, whose windows
held 283 and 145 of the 443 ring flops at the spare step.

On the first layout, ``make equiv`` proved the routed netlist with the
spares equal to the RTL (exit 0, 50 s; the spare flops are registers that
no output reads), and ``make scan-sim`` shifted all 16 chains without a
wrong bit (core chains of 1,493 or 1,494 flops, the ring chain 444).

The sign-off's slack and electrical checks (``signoff run signoff/wpe.toml
-D layout=build/wpe --only slack,electrical``) on flow run 18's layout
passed both, in both modes at SS, TT and FF::

    setup/func/SS  0.019038 ns (at least 0), u_stats/record[26]$_DFFE_PP_/QN to u_stats/x_ref[11]$_DFFE_PP_/D
    hold/func/FF   0.004214 ns (at least 0), u_solver/bank_wdata[14]$_DFF_P_/QN to u_solver/factor_bank[5].u_ram/u_macro/wd_in[14]
    hold/func/SS   0.01755 ns (at least 0), scan_in[15] to u_ring/u_cfg_send/cfg_bundle[69]$_SDFFE_PP0P_/SI
    slew/func/SS   0 pins over; worst rebuffer8908/Y 0.2651 ns (at most 0.32)

Setup at SS is +19.0 ps against the +10 ps goal, and the worst hold at FF
ends at a macro pin (estimate: typical macro view).

Not run on flow run 18 at the time of this record: the whole sign-off, and
with it power and IR drop. On flow run 18's layout ``make equiv`` proved
the routed netlist equal to the RTL (exit 0, 51 s) and ``make scan-sim``
shifted all 16 chains without a wrong bit.
