Control mutants 92, 94, 97 and 101
==================================

The sign-off's draw on release 1.3's RTL leaves four control mutants alive
(sign-off run 20), the same four as in release 1.0. Release 1.3's goal is
20 of 20 in control, proven equivalent mutants aside. Three different
attempts have not reached it, so the figure stays at 16 of 20, listed in
signoff/pending under ``mutants-control``.

Attempt 1: a port sequence
--------------------------

Each difference needs a state that a legal input sequence does not reach.

* 92: the reference skid's pop ignores the logic reset. A difference needs
  ``valid_q`` high in a cycle where the core's logic reset is high and its
  port reset low, which is the last cycle of the synchronizer's release
  (stage 3 high, stage 2 low). Stage 2 was high in the cycle before, so
  ``rst_port`` was high and ``valid_q`` was loaded low. With ``test_mode`` at
  1 both resets are the raw input. Only a ``test_mode`` change with the
  resets released reaches the difference, and the specification holds
  ``test_mode`` still in operation.
* 94 and 97: the copies follow the frame settings, which change only at a
  matcher start, and a matcher start waits for the previous frame's results
  done. The settings are therefore stable from a block's issue to its
  selection and from the frame end to results done.
* 101: the register toggles between loads and is read only at
  ``group_index`` 7, seven steps after its load, where it holds the loaded
  value again.

Attempt 2: the equivalence check
--------------------------------

``make equiv-mutant MUTANT=N`` patches a copy of the RTL with
tests/mutants/N.patch and proves it against the RTL from both resets, with
``scan_en`` and ``test_mode`` held at 0.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof top
     - Result
   * - 92
     - the reference skid behind the core reset's synchronizer
     - exit 2 in 149 s, no relation between the registers found (this
       record's run, four threads)
   * - 94
     - ``wpe_top``
     - exit 2 at the 900 s budget (runs/19_testbench_1_3.rst)
   * - 97
     - ``wpe_top``
     - exit 2 after 1,116 s, the search's share of the budget used up, no
       relation found (this record's run, four threads, 10 GB memory budget)
   * - 101
     - ``wpe_sad_array``
     - exit 2 at the 600 s budget (runs/19_testbench_1_3.rst)

For 92 the checker names the state in which its proof fails, one that it
admits and no run reaches::

    B:u_core_reset_syncstage_DFF_P_ = 3'h5, ..., B:u_ref_skidvalid_q_SDFF_PP_ = 1'h1

That is stage 3 high with stage 2 low and ``valid_q`` high, the state that
attempt 1 rules out.

Attempt 3: an invariant for the proof
-------------------------------------

The checker's search looks for relations between the registers of the two
copies. The proofs need a fact within one copy: for 92 that stage 3 of the
synchronizer implies a low ``valid_q``, which is inductive in one step on
its own; for 101 that the mutant's register equals the RTL's exclusive-or
bit 0 of ``group_index``; for 94 and 97 that the frame settings stand still
across a solve or a block. The checker takes hint files with invariant
lines, and checks whatever they state. Their language is described in pages
that are not installed on this machine. Trial files showed that the parser
takes ``let`` and ``inv`` statements, but no form of a register's or a
port's name was accepted, so no invariant could be stated.

What limits the figure
----------------------

No port sequence that the specification allows tells the four mutants from
the RTL, and the equivalence check cannot prove them without an invariant
that it does not find and that could not be given to it. They stay listed
as survivors, neither killed nor proved equivalent. The sign-off's bar of
14 of 20 in control is met.
