Flow runs 13 and 14, and the whole sign-off run on flow run 14
==============================================================

Flow run 13
-----------

Flow run 13 took the frozen RTL of commit e8d4ebf through the scripts of
commit 0251a26, which add port buffers (sign-off run 7 failed
``electrical:port_buffers`` on ten ports), hold the ``scan_en`` tree's fanout
within 24 after the clock tree, and follow clock inverters on scan paths. It
routed with setup +23.1 ps and hold +6.1 ps in the flow's own report, no
global-route overflow (4 edges one track into the reserve), and 0 router,
antenna and unrouted-net faults. ``signoff run --only slack,electrical,clocks``
on it passed (+27.2 ps setup, +5.8 ps hold). It had no whole sign-off run:
its crossings fault (below) was known to remain.

The RTL change after the freeze
-------------------------------

Sign-off run 7 failed ``crossings`` (record 03): synthesis had merged the
test-mode bypass of the core reset synchronizer, ``test_mode ? ~rst_n :
stage``, into an OA222 in the logic of 2,638 registers, so the raw
``core_rst_n`` reached them structurally. Commit 4dc9862 builds each bypass
around an ASAP7 AOI22x1 instance in ``wpe_reset_sync``; synthesis keeps the
cell, and with ``test_mode`` at 0 the raw reset stops at it. This is the only
RTL change after the freeze at e8d4ebf, and its reason is that report.

A first synthesis of the change read the layout estimate 149 ps short of the
clock: the functional SDC bounded every path from the reset ports, and the
synthesis estimate timed core paths through the bypass cell against the
port's bound, then relaxed the whole clock. The functional SDC now bounds the
reset ports only to the synchronizers' first stages, the only registers that
they reach with ``test_mode`` at 0 (shift mode keeps the bound to all
registers). The estimate then read 66 ps short at the ports, against 47 ps
before the change; the layout meets it.

Flow run 14
-----------

Commit 4dc9862 with the scripts of run 13, eight threads. Synthesis gave
95,628 cells (22,730 registers); the floorplan reads 62.9% utilization
against the 63% target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Utilization
     - Instances
   * - placement
     - +31.7 ps
     - +15.1 ps (ideal)
     - 68.3%
     - 109,959
   * - clock tree
     - +19.4 ps
     - +6.7 ps
     - 70.2%
     - 120,675
   * - global route
     - +9.5 ps
     - +6.9 ps
     - 70.6%
     - 123,359
   * - detailed route
     - +13.3 ps
     - +5.3 ps
     - 70.6%
     - 123,359 and fillers

Global route left no overflow (5 edges one track into the reserve); detailed
routing left 0 router markers, 0 antenna violations and 0 unrouted nets. The
worst setup path of the flow's report ends in the solver's conversion of the
sums to binary32 (``u_solver/u_convert``), the next in its multiplier. Neither
passes a macro pin, nor does the worst hold path (from ``scan_in[6]``). The
flow took 4.5 minutes.

The CI dry run of commit 67a9e6e (same RTL, constraints and scripts) on a
clean clone with an empty home folder built a DEF, GDS and synthesized
netlist bit for bit equal to flow run 14's (same MD5 sums: DEF
126655f4042cd0c9d0c010f05a85a5ba, GDS b4c98cfd518f7262659336cf7b09516f,
netlist 6bbc86cf403ee61e1ab8e6ba49f78987), so the figures
below hold for that commit's build. Its 15 test steps all passed in 22.4
minutes: cases, sign-off function checks (452 s), the four-state reset check
and its fault test, the flow through detailed routing (247 s), GDS, floorplan
check and fault test, slack check, early sign-off on the placed DEF (450 s),
equivalence of the routed netlist with the RTL (proved, exit 0, 39 s, scan_en
and test_mode held at 0, scan outputs left out), hand-off check and fault
test, scan shift simulation.

Project checks on flow run 14 (the CI build)
--------------------------------------------

