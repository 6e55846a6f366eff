Reset-order ECO on release 1.0's layout
=======================================

Release 1.1's RTL change (the configuration receiver takes no bundle while
the ring reset, synchronized into the core domain, is asserted) was made on
release 1.0's routed block by a scripted stage, ``make reset-order``
(flow/eco_reset_order.tcl), and not by running the flow again. The stage reads
the routed database of flow run 16, rebuilt from the current commit with the
released copies of the two changed RTL files (release/1.0/rtl), and first
checks its DEF against flow/release_1_0.md5. Flow run 16's DEF has MD5
3a1faa81defdfe03cd6fb40b068995bb. The working checkout and the clean clone of
sign-off run 17 rebuilt it bit for bit, and the stage stops on any other DEF.


Edit
----

The nets are found by their names in release 1.0's netlist and checked
against their drivers and loads before anything is changed.

.. list-table::
   :header-rows: 1

   * - New cell
     - Function
     - Inputs, output
   * - ``eco_ring_run_inverter`` (INVx1)
     - ring out of reset, as the core sees it
     - ``_1855_`` (the bypass cell of ``u_ring_reset_core_sync``), ``eco_ring_run``
   * - ``eco_request_gate`` (AND2x2)
     - synchronized request while the ring runs
     - ``u_core_cfg/_002_``, ``eco_ring_run``; ``eco_request_run`` into the take gate ``u_core_cfg/_186_``
   * - ``eco_ack_hold_gate`` (AO21x1)
     - ``~req_sync | (~cfg_ack & ring_rst_at_core)``
     - ``_1369_``, ``_1855_``, ``u_core_cfg/_001_``; ``eco_ack_block`` into the acknowledge gate ``u_core_cfg/_282_``

The first trial had only the first two cells. The sign-off's equivalence
check against the current RTL's synthesis then failed on one register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 254 s
           fail registers: 1 of 22776 registers' next states differ from the synthesised netlist: u_core_cfg.cfg_ack

Synthesis had made ``cfg_ack``'s next state ``~rst & req_sync``, which equals
the RTL's as long as every request is taken. With the guard a request can go
untaken, and the acknowledge must then wait, so the third cell gives the NOR
``~rst & req_sync & (cfg_ack | ~ring_rst_at_core)``. The project's own
equivalence run had also failed on the two-cell netlist (at ``cur_tready``),
and both checks passed on the three-cell one.

The new cells were placed at the take gate's origin with every other cell
locked, and legalization moved them to free sites beside it. Fill was taken
out and put back. The wires of the seven nets whose pins changed were
removed, and global and detailed routing ran incrementally. Timing was not
repaired, since the new paths met with margin.


Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (flow run 16)
     - After the ECO
   * - setup WNS, SS (flow's extraction)
     - +10.9 ps
     - +10.9 ps
   * - hold WNS, worst of SS and FF
     - +5.6 ps
     - +5.6 ps
   * - path through the new cells (``u_ring_reset_core_sync/stage3`` to ``u_core_cfg/cfg_next[124]``)
     - none
     - +158.4 ps
   * - router markers, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 3, 0, 0, 0
   * - nets routed again (sign-off's frozen check)
     -
     - 7

The sign-off's ``frozen`` check, set against release 1.0's DEF with ports,
pins, pin order, outline and placement kept, passed 5 of 5. Its ``equiv``
check passed 6 of 6 against the synthesis of the current RTL, and the
project's equivalence run proved the ECO's routed netlist equal to the
current RTL (exit 0, 39 s). The ECO's DEF has MD5
9927269e46aeeb7d3bb4696ece4e2162 in the working checkout and in the clean
clone of sign-off run 17. The stage takes about half a minute of its own, and
the layout picture is that of flow run 16, since three cells in 115,673 do
not show at its scale.


Not done
--------

* No spare cells were placed in release 1.0, so the ECO uses free sites, and
  its cells are new base-layer cells. A metal-only change was not possible.
* The stage names the nets and cells of release 1.0's netlist, so it serves
  that start only, which the MD5 check enforces.
