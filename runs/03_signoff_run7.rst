Whole sign-off run on flow run 7
================================

The installed sign-off command ran every check on flow run 7's routed
layout (0 router markers, 0 antenna violations), in both modes at SS, TT and
FF, with six cores: ``signoff run signoff/wpe.toml -D layout=build/run7``,
configuration as committed in 01a3d6e. It is the block's first whole run.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2863 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
           to u_stats.u_clock_gate.u_icg.ENA (core_clk), ring_rst_n (asynchronous) to
           u_ring_reset_core_sync.stage1 (core_clk) ...
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 10 ports meet logic with no buffer or pad between: cur_tlast,
           cur_tready, cur_tvalid, gyro_data[12], gyro_ready and 5 more
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for wpe: run once with --record, and commit it
   SIGNOFF FAIL wpe (not signed off): 26 passed; failed: crossings, electrical, record;
           not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +21.0 / +104.8 / +145.8 ps
   * - hold slack, func SS / TT / FF
     - +12.2 / +9.2 / +5.4 ps
   * - clock latency at SS, skew, port skew, clock slew
     - 274 ps, 19.3 ps, 7.0 ps, 30.6 ps
   * - static IR drop VDD / VSS
     - 1.56% / 1.32% (estimate: macro power from the specification's figures)
   * - power on the workload
     - 147.4 mW (estimate: macro power from the specification's figures)
   * - synthesized cells, core area, wire length
     - 96,370, 49,322 um2, 1.07 m

The macros' power is the kit's Liberty figures plus the specification's
1.8 mW for each 128x64 macro and 0.5 mW for the 32x46, so power and IR drop
are estimates. Slack at macro pins rests on the macros' typical view and is
an estimate as well. Whether the worst paths of this run passed a macro pin
was not recorded.

**Crossings.** The four crossing schemes that the run drafted (request,
acknowledge and need synchronizers, the two held bundles, the reset
synchronizers) were listed in the configuration after this run. The
remaining fault is the core reset: in the netlist, the test-mode bypass of
the core reset synchronizer was merged by synthesis into an OA222 gate whose
``core_rst_n`` input is redundant in functional mode only through a
don't-care relation with its other inputs, so the raw reset reaches 2,638
registers structurally even though case analysis holds ``test_mode`` at 0. A
trial that kept the synchronizer's border in synthesis grew the front by
11,000 cells and opened a 3.4 ns path from ``ring_rst_n``, and was dropped.
The fix called for is a bypass that synthesis keeps as one cell. Listed in
signoff/pending.

**Port buffers.** Ten ports met logic directly. Flow run 12 inserts port
buffers; its own slack, electrical and clock checks are the next run.

**Record.** The project had no runs/signoff.csv yet. A run with ``--only
bench,goals --record`` wrote the bench figures to it; the other main figures
join it at the next whole run.

The run took 83 minutes on six cores. Not run in this record: the ECO stage.
