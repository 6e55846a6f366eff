First synthesis and placement at 32 lanes
=========================================

The first full-size synthesis ran on all units at the planned 32 lanes, on
the tree of commit ddd25c4 together with the solver files of that time
(committed in cc4ddec), and the flow took it through placement at
690 ps.

.. list-table:: Cells by unit after synthesis (registers kept, same polarity, SS)
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``u_front`` (stream inputs, buffers, matcher, SAD array)
     - 63,114
     - 48,000
   * - ``u_solver`` (solver, evaluator, output)
     - 27,857
     - 8,000
   * - ``u_stats``
     - 14,023
     - 10,000
   * - seeder, ring, crossings, top
     - 4,516
     - 4,000
   * - total
     - 109,510
     - 70,000 before scan, tree and repair

Placement gave 126,209 instances at 68.4% utilization, with setup WNS
+32.3 ps and TNS 0 (hold -10.2 ps on ideal clocks, before any tree). The
core came out 188 x 283 um instead of the planned 165 x 248 um.

The count is far above the 80,000 placed instances of the plan and at the
sign-off machine's limit of about 110,000 synthesized cells for one level.
Three units are over their estimates: the SAD array keeps its own copy of
the 4,608 operand bits beside the front's operand registers, ASAP7's
flip-flops have only an inverted output so kept registers bring an inverter
each, and the solver holds two 16 x 32 row files and four binary32 units
where the plan counted one.

**Decision.** ``LANES`` is set to 8, the value in the range 8 to 40 that
comes nearest 80,000 placed instances. The SAD array falls from about 44,800
to 31,000 cells. At 8 lanes a block takes 8 x 20 = 160 cycles and the
reference model gives 37,195 cycles for the workload frame, inside the
50,000-cycle bar. The next run (02) is the same flow at 8 lanes.

.. code-block:: text

   (top)                 838
   u_core_cfg            301
   u_core_status         510
   u_front             63114
   u_ring               1434
   u_seeder            1423
   u_solver            27857
   u_stats             14023
   setup_wns_ps 32.3   setup_tns_ps 0.0   hold_wns_ps -10.2   utilization_pct 68.4   instances 126209

Not run: clock tree, routing and sign-off, which came later.
