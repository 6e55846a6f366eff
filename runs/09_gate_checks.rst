Clock gate checks at gate level
===============================

The testbench's clock gate checks find the gates through its model of the
kit's clock gate cell. Each instance of the model enrols its path and counts
the edges it passes. The model stood for ``ICGx1_ASAP7_75t_L`` alone, which
is the cell that every gate of the RTL is built from. The layout resizes
most gates, and a resized gate in a gate-level run took the kit's own model
and went unwatched. Flow run 16 resized 35 of the 49 gates, so a gate-level
run watched 14.

The model is now written out once for each ICG cell of the kit: ten sizes
(x1 to x8DC) in the L, SL and R flavours, 30 modules. The file
(tb/models/icg_asap7.sv) is generated from the kit's Liberty by
scripts/icg_models.py, which takes every cell that has the clock gating
attribute and fails on a pin list other than ``CLK``, ``ENA``, ``SE`` and
``GCLK``. ``make icg-models`` rewrites it and ``make icg-models-check``, part
of ``make test``, compares it with a fresh copy.

``make bench-netlist`` runs the testbench on the routed netlist with the
kit's cell models, ICG cells left out for the testbench's own. It counts the
ICG instances in the netlist, passes the count as ``+gates_expected``, and
passes only if the run passes and its summary shows that many gates watched.
The run is ``selection`` (15,694 core cycles), the shortest of the twelve. It
takes one frame through every unit and leaves the block idle twice, with one
result gap checked. The testbench fails at the first cycle after reset when
the count differs, or when more gates enrol than the checks hold (64).

Two earlier versions went wrong in the sign-off's runs. The first defined the 30
modules through one text macro. The sign-off's bench build does not expand
it, took the 30 names for undefined kit cells and put its own Liberty models
of them first in the simulator's file list, so the testbench's model was
dropped. All 12 runs passed and watched nothing:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 70 s
   clock gates: 0 watched, 2 idle spans over 2274 cycles, 1 result gaps; latest edge once idle: solver 0 seeder 0 others 0

A check that failed every run watching no gate then failed all 24 items of
the sign-off's gate-level runs, because those runs flatten every cell of a
netlist into logic, clock gates included:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 349 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: no clock gate model enrolled (core cycle 1, 345)

That check now stands in the ``sim`` target (the simulator's RTL runs), and
the testbench itself fails on the count only when it is given one. The
sign-off's gate-level runs on the synthesized and the routed netlist of this
record's layout then passed, each of the 96 runs with no gate watched:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1138 s

Results
-------

The routed layout was built for this record from commit 2069aad with four
threads. Its DEF equals flow run 16's (MD5 3a1faa81defdfe03cd6fb40b068995bb),
and 35 of its 49 gates are resized:

.. list-table:: Gates of the routed netlist
   :header-rows: 1

   * - Cell
     - Gates
   * - ICGx1_ASAP7_75t_L
     - 14
   * - ICGx2_ASAP7_75t_L
     - 1
   * - ICGx6p67DC_ASAP7_75t_SL
     - 1
   * - ICGx8DC_ASAP7_75t_SL
     - 33

.. list-table:: Gates watched
   :header-rows: 1

   * - Run
     - Before
     - After
   * - simulator, RTL, ``selection``, ``workload``, ``reset_core``
     - 49
     - 49
   * - sign-off bench, RTL, 12 runs
     - 49
     - 49 in each run
   * - simulator, routed netlist, ``selection``
     - 14 of 49
     - 49 of 49
   * - sign-off gate-level runs
     - none
     - none

The "before" figure of the routed netlist is the fault run with the model of
``ICGx1_ASAP7_75t_L`` alone. The gate-level run took 5 s, and ended:

.. code-block:: text

   netlist gates: 49 in all
   clock gates: 49 watched of 49, 2 idle spans over 2299 cycles, 1 result gaps; latest edge once idle: solver 1 seeder 0 others 0
   PASS selection on the netlist, 49 gates watched

``make bench-netlist-fault`` passes only if each of four cases fails with its
expected line. The statistics unit's gate (``u_stats/u_clock_gate``, an
``ICGx8DC_ASAP7_75t_SL`` in this layout) is held open with
``+gate_open=u_stats/u_clock_gate``:

.. code-block:: text

   BENCH FAIL: wpe_tb.dut.u_stats/u_clock_gate/u_icg passed a clock edge 1 cycles after the block became idle, 0 allowed (core cycle 155, 106605)
   BENCH FAIL: 14 gates watched, 49 in the netlist (core cycle 1, 345)
   BENCH FAIL: 0 gates watched, 49 in the netlist (core cycle 1, 345)
   FAIL no clock gate cell in build/wpe/checks/bench_fault/gateless.v

The other three cases are the model of ``ICGx1_ASAP7_75t_L`` alone, the
kit's own models of every gate, and a netlist cut before its first gate.
``make sim-fault`` adds a stand-in simulator that prints the pass line and a
summary of no gate, and the ``sim`` target fails it. The enrolment limit was
seen to fail once with the limit set to 16 in a copy of the package
(``BENCH FAIL: 33 gates beyond the 16 that the checks hold``).

Open
----

* The sign-off's gate-level runs watch no gate, so the gate checks at gate
  level rest on ``make bench-netlist``, a single run in the simulator without
  random start states. The sign-off's ``[sim] models`` setting might keep the
  testbench's model in those runs, but it is meant for delay lines and own
  cells, and it was not tried.
* The sign-off's RTL bench does not compare the count with the design, and
  only the RTL runs in the simulator fail on a summary of no gate.
* The SL ``ICGx6p67DC`` and ``ICGx8DC`` models and the L ``ICGx2`` model
  were run. The other models of the 30 were compiled but met no instance.
* All twelve runs were also made once on the routed netlist. Eleven passed
  with 49 of 49 gates watched (``crossing_resets`` took 171 s). ``reset_both``
  failed on unknown stream ready outputs at core cycle 131. That is release
  1.0's power-up weakness, which the reset-order change removes, and not a
  gate check.
