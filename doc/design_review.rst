Design review
=============

The plan was reviewed twice before design work by readers who had only the
requirements and the plan, each working concrete cases through it. The table
keeps every fault that held, the fix now in the specification, and the bench
run or flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``). A fix whose covering run does not pass yet is listed in
tb/pending or signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one strip in each buffer and raster-order streams, block 0 of the
       next strip waits for row 7, so a strip takes about 46 cycles a block
       instead of 40 at 32 lanes, which the within-strip block interval hides.
     - serious
     - Stall kept and specified; out-of-order refill would break the 4-cycle
       region read. The bench prints ``strip_cycles`` and the model predicts it.
     - ``test=workload``
   * - R2
     - With ties to the smallest k a flat block reports (-8, -4) and an edge
       drifts to dx = -8.
     - serious
     - Ties go to the offset nearest the seed, then the smaller k; acceptance
       needs texture, a low SAD and a unique minimum.
     - ``test=selection``
   * - R3
     - Smoothness between warps about different centres biases a single global
       warp by about 0.3 px at the end bands.
     - serious
     - The penalty compares g(b) with T g(b+1), T the centre shift of one band
       height.
     - ``test=global_warp``
   * - R4
     - A unit gated off at reset keeps its running minimum into the next frame.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted.
     - ``test=reset_core``, ``test=backpressure``
   * - R5
     - A reset of one domain gives the core a mixed or default bundle.
     - serious
     - Four-phase crossings started by a commit; the core requests a fresh
       bundle after its reset and keeps its ready outputs low until it arrives.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``,
       ``test=crossing_resets``
   * - R6
     - Seeds, sums and matches in macros survive reset and are used as data.
     - serious
     - Seed-valid and written flags in flops, cleared by reset; a band's first
       update writes instead of adding.
     - ``test=reset_core``, gate-level runs from random memory contents
   * - R7
     - A saturated or nearly singular band spreads NaN to every band.
     - serious
     - Pivot floor relative to the diagonal; such a band is solved from lambda
       and mu alone and flagged.
     - ``test=bad_bands``
   * - R8
     - The next frame overwrites results still queued behind a low
       ``out_tready``.
     - serious
     - A frame's first block is matched only after the previous frame's last
       beat is accepted.
     - ``test=backpressure``
   * - R9
     - Ungated macro clocks draw about three times the planned macro power.
     - serious
     - A clock gate for each macro, enabled in its access cycles; the grid is
       sized for Liberty power plus 1.8 mW a macro.
     - sign-off power and IR checks on the workload
   * - R10
     - The reduced frame did not cross a strip within 50,000 cycles.
     - serious
     - Workload frame 256 x 48 in three bands of 16 rows.
     - ``test=workload``
   * - R11
     - West pins on M4 land on column A's obstruction.
     - minor
     - West pins on M6.
     - floorplan check script
   * - R12
     - Frame start was not one moment.
     - minor
     - Settings are taken at the frame's input start and travel with it.
     - ``test=settings``
   * - R13
     - The clamp flag was set in every band.
     - minor
     - The status counts only blocks whose clamped search excludes the seed.
     - ``test=edges``
   * - R14
     - The output had no skid buffer.
     - minor
     - Two-entry skid buffer on ``out_``.
     - ``test=backpressure``
   * - R15
     - A transfer could complete on the first edge of a reset.
     - minor
     - Superseded by S3: ready and valid fall at an edge, and the beat on that
       edge is taken by logic that is still running.
     - ``test=reset_core``, ``test=reset_ring``
   * - R16
     - Frames smaller than the search area misalign the window.
     - minor
     - Minimum frame 32 x 16; smaller or malformed geometry is refused and
       flagged.
     - ``test=edges``
   * - R17
     - Channel 1 holds 60% of the cells in half the channel area.
     - minor
     - Channel widths from the first synthesis's area by unit.
     - first placement's density map and picture in runs/
   * - S1
     - A linear T maps the identity of one band to a 16-pixel offset at its
       neighbour, so lambda pulls correct warps apart.
     - serious
     - The solver works in deviations from the identity warp, with T the
       derivative of the centre shift at the identity.
     - ``test=global_warp``, ``test=workload``
   * - S2
     - A core reset after the reference stream has delivered the next frame's
       first beats pairs the streams one frame apart for good.
     - serious
     - After reset each luma stream drops beats until ``tuser``; the two
       ``tuser`` beats are consumed only together.
     - ``test=stream_align``
   * - S3
     - Ready and valid falling asynchronously change a neighbour's inputs inside
       its setup window.
     - serious
     - Reset assertion is synchronized too; ready and valid fall at an edge and
       the logic behind them is reset one cycle later.
     - ``test=reset_core``, ``test=reset_ring``
   * - S4
     - Clearing written flags and swapping seed halves at the next frame's
       first beat corrupts the frame still being matched.
     - serious
     - Separate events: the matcher start clears written flags and releases
       the seed half; the seeder switches halves at its own frame start.
     - ``test=workload`` (two frames), ``test=backpressure``
   * - S5
     - A core reset loads a half-written configuration that was never
       committed.
     - serious
     - A committed copy in the ring domain, loaded only by a commit while the
       crossing is idle, serves commits and the core's requests.
     - ``test=crossing_resets``
   * - S6
     - A core reset during a status transfer changes the bundle while the ring
       samples it.
     - serious
     - The status bundle's data registers have no reset and are loaded only
       while request and synchronized acknowledge are low.
     - ``test=crossing_resets``

