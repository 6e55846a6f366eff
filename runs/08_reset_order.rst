Reset order at power-up, release 1.0 and release 1.1
====================================================

Both resets are asserted together at time 0 with both clocks running and are
released in three orders: the core first at its minimum of 8 core cycles with
the ring at its minimum of 8 ring cycles, the ring first at its minimum with
the core 8 core cycles later, and both together after 8 ring cycles. The ring
clock's first rising edge is placed at 0.1, 2.6, 5.3 and 7.9 ns. The ring
registers reach their reset values at the fourth ring edge after the ring
reset falls, and the ring logic runs again from the fourth ring edge after its
release. The reset-order check fails a run in which:

* a configuration bundle is taken, or the take is unknown, before the ring
  registers are reset (RTL only, watched on the core's configuration
  receiver; the first bundle taken after that must equal the register
  defaults),
* ``cur_tready``, ``ref_tready`` or ``gyro_ready`` is high or unknown from the
  third core edge up to the fourth ring edge after the ring release,
* a 1-bit control output is unknown after its domain's port reset has acted
  (``scan_out`` after the core logic reset), or the run ends before its
  closing count.

On the RTL the ring node starts from unknown registers (x) and from random
registers drawn from seeds 1, 2 and 3, the rest of the design four-state. The
netlist is the synthesized netlist of release 1.0 (``build/wpe/synth/wpe.v``),
run from unknown state with the kit's cell models. The netlist keeps no stable
name for the receiver's flops, so it is judged at its ports alone.


Results
-------

Every ring-first and together run passed on the RTL (32 runs) and on the
netlist (8 runs). Every core-first run failed (16 on the RTL, 4 on the
netlist). Times are from time 0.

.. list-table:: Core released first, first failure of each run
   :header-rows: 1

   * - Phase (ns)
     - RTL, x start
     - RTL, seed 1
     - RTL, seed 2
     - RTL, seed 3
     - Netlist, x start
   * - 0.1
     - take x, 7.93 ns
     - take 1, 12.07 ns
     - take 1, 7.93 ns
     - take 1, 21.73 ns
     - ``cur_tready`` x, 8.97 ns
   * - 2.6
     - take x, 7.93 ns
     - take 1, 14.14 ns
     - take 1, 7.93 ns
     - take 1, 24.50 ns
     - ``cur_tready`` x, 8.97 ns
   * - 5.3
     - take x, 7.93 ns
     - take 1, 16.91 ns
     - take 1, 7.93 ns
     - take 1, 27.25 ns
     - ``cur_tready`` x, 8.97 ns
   * - 7.9
     - take x, 7.93 ns
     - take 1, 19.66 ns
     - take 1, 7.93 ns
     - take 1, 7.93 ns
     - ``cur_tready`` x, 8.97 ns

.. code-block:: text

   xcheck rtl_core_first_2600_1: XCHECK FAIL: bundle taken (take 1, cfg_req 1) before the ring reset took effect at 14.14 ns (core cycle 21, ring cycle 2)
   xcheck rtl_core_first_2600_x: XCHECK FAIL: bundle taken (take x, cfg_req x) before the ring reset took effect at 7.93 ns (core cycle 12, ring cycle 1)
   xcheck netlist_core_first_2600_x: XCHECK FAIL: cur_tready is x before the ring was out of reset and had sent its configuration at 8.97 ns (core cycle 13, ring cycle 1)
   xcheck: 16 of 48 runs failed, 9 s
   xcheck-netlist: 4 of 12 runs failed, 8 s

With a random start the RTL takes the ring's random bundle and raises all
three ready outputs one core cycle later. Where the take comes after
7.93 ns, the ring's ``cfg_req`` was low at the core release or fell at the
ring's first edge, and the take follows a transfer that the unreset ring
started itself. With the x start the RTL takes no bundle but its take is
unknown, which the check counts as a take. The netlist turns the same unknown
request into unknown ready outputs from core cycle 13 on.


Cause
-----

