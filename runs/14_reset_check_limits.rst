Reset-order check at the limits
===============================

Release 1.1's configuration receiver takes no bundle while the ring reset,
synchronized into the core domain, is asserted. The guard rests on limits
that the SoC must meet, among them a core clock at least four times the ring
clock and a ``test_mode`` that changes only while both resets are asserted.
The four-state reset-order check (tests/xcheck/xcheck_tb.sv) ran every
release order at the built clocks only (runs/08_reset_order.rst). It now also
runs at the clock ratio limit and with a ``test_mode`` pulse inside both
resets, and it reads the status registers over the ring after a ring-first
power-up.


Runs
----

Every run asserts both resets at time 0 and releases them in one of three
orders: the core first after 8 core cycles with the ring after 8 ring cycles,
the ring first after 8 ring cycles with the core 8 core cycles later, or both
together after 8 ring cycles. The ring clock (10 ns) has its first rising
edge at 0.1, 2.6, 5.3 or 7.9 ns. On the RTL the ring node starts from unknown
registers (x) and from the random starts of seeds 1, 2 and 3. The routed
netlist is the reset-order ECO's, built in this worktree with
``make reset-order synth-current`` from release 1.0's layout (start DEF with
MD5 3a1faa81defdfe03cd6fb40b068995bb), and it runs from unknown state.

.. list-table::
   :header-rows: 1

   * - Set
     - Bench option
     - Orders
     - RTL runs
     - Netlist runs
   * - built clocks (``rtl_``, ``netlist_``)
     - none, ``core_clk`` at 690 ps
     - all three
     - 48
     - 12
   * - ``core2500``
     - ``+core_period_ps=2500``
     - all three
     - 48
     - 12
   * - ``test_mode``
     - ``+test_mode_pulse``
     - all three
     - 48
     - 12
   * - ``status``
     - ``+status_read``
     - ring first
     - 16
     - 4

A run is named by its set, order, phase in ps and start, for example
``rtl_core2500_core_first_2600_x`` or ``netlist_status_ring_first_5300_x``.
Each set is judged by the existing checks. A run fails on:

* a bundle taken, or an unknown take, before the ring reset has acted
  (watched on the RTL from the core's fourth edge),
* a ready output that is not low from the core's second edge up to the
  ring's fourth edge after its release,
* a control output unknown after its domain's reset acted, or a run that
  does not reach its closing count.

**Core clock at 2.5 ns.** The ring clock stays at 10 ns, so the ratio is
exactly four. The bench refuses a core period above 2.5 ns. Each run watched
the take on 9 to 12 core edges before the ring reset took effect (41 to 52
at 690 ps) and the ready outputs in 129 to 138 samples before the ring ran.

**A test_mode pulse.** ``test_mode`` is raised at the falling core edge after
the second core edge, once the core's port reset has acted. It is lowered one
cycle of the first released clock before that release: at core cycle 7 in
the core-first runs and at ring cycle 7 (core cycles 94 to 106) in the
others. All 60 pulse runs logged both reset pins low when it fell. While it
is high each bypass cell passes its port's asserted reset, so the
synchronizer outputs are high, as they are anyway once the synchronizers have
loaded.

**Status read.** From the ring's fourth edge after its release the bench
sends a read request with hop count 0 for ``ID`` (0x00) and then for
``ST_FRAME``, ``ST_BLOCK_MAX``, ``ST_MATCH_CYCLES`` and ``ST_END_CYCLES``
(0x10 to 0x13). Bytes are driven at falling ring edges and the reply is
collected over nine ring cycles. A read fails unless its reply has six bytes,
header 0xC0, its own address and the expected value, which is 0x57504531 for
``ID`` and 0 for every status register. ``ID`` is read first so that a ring
that answers zeros cannot pass. The five reads add 47 ring cycles to a run.


Results
-------

Every new run passed. The set times come from a loop of the same commands per
set on the shared machine (load 7 to 9), and the totals from the targets'
own summary lines.

.. list-table::
   :header-rows: 1

   * - Set
     - RTL
     - Time
     - Routed netlist
     - Time
   * - built clocks
     - 48 of 48
     - 9.8 s
     - 12 of 12
     - 21.6 s
   * - ``core2500``
     - 48 of 48
     - 8.3 s
     - 12 of 12
     - 15.9 s
   * - ``test_mode``
     - 48 of 48
     - 8.8 s
     - 12 of 12
     - 18.7 s
   * - ``status``
     - 16 of 16
     - 3.5 s
     - 4 of 4
     - 9.6 s
   * - ``make xcheck``, ``make xcheck-netlist``
     - 160 of 160
     - 31 s
     - 40 of 40
     - 71 s

.. code-block:: text

   xcheck rtl_core2500_core_first_2600_x: pass
   xcheck rtl_test_mode_ring_first_100_2: pass
   xcheck rtl_status_ring_first_2600_1: pass
   xcheck: 0 of 160 runs failed, 31 s
   xcheck netlist_core2500_core_first_100_x: pass
   xcheck netlist_status_ring_first_5300_x: pass
   xcheck-netlist: 0 of 40 runs failed, 71 s

Logs of a core-first run at 2.5 ns and of a pulse run on the netlist:

.. code-block:: text

   order core_first, ring phase 2.60 ns, core period 2.50 ns
   509 core and 127 ring cycles, 3680 samples of the control outputs, 0 unknown
   132 samples of the ready outputs before the ring ran
   10 core edges with the take watched before the ring reset took effect

   test_mode raised at core cycle 2, ring cycle 0
   test_mode lowered at core cycle 98, ring cycle 7, core_rst_n 0, ring_rst_n 0
   both resets released at core cycle 112, ring cycle 8
   1844 core and 127 ring cycles, 11184 samples of the control outputs, 0 unknown

The netlist set at 2.5 ns adds 16 s to ``xcheck-netlist``, well inside the 5
minutes allowed for it. The pulse and status sets were added to it as well,
since together they take 28 s. Without the new options the 48 RTL runs print
the same lines as before the change, apart from the core period added to the
first line.

.. list-table::
   :header-rows: 1

   * - Target
     - Before
     - After
   * - ``xcheck``
     - 48 runs, 8 s
     - 160 runs, 31 s
   * - ``xcheck-netlist``
     - 12 runs, 22 s
     - 40 runs, 71 s
   * - ``xcheck-fault``
     - 4 cases
     - 8 cases

The testbench's ``reset_both`` run was also repeated by hand in the simulator
with ``+period_ns=2.5`` in place of the ``sim`` target's 0.69 (the locked
testbench takes the period as it is). It passed with 49 gates watched, and
its power-up part held the ready outputs low in 45 core cycles up to the
ring's fourth edge after its release (170 cycles at 690 ps). No target runs
it.


