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