The ring runs normally for the three ring edges that its reset needs to pass
the synchronizer. The core reset raises ``cfg_need`` within four core cycles,
the ring synchronizes it in two ring edges, and at its third edge an idle ring
starts a transfer of its committed copy, which it drops at the fourth. A core
already out of reset takes that copy, sets ``cfg_ok`` and raises its ready
outputs. This needs no unknown state: from a start of zeros the ring sends a
copy of all zeros. The same holds whenever both resets are asserted during
operation and the core is released first, and then the ring sends the
committed settings, which the core keeps after the ring has returned its
registers to the defaults.


Bench run
---------

The bench sequence ``power_up`` releases the core first at power-up, checks the
ready outputs up to the fourth ring edge after the ring release, checks the
register defaults and sends frame 0 of its case without a commit. Under the
default geometry (1024 by 768 pixels) the frame's 256 beats fill part of one
frame, so no output beat and no status may follow within 12,000 core cycles.
After both resets together it commits and runs frame 0. It then asserts both
resets 1 ns after a ring edge, releases the core at its minimum and the ring at
its own, and repeats the checks, which catches a core without the guard from a
known start in any simulator.

.. list-table:: Test power_up
   :header-rows: 1

   * - Simulator and RTL
     - Result
   * - Verilator, release 1.0, zero start
     - fails at power-up, ready outputs high at core cycle 52
   * - Verilator, release 1.0, ring released first at power-up (trial copy of the test)
     - fails after both resets in operation, ready outputs high at core cycle 23719
   * - Four-state simulator, release 1.0
     - fails after both resets in operation, ready outputs high at core cycle 23684
   * - Verilator, the proposed guard on trial copies of the two files, seeds 1 to 3
     - passes, 0.22 to 0.28 s each

The sign-off takes at most twelve bench runs (a thirteenth failed the design
check with "13 runs (at most 12)"), so the sequence opens the listed run
``reset_both``, which then asserts both resets again and goes on as before.
Noise traffic in that run breaks the stream rules, so the clock gate checks
now count it as busy. ``+test=power_up`` still runs the sequence alone.


Release 1.1
-----------

Release 1.1 guards the take with the ring reset synchronized into the core
domain (see the specification's Resets section) and was laid out as an ECO on
release 1.0's routed block (10_reset_order_eco.rst). Its RTL passed all 48
RTL runs of ``xcheck`` and the ECO's routed netlist all 12 runs of
``xcheck-netlist``. Release 1.0's routed netlist (flow run 16), run the same
way, fails every core-first run:

.. code-block:: text

   xcheck: 0 of 48 runs failed, 6 s                                    (release 1.1 RTL)
   xcheck-netlist: 0 of 12 runs failed, 20 s                           (release 1.1, ECO routed netlist)
   xcheck netlist_core_first_100_x: XCHECK FAIL: cur_tready is x before the ring was out of reset and had sent its configuration at 8.97 ns (core cycle 13, ring cycle 1)
   xcheck-netlist: 4 of 12 runs failed, 21 s                           (release 1.0, flow run 16 routed netlist)
   xcheck of release 1.0 with the core released first: failed, as it must   (xcheck-fault)

A routed netlist's ``scan_out`` is the last flop of each chain, which holds
data without a reset, so the check judges ``scan_out`` on the RTL only. The
four-state simulator passed ``reset_both`` on the release 1.1 RTL with the
power-up sequence in front (49 gates watched).


Commands
--------

.. code-block:: sh

   make synth THREADS=4
   make build/wpe/checks/cells.v
   make xcheck THREADS=4
   make xcheck-netlist XCHECK_NETLIST=build/wpe/synth/wpe.v THREADS=4
   make xcheck-fault THREADS=4
   make cases-check
   make sim BENCH_RUNS=power_up SIM_DIR=build/wpe/sim_power_up
   signoff run signoff/wpe.toml --only bench --out build/signoff/bench -j 4

``xcheck-fault`` passed. Its unknown-input case found ``ring_out_valid``
newly unknown, the unknown fault and order names failed as they must, and
release 1.0's core-first run (seed 2, 2.6 ns) failed on the take.


Not checked
-----------

* ``core_clk`` at 2.5 ns: every run uses the built 690 ps.
* Random starts of the core registers on the RTL. Only the ring node starts
  from random values, and its reset synchronizer starts unknown.
* A ring clock that is stopped while the ring reset is asserted, which the
  specification excludes: each reset must see 8 edges of its running clock.