Fault runs
----------

``make xcheck-fault`` passed. Each new case must fail with its expected line.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected line
     - First matching line
   * - release 1.0's top and receiver, core first at 2.5 ns, seed 2, 2.6 ns
     - ``bundle taken .* before the ring reset took effect``
     - take 1 at 28.75 ns (core cycle 12, ring cycle 3)
   * - core period 2600 ps
     - ``core period 2600 ps outside the four-to-one limit``
     - the bench stops at time 0
   * - ``test_mode`` pulse left high, ring first, 2.6 ns
     - ``cur_tready is 1 before the ring was out of reset``
     - at 85.56 ns (core cycle 124, ring cycle 9)
   * - status read with the core clock stopped until the ring runs, status sender from seed 1
     - ``register 10 reads [0-9a-f]+ over the ring``
     - ``ST_FRAME`` reads 001baec3

.. code-block:: text

   XCHECK FAIL: bundle taken (take 1, cfg_req 1) before the ring reset took effect at 28.75 ns (core cycle 12, ring cycle 3)
   xcheck of release 1.0 with the core at 2500 ps released first: failed, as it must
   XCHECK FAIL: cur_tready is 1 before the ring was out of reset and had sent its configuration at 85.56 ns (core cycle 124, ring cycle 9)
   xcheck with test_mode left high after its pulse: failed, as it must
   XCHECK FAIL: register 10 reads 001baec3 over the ring (6 bytes, header c0, address 10), expected 00000000 at 297.60 ns (core cycle 268, ring cycle 30)
   xcheck status read with the core clock stopped until the ring runs: failed, as it must

Release 1.0 at 2.5 ns fails from the x start too (take x at 28.75 ns, run by
hand). With ``test_mode`` left high each reset passes straight from its port,
so the ring runs from its first edge after the release and the core raises
its ready outputs in ring cycle 9, where the check allows them from ring
cycle 12. The other two orders and the
routed netlist (ring first, run by hand) fail on the same line.

The status sender's request and bundle are cleared only by the core reset,
which cannot act while the core clock is stopped. From seed 1 the sender
starts with its request high, and the ring takes its bundle at the first
edge after its own reset. Seeds 2 and 4 start the request low, and the read
then passes, though the run fails on the other checks. The same run fails the existing checks first: ``cur_tready``,
``ref_tready`` and ``gyro_ready`` are unknown at 145.03 ns, because the input
port buffers are emptied only when a running core clock sees both resets
together, and the take is never watched. A power-up that leaves the status
crossing unreset therefore shows at the core's ports as well, and the read
adds the ring's view of it. The bench prints its first four failures, and the
expected line is the fourth.


Commands
--------

.. code-block:: sh

   make xcheck THREADS=4
   make reset-order synth-current THREADS=4
   make xcheck-netlist THREADS=4
   make xcheck-fault THREADS=4


Not checked
-----------

* The ``crossing_resets`` sweep by ``core_clk`` cycle across a transfer
  (review rows R22 and R23). The sweep is part of the locked testbench,
  which still steps by ring cycle and commits settings that the core already
  holds.
* The pulse of review row R25, when ``test_mode`` falls with the resets
  released. The RTL and the netlist without its timing are zero-delay runs
  and cannot show the bypass cell's pulse, and the case is outside the
  limits.
* The status read of the stopped-clock case on the routed netlist. A hand
  run failed with 11 failures, and the four shown were unknown ready outputs
  and ``out_tvalid``, so it was not seen whether the read met an unknown
  register.
* The 2.5 ns core clock together with the pulse or the status read, and any
  core clock slower than the limit, which the bench refuses.
* A ring clock stopped through the ring reset (review row R18), and random
  starts of the core's registers, other than the status sender's in the
  fault case.