.. code-block:: text

   PASS floorplan utilization 62.9%, target 63%
   PASS north pins west to east in the order of the pin file
   PASS 22443 of 22443 scan flops on the chains
   PASS scan_en buffer tree fanout at most 24, limit 24
   PASS SLVT share 16.6% (19540 of 117689 standard cells), limit 35%
   PASS no fakeram_256x64 in the DEF, netlist, LEF macros or GDS cells
   SCAN PASS: 16 chains at 17252.5 ns (chain 0 to 14: 1,466 to 1,469 flops, chain 15: 440)
   XCHECK PASS (RTL and routed netlist): 31814 samples of the control outputs, 0 unknown

The clock report (``reports/final_clocks.txt``) reads for ``core_clk``
1,205 tree buffers and inverters, latency 190 to 301 ps at SS and 115 to
183 ps at FF over registers, clock gates and macro clock pins.

Whole sign-off run
------------------

``signoff run signoff/wpe.toml -D layout=build/run14 --out
build/signoff/run14 -j 6 --record`` on commit 67a9e6e, both modes at SS, TT
and FF, signoff 1.6d; 82 minutes on six cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
           and no device was extracted
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 387 of 71689 compare points rest on 20000 random cycles
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +19.4 / +114.0 / +152.0 ps
   * - hold slack, func SS / TT / FF (shift the same)
     - +12.8 / +11.4 / +6.3 ps
   * - output setup slack at SS (reset synchronizer to ``out_tlast``)
     - +65.3 ps
   * - clock latency at SS, skew, port skew, clock slew
     - 261 ps, 22.9 ps, 7.5 ps, 28.4 ps
   * - worst slew (``u_solver/u_gate/u_icg/SE``, scan_en)
     - 311 ps against 320 ps
   * - slack at macro pins, setup func SS / hold func FF
     - +117.4 / +7.1 ps (estimate: typical macro view)
   * - static IR drop VDD / VSS
     - 1.57% / 1.28% (estimate: macro power from the specification's figures)
   * - power on the workload, TT
     - 145.0 mW, of which macros 88.7 mW and leakage 6.2 mW (estimate: macro
       power from the specification's figures)
   * - synthesized cells, placed cells, core area, wire length
     - 95,628, 117,689, 49,322 um2, 1.06 m
   * - crossings by scheme
     - 5 synchronizers, 133 + 85 qualified bundle bits, 3 reset
   * - coverage, mutants all / control
     - 99.1% lines, 97.6% branches; 28 of 30, 16 of 20

The worst setup path (``u_solver/template[0]`` to
``u_solver/u_mul1/s1_part[59]``, SS) and the worst hold path
(``u_front/u_sad/lanes[5].u_lane/row_sum[3]`` to the scan input of
``u_front/u_sad/hold[3]``, FF) run between registers and pass no macro pin.
Among the endpoints whose worst path starts or ends at a macro pin, in the
run's endpoint table, the worst setup is +117.4 ps at SS (``win_bank[14]``
read data to ``window_capture_data[486]``) and the worst hold +7.1 ps at FF
(``bank_addr[11]`` to ``addr_in[4]`` of ``factor_bank[1]``). Both rest on the
macros' typical view, whose delays the constraints derate by 10% at every
corner, and are estimates. Power and IR drop are estimates too, because the macros'
power is the kit's Liberty figures (9.0 mW here) plus the specification's
1.8 mW for each 128x64 macro and 0.5 mW for the 32x46 (79.7 mW). The worst
VDD drop lies at the macro of ``u_stats/sum_bank[2]``.

What the run leaves open
------------------------

- The DRC deck ran on 107 of the die's 532 windows, as the command draws
  them; 70,491 markers in 15 rules that the command does not judge (stock
  blocks break them too) were not looked into.
- LVS in this kit traces metal and vias to the cells' pins; no device was
  extracted, and the two memory macros are black boxes at their LEF pins.
- The ``rtl`` check rests 387 of 71,689 compare points (the front's
  ``clamp_y_held_diff`` registers and others) on 20,000 random cycles; the
  equivalence check of the same netlist in CI is a full proof.
- Mutant survivors: two of the 30 drawn in ``all`` and four of the 20 in
  ``control``. The bars (85% and 70%) are met. Each was then studied. By the
  reasoning below, which is not a proof (the command's own proof did not
  decide them), five can't change an output at the ports, so no bench run
  can catch them. The sixth now has its test:

  * 7, ``u_stats.write_hit[0]`` stuck at 1 in a sum bank's ``sum_ce``: bank 0
    then reads in every cycle and keeps the statistics clock on (``busy``).
    The read data is taken only under the read's own valid flag, and the
    extra clock edges come while the unit has no work; the effect is power.
    That every register on the gated clock ignores such edges was reasoned,
    not checked register by register.
  * 92, ``!rst`` stuck at 1 in the reference skid's ``pop``: ``out_valid`` is
    ``valid_q & !rst_port``; the port reset rises a cycle before ``rst`` and
    falls a cycle before it, and ``valid_q`` is cleared at every edge at which
    ``rst`` is high, so ``out_valid`` is 0 in every cycle in which ``rst`` is
    high (in test mode both resets are the raw input). The term is redundant.
  * 94, ``last_row`` loaded in every cycle instead of at ``frame_end``, and
    97, ``texture_min_copy`` loaded in every cycle but a block start: both
    follow the frame settings, which change only at a legal matcher start,
    and a legal start waits for ``results_done`` of the frame before it
    (``start`` needs ``results_ok | results_done``, and ``results_ok`` is
    cleared by the start). While a frame's blocks and solve are in flight the
    settings therefore hold, and the copies take the same values. A fourth
    ``settings`` frame with three bands and the largest texture minimum,
    written while frame 2 ran, left both mutants passing (the simulation
    binary of this run with ``+signoff_mutant=94`` and ``97``) and was not
    kept.
  * 101, ``group_final_pass`` inverted: the register then feeds its own
    inverse back between loads, so it toggles; after seven steps from its load
    (``group_index`` 7, the only cycle in which ``winner_last`` reads it) it
    holds the loaded value again.
  * 19, in the rounding of the solver's second adder (``u_solver.u_add1``):
    the tool names the overflow test's line, but the mutated netlist shows
    the flipped bit in the branch below the smallest normal, where a sum
    that flushes to a signed zero comes out as the smallest subnormal. Twelve
    extreme LAMBDA and MU pairs had not caught it. That adder also does the
    back substitution g = y - r s, and g1 and g3 leave the block raw as
    coefficients, so a frame was searched for in the model in which y and
    r s are both normal and differ by less than 2^-126. A fourth
    ``bad_bands`` frame (the one-strip images, LAMBDA 2^109, MU 2^110; band
    2's h1 is -0) now catches it (see below).

- The worst hold slack is 6.3 ps at FF, on a scan path; the ECO stage stays
  off. The worst hold at a macro pin is 0.8 ps above it and rests on the
  macros' typical view.
- Power, IR drop and slack at macro pins are estimates while the macros have
  only a typical view and the specification's power figures.

After the run
-------------

The ``bad_bands`` case gained that fourth frame, and its generator a check
that band 2's h1 is a signed zero. The first three frames' files are
unchanged. The simulation binary of sign-off run 14 with
``+signoff_mutant=19`` now fails the run (frame 3 output beat 6 reads
``...13f800000`` for ``...03f800000``) and passes without it. ``signoff run
--only lock,design,bench,coverage,mutants,gatesim`` on flow run 14 with the
new case (22 minutes, eight cores) passed: bench 16 of 16, coverage 99.1% and
97.6%, mutants 29 of 30 and 16 of 20, gate-level simulation 24 of 24 on the
synthesized and routed netlists. All twelve runs also pass in the four-state
simulator.

``signoff run --only drc`` with ``--seed 2`` and with ``--seed 3`` drew two
more sets of 107 of the 532 windows, and both passed (258 rules, about 45
minutes each on four cores beside other jobs). The three draws may overlap,
and no draw covers the whole die.

The CI dry run of commit 5427f66, with the fourth ``bad_bands`` frame,
passed its 15 steps in 25.6 minutes.