The rows below come from a review of the reset-order change against the
specification's sections on resets, the register ring and its crossings, and
clock gating, scan and test. The change makes the core take no configuration
bundle while the ring reset, synchronized into the core domain, is asserted.
Each case was worked through cycle by cycle at the built clock ratio of 14.5
and at the smallest allowed ratio of 4. Cases that showed no fault have no
row. These are the core-only reset, the ring-only reset outside a transfer,
every release order within the limits below, and scan shift and capture. Runs
named here that the bench does not have are marked not covered.

With the change the specification must state these limits:

* Each reset is held low over at least 8 rising edges of its own clock, with
  that clock running. The domain's logic takes its reset values at the fourth
  edge, which is up to 40 ns after ``ring_rst_n`` falls.
* At power-up both resets are low together for at least 8 ``core_clk``
  cycles. They may then be released in either order.
* The core clock is at least four times the ring clock, as the configuration
  crossing already requires. The power-up status crossing and the lead of the
  core's block over the ring's reset edge also rest on it.
* ``test_mode`` changes only while both resets are asserted, and after scan
  the block is reset as at power-up.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - ``ring_clk`` is stopped while ``ring_rst_n`` is low and starts after
       the release, or fewer than four edges before it. The core's copy of
       the ring reset runs on ``core_clk`` and rises and falls anyway. The
       core then takes the bundle of a ring that was never reset, or takes it
       just as the late reset reaches the ring.
     - serious
     - None in the RTL, because the ring's flops are reset only at
       ``ring_clk`` edges. The specification states that a reset is held over
       at least 8 rising edges of its running clock.
     - not covered (a four-state reset check with ``ring_clk`` started after
       the release is expected to fail)
   * - R19
     - At power-up ``ring_rst_n`` falls after the release of ``core_rst_n``,
       or less than a core cycle before it. The core leaves reset with its
       copy of the ring reset still low and takes the unreset ring's bundle,
       as before the change. The specification asks only that both resets
       are asserted together.
     - serious
     - The Resets section and the integration notes require both resets low
       together for 8 ``core_clk`` cycles at power-up, and drop the rule on
       release order.
     - every bench run (a reset alone before both were held together fails
       it), four-state reset check, core first
   * - R20
     - The four-state reset check runs one order, with the core released
       100 ns after power-up and the ring 15 ns later, at one ring phase and
       the built clock ratio. It never releases the core at its 8-cycle
       minimum, which is the failing case, nor the ring first or both
       together. Its RTL run cannot show the fault, because an unknown
       synchronized request reads as no request there.
     - serious
     - The check runs on the synthesized netlist in three orders: core first
       at 8 ``core_clk`` cycles with the ring held 8 ``ring_clk`` cycles, ring
       first, and together. Each order runs at several ring phases, and with
       ``core_clk`` at 2.5 ns as well as 690 ps.
     - four-state reset check, core first, ring first and together, each at
       four ring phases with ``core_clk`` at 690 ps and at 2.5 ns, on the
       RTL and the routed netlist (runs/14_reset_check_limits.rst)
   * - R21
     - ``test=reset_both`` releases the core first from a random start but
       does not watch the ready outputs until the ring's first bundle has
       arrived. The sources are quiet, so a take from the unreset ring and
       ready outputs raised on it pass unseen.
     - minor
     - The run fails when ``cur_tready``, ``ref_tready`` or ``gyro_ready``
       rises before the fourth ``ring_clk`` edge after ``ring_rst_n`` rises.
       It is repeated with ``+period_ns=2.5``.
     - ``test=reset_both`` (its power-up part; the repeat at
       ``+period_ns=2.5`` passed in a run by hand and is in no target)
   * - R22
     - A ring reset in each phase of a configuration transfer (request
       rising, bundle being sampled, acknowledge rising, request falling,
       acknowledge falling) leaves the core with the whole stable bundle taken
       before its block, or with the request falling and the core idle. The
       bench cannot show this. Its ring-reset sweep commits the settings that
       the core already holds and steps by ring cycle, so it cannot tell a
       landed, dropped or mixed bundle apart, and the block seldom meets the
       take.
     - minor
     - The sweep commits the other settings, steps the ring reset by
       ``core_clk`` cycle across the take and by ring cycle to the end of the
       transfer, runs again with the core alone and with both resets
       together, and accepts the old or the new settings whole. The two
       settings (C and D of the case) differ in every register but
       ``WIDTH``, and one register of the other changes the results.
     - ``test=crossing_resets`` (settings C and D: old up to 2 core cycles
       before the request rises, new from 1 before); ``make
       sim-crossing-fault`` fails release 1.0's receiver and a case with one
       result bit flipped
   * - R23
     - Both resets are asserted while a request is high, and the core reset
       is released within two cycles after the ring's reset edge. Without the
       change the core's stale synchronized request takes the bundle as the
       ring's reset reloads it with the defaults, which gives a mix when the
       two edges meet.
     - minor
     - None beyond the change. It blocks the take from the third
       ``core_clk`` edge after ``ring_rst_n`` falls, which is ahead of the
       ring's fourth edge for any core clock faster than 4/3 of the ring
       clock. The crossing section states that no bundle is taken while the
       synchronized ring reset is high.
     - ``test=reset_both`` (both resets in operation, core released
       first); ``test=crossing_resets``, both resets in every ring cycle of a
       transfer with the core released from 2 cycles before to 2 after the
       ring's fourth edge, register defaults in every step; release 1.0's
       receiver fails it (``make sim-crossing-fault``)
   * - R24
     - The status crossing at power-up. ``st_bundle`` has no reset, and the
       ring takes it under its synchronized ``st_req``. If ``core_clk`` is
       stopped during the core reset, ``st_req``, ``cfg_ack`` and
       ``cfg_need`` stay unknown, the ring's ``st_ack`` and ``cfg_req``
       follow them, and the status registers can load the unreset bundle.
     - minor
     - None in the RTL. With the core reset held over 8 running edges and
       the core clock at least four times the ring clock, the core's half is
       known at its fourth edge, long before the ring leaves reset in any
       release order.
     - four-state reset check, ring first (``ring_out_valid`` known, and the
       ID and the four status registers read over the ring after the
       power-up, on the RTL and the routed netlist); ``xcheck-fault`` with
       the core clock stopped until the ring runs
   * - R25
     - ``test_mode`` is lowered with the resets released. In each
       synchronizer's AOI22 both product terms are low for the inverter's
       delay, so every synchronizer output pulses high. A pulse across a
       ``core_clk`` edge resets part of the core and, with the change, also
       withholds the take's enable from part of ``cfg_next``. Raising
       ``test_mode``, or lowering it with the resets held, gives no pulse.
     - minor
     - ``test_mode`` changes only while both resets are asserted. The
       test-mode part of ``test=reset_both`` lowers it inside a reset.
     - four-state reset check with a ``test_mode`` pulse inside both resets
       in every order, on the RTL and the routed netlist, and its fault case
       with ``test_mode`` left high; the pulse when ``test_mode`` falls with
       the resets released is not covered (zero-delay simulation shows no
       pulse)
   * - R26
     - The change's argument counts the ring's reset from the third
       ``ring_clk`` edge. ``ring_rst`` is high from the third edge and the
       flops take their reset values at the fourth, so ``cfg_req`` is known
       only up to 40 ns after ``ring_rst_n`` falls.
     - minor
     - The specification counts four edges (40 ns). The 8-cycle minimum
       still leaves four edges of margin.
     - four-state reset check, core first (``ring_out_valid`` is checked
       from the fourth ring edge)
   * - R27
     - The sign-off's crossing check, the SDC and the clock gates.
       ``ring_rst_at_core`` is the last stage of a ``core_clk`` synchronizer,
       so in ``func`` it enters the ``cfg_next`` enable as core logic beside
       ``cfg_ack``. The qualified entry still finds its listed synchronizer,
       and ``ring_rst_n`` still reaches first stages only. The check does not
       judge reset-domain crossings, so the new use rests on the bench. No
       clock gate depends on the take.
     - minor
     - None: no crossing entry, constraint or gate changes, and the gates
       stay forced open by the core reset alone. The crossing check is run
       on the new netlist in both modes.
     - sign-off crossing check, ``test=crossing_resets``
   * - R28
     - The new term adds one input to ``take``, which enables 136 flops
       (``cfg_next``, ``cfg_ok``, ``cfg_need``, ``cfg_ack``). The synchronizer
       now has loads in the north strip through ``port_clear`` and at the
       configuration receiver, so placement can stretch this 690 ps path. In
       ``shift`` the path from the pin through the bypass stays under the
       10 ns reset bound.
     - minor
     - None unless the flow run shows it short. A register after the
       synchronizer would then delay the block and its end by one cycle,
       which keeps the block ahead of the ring's fourth edge.
     - sign-off slack check, ``func``

