Sign-off run 20: release 1.3
============================

Sign-off run 20 is ``make signoff THREADS=8`` in a fresh clone of commit
0182640 beside the working checkout, with an empty build folder and an empty
HOME. That commit holds runs/signoff.csv as recorded on flow run 18's layout,
which sign-off run 19 lacked. The run rebuilt flow run 18's routed DEF bit
for bit (MD5 41248f554d1ccd3d2a04245adaab8c1b) and took 87 minutes in the
sign-off command and 105 minutes in all.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5186 s
           note: survivor 92 (control): rtl/wpe_skid.sv:30: '!rst' stuck at 1 in 'out_valid & out_take & !rst', in the logic of u_front.u_ref_skid.pop
           note: survivor 94 (control): rtl/wpe_solver.sv:159: u_front.u_control.frame_end stuck at 1 as the condition of 'if (frame_end) begin', in the logic of u_solver.last_row
           note: survivor 97 (control): rtl/wpe_sad_array.sv:110: u_front.u_control.blk_start inverted as the condition of 'if (blk_start) begin', in the logic of u_front.u_sad.texture_min_copy
           note: survivor 101 (control): rtl/wpe_sad_array.sv:429: u_front.u_sad.group_final_pass inverted
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own scripts that follow passed, 11 of 11: checks-copy, check-handoff
(SLVT 7.4%, 7,822 of 106,200 standard cells; 2,670 hold buffers; 1,138
spare cells), check-spares-fault, scan-sim, xcheck, xcheck-netlist,
bench-netlist, check-views, check-views-fault, power-breakdown and
power-breakdown-fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 20
   * - power on the workload at TT (estimate)
     - 129.05 mW
   * - power by class (power breakdown)
     - registers 24.07, clock tree 8.77, clock gates 0.10, hold buffers 0.21,
       combinational 7.15, spares 0.09, macros 88.65 mW
   * - cell area, spares included
     - 17,688.1 um2
   * - synthesized cells
     - 91,235
   * - setup at SS, FF, TT (func)
     - +19.0, +156.1, +110.7 ps
   * - hold at FF, SS, TT (func; FF at a macro pin, estimate)
     - +4.2, +17.6, +11.7 ps
   * - clock latency and skew at SS, port skew
     - 210.2 ps, 23.7 ps, 9.3 ps
   * - static IR drop (estimate)
     - 1.55% VDD (10.8 mV), 1.28% VSS
   * - coverage, lines and branches
     - 99.101%, 97.624%
   * - mutants, all and control
     - 30 of 30, 16 of 20
   * - utilization, router violations, DRC violations
     - 68.6%, 0, 0

The figures equal those of sign-off run 19 where both have them, and the
record check now passes against runs/signoff.csv. Later commits add bench
checks and documents. The layout's inputs are unchanged by them.
