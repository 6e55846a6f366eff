Flow at 8 lanes, placement to hand-off views
============================================

Runs 1 to 12 took the 8-lane design from synthesis to routed GDS and views,
eight threads each, one at a time. Run 12 is the flow as committed.

Placement and clock tree
------------------------

Run 1 synthesized 96,948 cells and sized the core at 181.22 x 272.16 um
(62.9%, cells 15,077 um2, macros 15,959 um2); the outline and channel widths
(66.31 and 48.03 um) were then frozen in the flow's settings. Run 2 reproduced
the floorplan from them. Placement met setup with about 33 ps to spare.

The clock tree of run 3 stopped in the flow's clock report (a report command
took one script where two were given), which was fixed. The macros stay on
the register tree behind their own clock gates: on the run 2 placement their
clock pins arrived at 246 to 306 ps against 235 to 292 ps at the registers,
so no separate macro tree formed and the pins were not disconnected. Run 4
showed that the third reset synchronizer had received scan flops; the
pattern that keeps synchronizers off the chains was widened.

Hold repair adds about 13,000 buffers (10,837 at the tree, 2,308 after global
route), most on the 3,212 macro inputs, which need about 50 ps of hold in the
kit's model. That hold time comes from the macros' typical view, so the need
at the macro inputs is an estimate. The kit's hold-buffer delay
cells are barred by the platform's don't-use pattern; freeing them was not
tried.

Routing
-------

Run 5 ended with 70 router markers and run 6 with 60, all M4 spacing beside
the macros. Each macro's rd_out[0] pin lies 0.048 um above its lower edge,
and M4 needs 0.072 um to a wide shape such as the obstruction of the macro
below, so abutted macros cannot be routed. A gap of one track (0.048 um) left
the two obstructions too close; two tracks (0.096 um) route clean, and the
columns are now 238.56 um tall.

Run 6's own report read setup +54.1 ps and hold -22.7 ps. The router's
extraction had given the timer nothing; timed again from the SPEF it was
+21.2 ps and +6.2 ps. Every stage now reads its parasitics before the
constraints, so the port budgets take their reference register from timed
wires.

Global routing ended every run from 4 to 12 with no edge short of a track
but 8 to 78 edges one track into the 25% reserve, whatever the placement
density (0.58, 0.62, 0.68) or the reserve (0.20, 0.25). The router stops once
every edge has a free track; OpenROAD's own global router on the run 6
placement with the same reserve ended with no overflow, and every detailed
route from run 6 on closed with no violation. It is counted as no overflow.

Run 7 was the first clean route (0 router markers, 0 antenna violations) and
went to GDS, views and a whole sign-off run (record 03). That run failed
``electrical:port_buffers`` on ten ports without a buffer between port and
logic; run 12 adds port buffers and fillers of both threshold voltages.

.. list-table:: Run 12 by stage (flow reports, ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Area
     - Instances
     - Time
   * - place
     - +32.2
     - +15.0 (ideal)
     - 68.4%
     - 111,126
     - 39 s
   * - clock tree
     - +11.3
     - +5.4
     - 70.4%
     - 122,636
     - 70 s
   * - global route
     - +8.5
     - +7.2
     - 70.8%
     - 124,811
     - 32 s
   * - detailed route
     - +8.0
     - +6.2
     - 70.8%
     - 124,811 and 470,952 fillers
     - 49 s

The clock tree of run 12 has 915 buffers and inverters on ``core_clk``
(latency 203 to 302 ps at SS, 122 to 189 ps at FF, over registers, clock gates
and macro clock pins) and 45 on ``ring_clk`` (133 to 156 ps at SS).

Not done in these runs: the ECO stage, which stays off; DRC and LVS of the
GDS other than in the sign-off run of record 03.