Release 1.2's clock gates on the input stage were reviewed before they were
written, against the specification's sections on clock gating, scan and
test, resets, and the register ring and its crossings. The proposal put
seven gates on ``region_data`` (one for each word column),
``window_capture_data``, ``strip_capture_data`` and ``block_data``, each
enabled by the group's load cycles and forced open by the core reset and by
``test_mode``. The review applied it to a copy of the RTL and ran the
testbench at 8, 17 and 40 lanes. Cases that showed no fault have no row.
These are a read in the cycle its enable falls at every lane count (the
capture gates pass edges 3 to 6 after an issue, the operand gates edges 4 to
7, and the SAD array copies the region at edge 8), back-to-back blocks and
the last block of a strip and of a frame, a core reset alone, both resets and
a reset in the middle of the issue pipeline, scan shift through the new
gates (their test enable is ``scan_en``), the enable path at SS (a flop and
two OR gates to the gate's enable, more than 400 ps left by estimate) and
hold at the enable at FF (the launching flop's clock arrives after the
gate's). The reasons for leaving the configuration, status and skid
registers ungated were confirmed: a trial gate on ``cfg_next`` failed
``test=workload``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - ``test_mode`` in the gates' force term. The testbench's
       ``test=reset_both`` raises ``test_mode`` and runs frames with
       ``scan_en`` low. With every new gate open, ``region_data`` takes
       column 3's pixels in all four columns before the SAD array copies the
       region, the frame's first output beat is the identity result, and the
       gates pass edges while the block is idle (``u_strip_capture_gate
       passed a clock edge 1 cycles after the block became idle, 0
       allowed``). A forced-open gate also hides faults on its enable from
       capture.
     - serious
     - The new gates are forced open by the core reset alone, as the other
       49 are. Scan shift opens them through ``scan_en``, and in capture they
       follow their enables, which come from scanned flops.
     - ``test=reset_both``; every bench run passes with 56 gates watched
   * - R30
     - The proposal counted eight new gates where it listed seven, so the
       gate count that the gate-level run is held to would have been wrong.
     - minor
     - Seven new gates, 56 in all.
     - the testbench's gate summary; ``bench-netlist``, which takes the
       count from the netlist
   * - R31
     - The proposal's rule for the enables (every read falls in a cycle
       whose edge the gate passes) would accept enables one cycle late, and a
       trial with ``issued[3..6]`` for the capture gate gave wrong results.
     - minor
     - The specification states that a gate passes the edge that ends a
       cycle in which its enable is high, and that a bank read in cycle k is
       captured at the edge that ends cycle k + 2.
     - ``test=workload`` (a fault on column 3 alone passes
       ``test=selection``)
   * - R32
     - The proposal left the output buffer ungated because its beats
       survive a core reset. It already runs on the solver's gated clock,
       and its clear is the core reset.
     - minor
     - Reason corrected: the output buffer is behind ``u_solver.u_gate``;
       the input skid buffers keep their multiplexers because their beats
       survive a core reset alone.
     - document only
   * - R33
     - The proposal described the scan restitch after the tree, which was not
       yet part of the committed flow or the specification.
     - minor
     - The restitch is committed on its own and specified in the
       specification's clocking section.
     - ``scan-sim``, the floorplan check's chain items, the hold buffer
       count of the hand-off check
   * - R34
     - ``window_capture_data`` to ``region_data`` and ``strip_capture_data``
       to ``block_data`` become direct flop-to-flop paths between two gated
       subtrees and lose their multiplexer. Release 1.1's worst hold path at
       FF is already such a hop into the SAD array's gated subtree (5.6 ps).
     - minor
     - None for function; hold repair buffers these paths, and their
       buffers count in the area and power figures.
     - sign-off slack check, hold at FF; the breakdown of release 1.2's
       hold buffers by the pins they end at


A revision was reviewed after the layout showed the paths from
``region_data`` into the SAD array's ``view`` and from ``block_data`` into
``rows`` hold-critical at FF: the two sides hang on different gated subtrees
that share only the root of the tree. The revision takes the seven gates'
clock from the SAD array's gated clock and adds their enable cycles (2 to 6
after a block issue) to the SAD gate's enable, so that both sides share that
gate and the first part of its subtree. The review found no functional fault
(twelve runs at 8, 17 and 40 lanes, records equal to the unrevised RTL's
cycle by cycle, the seven gates passing the same edges) and the rows below.
It examined the added edges on an idle array (every stateful register of the
array is loaded again at the block start), a gate behind a gate (the SAD
gate is open whenever a cascaded enable is high, since its enable is built
from theirs), a reset inside the read pipeline, scan shift through two gates
in series, and the enables' setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - The column 3 term of the SAD gate's added enable matters only for a
       block issued into an idle array whose column offset reaches pixel 24.
       Every such block in the twelve runs has ``ox`` = 0, so dropping the
       term passes them all; a case with ``ox`` = 5 fails it.
     - minor
     - None in the RTL. Frames 1 to 3 of the selection case, from the
       reference model, issue first blocks at ``ox`` = 5 and 7 into an idle
       array. The same frames stand alone in tests/extra_cases.
     - ``test=selection``; ``make sim-extra``, and ``make sim-extra-fault``
       fails without the term (run records "Extra cases: blocks at column
       offsets 5 and 7" and "Testbench of release 1.3")
   * - R36
     - The layout trial that motivated the revision changed the hold
       repair's options at the same time. On one placement with the flow of
       that time, the hold option alone cut the clock tree stage's hold
       buffers from 5,821 to 3,588 and the revision a further 846, but only
       166 after global routing.
     - minor
     - Each change judged on its own share, with the flow as released:
       without the revision the routed block needed 7,103 hold buffers
       (4,597 of them on ``view``), with it 2,215 in the trial.
     - the run record of release 1.2's layout (hold buffers by stage)
   * - R37
     - The specification's SAD row and read register table still described
       gates on the free clock.
     - minor
     - The SAD gate's row lists cycles 2 to 6 after an issue; the read
       register gates are cascaded behind it.
     - document only

Release 1.3's spare cells and revision byte were reviewed before the spare
step of the flow was written, by a reader who had only the requirements and
the specification, against the floorplan, clock tree, scan and power
sections. The cases were worked on the placement and the routed layout of
release 1.2's flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R38
     - Clusters at the centre of the logic's bounding box in each window
       that holds logic bound only the cells present at that step. Two
       north strip windows held only the ``scan_out`` tie cells, which the
       stitch removes, and a port buffer and a hold buffer placed later in
       that corner were 33.5 um from the nearest cluster. In a full window a
       later cell is bounded only by the whole diagonal, 29.65 um on
       release 1.2's routed cells.
     - major
     - A cluster at the centre of every window, whether or not it holds
       logic, after the port buffers. Later cells are then within half the
       diagonal (19.0 um on release 1.2's routed cells), and the distance is
       taken to the legalized cluster.
     - hand-off spare check on the routed layout
   * - R39
     - Spare flops on the free root clock sit in leaves of their own: 36 of
       53 cluster centres had no free core flop within 6 um, so about 72
       scan hops would cross leaf clusters, which is hold-critical at FF,
       and a register built from such a spare would time against another
       subtree.
     - major
     - Each spare flop takes the clock net of the nearest flop of its domain,
       gated or not, so the tree builder puts it in that flop's leaf.
     - clock tree stage with the spares: leaves of the spare flops and hold
       buffers at their scan inputs (run record of release 1.3's layout)
   * - R40
     - Ring flops stood in three windows, not four to six, and one of them
       held only the ring reset synchronizer, which global placement had put
       37 um from the ring logic.
     - minor
     - Ring spares go to windows that hold at least a tenth of the ring
       flops; the counts are given as the step's result.
     - hand-off spare check, counts by kind
   * - R41
     - A register bit built from a flop, an AOI22 and an INV has no reset,
       because the scan flop has none, so a control bit made so stays
       unknown through reset and fails the four-state check. A bit with its
       reset takes both inverters of a cluster.
     - minor
     - The recipe names the reset NOR2 and the INV from QN, and a cluster
       holds four INVx2 (2.538 um2, 0.77% of the cell area with 54 clusters).
     - document and cluster contents; not tested by a trial change

Release 1.3.1 repairs four faults of release 1.3 at the ports: a frame that
started on a settings copy one cycle older than the bundle just taken, gyro
seeds and luma frames that paired one frame apart after a core reset alone,
a seeder count of matcher releases that saturated behind runs of refused
frames, and a refused frame that reported the previous frame's framing
error. The RTL of the repairs was written first. The specification's changes
(input start, frame pairing, seeder, resets, status) were then reviewed once,
before the layout, by a reader who had only the requirements and the
specification with the changes. Rows R42 to R44 are serious. The fix of R42
changed the RTL, and the others changed the specification only, because the
RTL already behaved as the fix states or the fault lies in what the SoC must
do.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - A frame-start sample waits in the gyro port buffer across a core reset
       alone. After the reset the seeder starts that frame at once, before the
       re-sent bundle arrives, on the register defaults' band geometry, so
       its seeds are wrong or a band seed is never written.
     - serious
     - The seeder starts its first frame after a reset only once the core has
       received a configuration.
     - ``test=reset_core`` (frame-start sample held across the reset)
   * - R43
     - The core counts both resets as together when their synchronized
       copies overlap, which the SoC cannot see at the pins. Pins that
       overlap by less than a core cycle, or miss each other by less, can
       empty the port buffers and clear the frame pairing count when the SoC
       did not restart its sources, or keep them when it did.
     - serious
     - The Resets section states the placements at the pins that count as
       together (low together for at least 2 core cycles) and as alone
       (apart by at least 2 core cycles).
     - limit stated, not simulated
   * - R44
     - With the gyro bound checked only where the seeder switches halves, the
       first frame after each reset starts unchecked, so repeated core resets
       during a long luma drop push the count past 2 and wrap it.
     - serious
     - The bound holds for every frame that the seeder starts, the first after
       a reset included (as the RTL does).
     - ``test=stream_align`` (gyro samples held at the bound after a reset)
   * - R45
     - The gyro drop rule after a reset could be read to drop one frame-start
       sample too many or to leave the samples between them undefined.
     - minor
     - With a count c < 0 the seeder drops every sample until the (1 - c)-th
       frame-start sample after the reset and starts on that one.
     - ``test=stream_align``
   * - R46
     - A luma frame dropped by the pairing was not defined. Counted as the
       writers' next frame it would leave the first paired frame waiting.
     - minor
     - A dropped frame is no input start, takes no settings, has no matcher
       start or status, and is not the writers' frame fm + 1.
     - ``test=stream_align``
   * - R47
     - After refused frames the writer tables and the matcher start had no
       rule for a legal frame two frames ahead of the matcher.
     - minor
     - A legal frame's input start waits for the matcher starts of the
       refused frames before it; matcher starts come in order, one a cycle,
       and the previous frame is the last legal one.
     - ``test=settings`` (refused frames, then a legal frame)
   * - R48
     - The interface's outcome of a core reset with a delivered ``tuser`` beat
       and the Resets sentence on kept beats both said that frame runs.
     - minor
     - Both say that the frame runs or is dropped as the frame pairing gives.
     - document only
   * - R49
     - A frame whose results were done just before a core reset can still
       report status, against "no output and no status".
     - minor
     - Such frames give no further output and no status unless their results
       were done.
     - ``test=crossing_resets`` (core reset around results done)
   * - R50
     - Only bit 17 was stated as 0 for a refused frame.
     - minor
     - Bits 17 to 20 of ``ST_FRAME`` are 0 for a refused frame.
     - ``test=edges`` (refused frame after a framing error)
   * - R51
     - The cycle at which a frame-start sample leaves the gyro buffer was not
       stated, so a reset near it could not be predicted.
     - minor
     - It leaves when its rates are added to the accumulators or when it is
       dropped.
     - document only
   * - R52
     - The gyro port's frame-start sample for a refused frame was not stated
       as required.
     - minor
     - Every luma frame, refused ones included, needs its frame-start sample.
     - ``test=settings``
   * - R53
     - The number of pending matcher releases was not stated.
     - minor
     - At most seven, from the bound of six frames and the first frame.
     - ``test=settings`` (the bound of six frames)
   * - R54
     - The cycle of a bundle's take cannot be seen at the ports, so the rule
       for an input start near a take could not be checked.
     - minor
     - The interface gives the window at the ports: a frame whose input starts
       while ``COMMIT`` reads 1 runs on either bundle, whole.
     - not checked by the bench at the take's cycle
