Urbania-WPE specification
=========================

Urbania-WPE estimates the rolling-shutter warp of each camera frame. It matches
8x8 blocks of the current quarter-resolution luma frame against the reference
frame around an offset predicted from the gyro, turns every accepted match into
two homography equations for its row band, and at frame end solves one
smoothness-regularized system for the eight coefficients of every band. The
block is one flat level, ``wpe`` (top module ``wpe_top``), closed in ASAP7 at
690 ps (1.45 GHz) at SS, 0.63 V, 100 C, with 45 SRAM macros and about 120,000
placed cells at 8 SAD lanes.

This document is the specification that the reference model, the RTL and the
testbench are written from. The ports, registers and stream formats are listed
in the interface description (doc/interface.rst), and every rule there is part
of this specification.

.. contents::
   :local:
   :depth: 1


Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 8 to 40, built at 8
     - SAD lanes, set in the design package
   * - ``P``
     - ceil(153 / ``LANES``)
     - passes per block (20 at 8 lanes)
   * - W
     - 32 to 1024, multiple of 32
     - frame width in pixels (register ``WIDTH``)
   * - H
     - 8 to 64, multiple of 8
     - band height in rows (register ``BAND_HEIGHT``)
   * - B
     - 1 to 16
     - bands per frame (register ``BAND_COUNT``)
   * - Hf = B x H
     - 16 to 1024
     - frame height in rows
   * - NB = W / 8
     - 4 to 128
     - blocks per strip, and 64-bit words per row
   * - NS = Hf / 8
     - 2 to 128
     - strips per frame
   * - n = 8 x B
     - 8 to 128
     - unknowns of the frame-end system

A frame whose settings break any of these ranges is refused (see Frame
sequencing). The smallest accepted frame is 32 x 16 pixels, the smallest area
that holds one search region of 16 rows by 32 pixels.

**Lane count.** ``LANES`` is built at 8, the bottom of its range. The first
synthesis, at the 32 lanes first planned, gave 109,510 cells against 70,000
estimated, and fewer lanes shrink the SAD array (about 44,800 cells at 32
lanes, about 31,000 expected at 8). The lane count in 8 to 40 nearest the
planned size is therefore 8, although the block stays well above the first
estimate even there. At 8 lanes P = ceil(153 / 8) = 20, a block takes
8 x 20 = 160 cycles within a strip, and the workload frame takes 37,195
cycles, under the specification's bar of 50,000 cycles. The bench measured
both figures in sign-off run 14, equal to the reference model.

**Size.** The first estimate was 70,000 synthesized and about 80,000 placed
cells. The first synthesis measured three causes of the excess, none of which
depends on the lane count:

* Registers are kept as written and in their own polarity, because the
  equivalence check pairs them by name. ASAP7's flip-flops have only an
  inverted output, so each kept register brings an inverter (22,730 registers
  in flow run 14).
* The SAD array keeps its own copy of the 4,608 operand bits beside the
  front's operand registers.
* The solver holds two 16 x 32 row files and four binary32 units where the
  estimate counted one unit.

The corrected plan takes the first synthesis unit by unit, with the SAD array
at its 8-lane size. Growth in the layout is planned from the flow runs at
8 lanes before the RTL freeze: about 1,000 clock tree buffers (960 in flow run
12), about 13,000 hold buffers, most of them on the macro inputs, and about
10,000 cells of repair at placement. Flow run 1 placed 112,934 instances from
96,948 synthesized cells, and taking off the 5,670 taps, end caps and macros
of flow run 14's floorplan leaves about 10,300 cells added. Cells are counted
without the 45 macros.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - First estimate
     - Corrected plan, 8 lanes
     - Flow run 14
   * - ``u_front`` (stream inputs, buffers, matcher, SAD array)
     - 48,000
     - 49,300
     - 50,008
   * - ``u_solver`` (solver, evaluator, output)
     - 8,000
     - 27,900
     - 27,588
   * - ``u_stats``
     - 10,000
     - 14,000
     - 13,828
   * - seeder, ring, crossings, top
     - 4,000
     - 4,500
     - 4,204
   * - synthesized
     - 70,000
     - 95,700
     - 95,628
   * - scan swap and stitching
     - 10,000 for scan, tree and repair
     - 0
     - -16
   * - clock tree buffers
     -
     - 1,000
     - 1,228
   * - hold buffers
     -
     - 13,000
     - 11,351
   * - repair, port buffers and ties
     -
     - 10,000
     - 9,498
   * - placed
     - 80,000
     - 119,700
     - 117,689

Scan adds no cells. The flow swaps 22,443 flops for their scan twins (7 are
left out by name) and stitches them through their own pins, and the stitching
removes the 16 tie cells that held ``scan_out`` low. Placement adds 380 port
buffers (221 input, 159 output), 14 tie cells and 8,283 cells of repair, which
is 9,067 buffers and inverters and 1,065 cells of rebuilt logic less 1,849
synthesized cells removed. The clock tree stage builds 1,228 clock buffers
(1,205 on ``core_clk``, 23 on ``ring_clk``), inserts 8,667 hold buffers (62
and 8,605 in its two hold repairs) and adds 821 cells net in setup repair.
Global routing adds 2,684 hold buffers. Its log as kept ends before that
repair, so the figure is counted from the stage's DEF, as are the net repair
figures. The 1,741 taps and 3,884 end caps placed with the floorplan are not
among the placed cells, and the flow's instance count (123,359 before fill)
includes them and the macros. No logic was added to or removed from the design
to move the count toward the plan.


Clocks, resets and cycle convention
-----------------------------------

``core_clk`` (690 ps) runs everything except the register ring node, which runs
on ``ring_clk`` (10 ns, asynchronous). Cycles are counted in ``core_clk``.
Edge n ends cycle n-1 and starts cycle n. A register loaded at edge n holds its
new value during cycle n. A stream transfer "at edge n" means that valid and
ready were both high during cycle n-1.

Configuration reaches the core as one bundle through a four-phase crossing, and
frame status returns to the ring domain the same way (see Register ring and
crossings). The core-domain logic never waits on a ring read.


Streams
-------

Both luma inputs carry eight pixels a beat, pixel 0 in bits 7:0, rows in raster
order. ``tuser`` marks the first beat of a frame and ``tlast`` the last beat of
a row. Each stream has a two-entry skid buffer at its port. Its ready output is
a register: it is high in a cycle when the buffer held fewer than two beats at
the start of that cycle, the core has received a configuration since its last
reset, and the core is not entering reset. A beat accepted at edge n can be
consumed by the logic behind the buffer from cycle n on (written into a bank
at edge n+1 at the earliest, see Input stage).

The gyro port carries one sample a beat, with the same two-entry buffer. The
output stream carries three 128-bit beats for each band (see Output).


Frame sequencing
----------------

A frame passes four events, each at a defined cycle.

1. **Input start.** The cycle in which the two ``tuser`` beats are consumed
   together, one from each luma stream (see Input stage). The frame's settings
   are taken here from the newest configuration received by the core, and
   travel with the frame through every later stage. A configuration committed
   during a frame therefore applies from the next frame whose input starts
   after it arrives. No input start happens in the cycle after the core takes
   a bundle, because the frame's copy of the settings loads from the received
   bundle one edge later. A bundle taken at edge t therefore applies to frames
   whose input starts in cycle t+1 or later, and a frame whose input starts
   in cycle t-1 runs on the bundle before it. The first frame after a core
   reset runs on the bundle sent after that reset.
2. **Matcher start.** The first cycle after the frame's input start in which
   the previous frame's last output beat has been accepted (at an edge no
   later than the start of that cycle). The previous frame is the last legal
   one, since a refused frame has no output, and there is none after a core
   reset. Matcher starts come in frame order, at most one a cycle. At the matcher start the statistics clear their
   per-band written flags, the matcher releases the seed-table half of the
   previous frame, and the frame's settings become the frame settings used by
   the matcher, the statistics and the solver.
3. **Frame end.** 8 x P + 96 cycles after the issue of the frame's last block
   (see Matcher). The solver starts here. The statistics have finished all
   updates of the frame by then.
4. **Results done.** The edge at which the frame's last output beat is
   accepted. The frame status is captured here and sent to the ring domain.

The first block of a frame is therefore matched only after every result of the
previous frame has left the block (design review R8). The solver of one frame
and the input of the next overlap. The next frame's streams are back-pressured,
never dropped.

A frame is refused when at input start its settings break a range of the
parameter table. Its beats are then consumed and dropped on each luma stream
until the next ``tuser``. In a refused frame a ``tuser`` beat starts the next
frame on its stream, so a misplaced one can leave the streams paired one frame
apart. At its matcher start it releases the previous seed half and is
finished at once. The input start of a legal frame waits until every refused
frame before it has had its matcher start, the last of them possibly in the
same cycle. It produces no output beats. Its status is
captured at its matcher start with the refused flag set.


Input stage
-----------

The current stream fills the strip buffer, eight banks of 128 words, where row
y of the frame is held in bank y mod 8, word w (pixels 8w to 8w+7). The
reference stream fills the window buffer, sixteen banks of 128 words, where row
r is held in bank r mod 16, word w. Each luma stream has a writer that looks at
the head beat of its skid buffer once a cycle and either writes it, drops it or
leaves it waiting. Writing or dropping removes the beat from the buffer. A beat
written in cycle n loads the bank's address register at edge n+1 (the write's
cycle 0) and the macro stores it at edge n+2.

The writers count beats by the frame's width and height. ``tlast`` is not used
for counting. A ``tlast`` that does not fall on the last beat of a row, or a
``tuser`` on any beat but the first of a frame, sets the frame's framing-error
status flag and is otherwise ignored. A missing ``tlast`` is not flagged.

**Alignment.** After a core reset each writer drops beats, one a cycle, until
its head beat carries ``tuser``. A beat without ``tuser`` outside a frame is
dropped, one a cycle, and sets no flag. A ``tuser`` beat is consumed only together
with the other stream's ``tuser`` beat, in the first cycle in which the input
of the previous frame is complete on both streams (all rows of both streams
written or dropped), a configuration has been received, and both beats can be
written (or, for a refused frame, dropped) under the rules below, no
bundle was taken at the edge that began the cycle (see Frame sequencing), and
the frame pairing below lets the frame start.

The three input port buffers (current, reference, gyro) keep the beats they
hold through a core reset alone; only a core reset together with a ring
reset empties them. At a core reset alone a source is not reset with the
block and goes on from
its next beat, so a ``tuser`` beat that one stream delivered just before the
reset is still at the head of its buffer afterwards and pairs with the other
stream's next ``tuser``. Emptying the buffers would lose it, and the two
streams would then pair one frame apart for good. The ring reset is brought
into the core domain through its own synchronizer for this purpose.

**Frame pairing.** The gyro samples and the luma beats of a frame are paired
by counting frames, so the gyro port receives a frame-start sample for every
luma frame, refused frames included. Counted since both resets, the luma
streams have started a frame when its two ``tuser`` beats are consumed, and
the gyro port has begun a frame when its frame-start sample (bit 63) leaves
the gyro port buffer, which is when its rates are added to the accumulators
or when it is dropped. The core keeps the difference of the two counts, gyro
less luma, in ``wpe_frame_pair``. Like the port buffers, that count is
cleared only by both resets together. Two bounds keep it between -6 and 2. An
input start waits while the luma streams have started six frames more than
the gyro port has begun, and the seeder starts every frame, the first after a
reset included, only while the gyro port has begun at most one frame more
than the luma streams have started. In normal operation neither bound acts.
Only a run of refused frames, which the luma streams can pass while their
gyro samples are late, meets the first.

A core reset alone aborts the frames in progress on both sides, while the
sources go on from their next beats. At the reset the core takes the count c
as the number of frames to drop. With c > 0 the luma writers drop the next c
frames whole after the one that they were in. Each pair of ``tuser`` beats
is consumed together and the rest of the frame is dropped, but such a frame
is no input start. It takes no settings, has no matcher start and no status,
and is not the writers' frame fm + 1, which is the first frame that is not
dropped. The writers drop these frames without waiting for a configuration. With c < 0 the seeder drops every sample until the (1 - c)-th
frame-start sample after the reset, and starts on that one. With c = 0 it
starts on the first. The two sides then pair again from the next frame.
Every frame that either side had begun before the reset and whose results
were not done therefore gives no further output and no status.

**Bank ports.** Each bank has one port. A read issued by the matcher has
priority. The matcher decides a block's issue in cycle t and reads all strip
banks in that cycle, and all window banks in cycles t to t+3, each read
holding the bank's address register in the following cycle. A writer that
would write a bank in a cycle in which the matcher reads that bank waits.

The writer rules refer to the matcher's state in the same cycle: its frame fm,
its current strip s_m and that strip's window top T (see Matcher). T is unset
from the matcher start of a frame until the first strip's window top is in
force. The strip s_m and its top T change when the next strip's window top is
in force. The freed counts grow as blocks of the current strip issue:

* ``freed_c`` in cycle n is the number of blocks of strip s_m issued at a cycle
  no later than n. It is NB once the strip's last block has issued.
* ``freed_w`` in cycle n is wa_j of the latest block j of strip s_m issued at a
  cycle no later than n (words below it are free). From cycle t_L + 3, where
  t_L is the issue of the strip's last block, every word of the strip is free.

Frame fm is finished once its last block has issued. A refused frame is
finished from its matcher start, and counts as having every word free. After a
core reset the matcher counts as being on such a finished frame, and the
writers' first frame is fm + 1. The beats of a refused frame are dropped
whatever the table says.

**Current writer.** The head beat is row y of frame fw, strip sw = y div 8,
word w.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - fw = fm, T set, sw = s_m
     - write
   * - fw = fm, T set, sw = s_m + 1
     - write if w < ``freed_c``, else wait
   * - fw = fm, T set, sw > s_m + 1
     - wait
   * - fw = fm, T unset
     - write if sw = 0, else wait
   * - fw = fm + 1, frame fm finished
     - write if sw = 0 and w < ``freed_c``, else wait
   * - fw = fm + 1, frame fm not finished
     - wait

**Reference writer.** The head beat is row r of frame fw, word w.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - fw = fm, T set, r < T
     - drop
   * - fw = fm, T set, s_m is the frame's last strip, r > T + 15
     - drop
   * - fw = fm, T set, T <= r <= T + 15
     - write
   * - fw = fm, T set, T + 16 <= r <= T + 19
     - write if w < ``freed_w``, else wait
   * - fw = fm, T set, r > T + 19
     - wait
   * - fw = fm, T unset
     - write if r <= 15, else wait
   * - fw = fm + 1, frame fm finished
     - write if r <= 15 and w < ``freed_w``, else wait
   * - fw = fm + 1, frame fm not finished
     - wait

A write that the table allows still waits while its bank is being read. The
reference writer runs at most four rows ahead of the current window. That
rule makes every window position independent of stream timing, so results
depend only on the data and the settings.


Seeder
------

A gyro sample is a 64-bit beat: bit 63 marks the first sample of a frame, bits
62:48 hold the current-frame row at which the sample applies (unsigned), bits
47:24 the vertical rate and bits 23:0 the horizontal rate (signed, 1/256 pixel
a sample). The seeder keeps two 32-bit saturating accumulators (x, y) and a
next-band index nb.

* After a core reset, samples are dropped until the frame-start sample on
  which the frame pairing (see Input stage) starts the next frame. That first
  frame starts once the core has received a configuration after the reset,
  because until then the geometry is the defaults.
* A frame-start sample first finishes the previous frame, if any, by writing
  the remaining bands nb to B-1 with the final accumulators, then switches to
  the other half of the seed table. It waits until the matcher has released
  that half (at the matcher start of the frame before) and every seed-valid
  flag of the half is clear, and while the frame pairing holds it back. The
  luma side's bound of six frames leaves at most seven releases pending. It
  then clears the accumulators, sets nb = 0, takes the
  newest received configuration for its band geometry, and is handled as an
  ordinary sample. The first frame after a reset uses half 0 and does not
  switch. Half 1 counts as released after a reset, so the second frame waits
  for no release.
* An ordinary sample at row R writes band nb while nb < B and R >= nb x H +
  H/2 (one band a cycle, the port's ready held low meanwhile), then adds its
  rates to the accumulators.
* A written seed is the accumulator pair saturated to 23 bits each (Q14.8),
  stored as {y, x} in word 16 x half + band of the 32x46 seed table, and sets
  that band's seed-valid flag.
* With a refused geometry the seeder writes nothing for the frame.

The matcher reads a seed as integers sx = (x + 128) >>> 8 and sy = (y + 128)
>>> 8, each clamped to [-1024, 1023]. Frame f since a core reset (counting
refused frames, but not the frames that the frame pairing drops) uses half f
mod 2 on both sides. At its matcher start, frame f > 0
clears the seed-valid flags of half (f - 1) mod 2 and releases that half. The
first frame's matcher start releases nothing.


Matcher
-------

Strip s of the frame covers rows 8s to 8s+7 and belongs to band b = (8s) div
H. Block j of the strip covers pixels 8j to 8j+7.

**Strip start.** Strip s starts in cycle c0: the matcher start for s = 0, and
the cycle after the issue of strip s-1's last block otherwise. In the first
cycle c >= c0 in which the seed-valid flag of band b (in the frame's half) is
set, the seed is read, and from cycle c+4 the strip's window top is in force:

* T_0 = min(max(sy - 4, 0), Hf - 16)
* T_s = min(max(8s + sy - 4, T_(s-1) + 4), Hf - 16) for s >= 1
* sy_eff = T_s - 8s + 4

The window rows of strip s are T_s to T_s + 15. T_s >= T_(s-1) + 4 holds
except at the bottom of the frame, because the reference writer may already
have overwritten the rows below that. Four rows of lead are enough to keep
the strip change as short as with more, since the rows after the first new
one arrive only after the strip's last block anyway, and they let the search
recover the upward half of its range in the second strip after a seed near
zero has clamped the first window to the top of the frame.

**Horizontal clamp.** For block j, sx_eff = min(max(sx, 8 - 8j), W - 16 - 8j),
so that no pixel outside the frame is compared. The region read for block j
starts at word wa_j = (8j + sx_eff - 8) div 8, and ox_j = 8j + sx_eff - 8 -
8 wa_j (0 to 7) is the region column of offset dx = -8. A block is counted as
clamped when \|sx - sx_eff\| > 8 or \|sy - sy_eff\| > 4, that is when its search
no longer contains the seed.

**Issue.** Block j of the current strip issues in the first cycle t in which
all of the following hold:

* t >= t_prev + 8 x P, where t_prev is the issue of the previous block (of any
  strip or frame since the reset)
* the strip's window top is in force
* the current writer has written word j of all eight rows of the strip with
  write cycle 0 no later than t - 1
* the reference writer has written words wa_j to wa_j + 3 of rows T_s to
  T_s + 15 with write cycle 0 no later than t - 1

**Read pipeline.** The issue in cycle t loads the address registers of the
eight strip banks (word j) and of the sixteen window banks (word wa_j) at edge
t+1. The window read continues with words wa_j + 1 to wa_j + 3 from the next
three cycles' decisions. Every read has
a latency of three cycles: address register (cycle 0), macro access (edge 1),
bank select and read register (edge 2), lane operand register (edge 3). The
bank select maps window row T_s + i, held in bank (T_s + i) mod 16, onto region
row i. The block's operands (its 8x8 pixels and the region of 16 rows by 32
pixels) are therefore complete in the operand registers in cycle t + 7.

**Search.** The 153 offsets are k = 0 to 152 with dy = k div 17 - 4 and dx = k
mod 17 - 8. Pass p (0 to P-1) gives lane l the offset k = p x ``LANES`` + l,
and lanes with k > 152 are idle. A pass takes eight cycles, one block row a
cycle. The SAD of offset k is

  SAD(k) = sum over r, c in 0..7 of | cur(r, c) - region(r + dy + 4, ox + dx + 8 + c) |

(14 bits). The passes of a block run while the next block's operands are read,
so the block interval within a strip is exactly 8 x P cycles when the data
is present.

**Selection.** The best offset minimizes (SAD, \|dx\| + \|dy\|, k) in that order,
so ties go to the offset nearest the seed (k = 76 first) and then to the
smaller k. The second SAD is the smallest SAD among offsets with max(\|dx -
dx_best\|, \|dy - dy_best\|) >= 2. The texture is

  sum over r in 0..7, c in 0..6 of \|cur(r, c+1) - cur(r, c)\| + sum over r in 0..6, c in 0..7 of \|cur(r+1, c) - cur(r, c)\|

(15 bits). A match is accepted when SAD_best < ``SAD_LIMIT``, texture >
``TEXTURE_MIN`` and SAD_second > SAD_best + ``UNIQUE_MARGIN``.

**Match record.** Every block gives a record to the statistics, at most 8 x P
+ 27 cycles after its issue: the band b, the accepted and clamped flags, SAD_best,
and the match in band-centred pixels

* X = 8j + 4 - W/2, Y = 8s + 4 - (b x H + H/2)
* dxm = sx_eff + dx_best, dym = sy_eff + dy_best

so that the block centre (X, Y) of the current frame is found at (X + dxm,
Y + dym) of the reference frame.

**Frame figures.** The matcher records the longest interval between
consecutive issues within one strip (``ST_BLOCK_MAX``) and the cycles from the
frame's first issue to its last issue plus 8 x P (``ST_MATCH_CYCLES``).


Statistics
----------

Each record updates its band's counters: accepted matches (saturating at
65,535) and clamped blocks (the same). An accepted record also updates the 45
sums and, while fewer than 64 matches of the band are stored, the match store.

**Equations.** With q = 8 + ``STAT_SHIFT``, X' = X + dxm and Y' = Y + dym,
the two equation rows and right-hand sides are 32-bit signed fixed-point
numbers with q fraction bits of the normalized coordinates u = X/256 and
v = Y/256:

.. list-table::
   :header-rows: 1

   * - Index
     - Row 1
     - Row 2
   * - 0
     - X << s
     - 0
   * - 1
     - Y << s
     - 0
   * - 2
     - 1 << q
     - 0
   * - 3
     - 0
     - X << s
   * - 4
     - 0
     - Y << s
   * - 5
     - 0
     - 1 << q
   * - 6
     - -((X X') >>> (8 - s))
     - -((X Y') >>> (8 - s))
   * - 7
     - -((Y X') >>> (8 - s))
     - -((Y Y') >>> (8 - s))
   * - e
     - dxm << s
     - dym << s

Here s = ``STAT_SHIFT`` and >>> is the arithmetic shift (floor). Row 1 is the
x equation and row 2 the y equation of the homography, linearized as
deviations g from the identity warp (see Solver).

**Sums.** Sum n = 0 to 35 is N(i, j) for the upper triangle (i <= j) in row
order ((0,0), (0,1) ... (0,7), (1,1) ... (7,7)). Sums 36 to 43 are r(0) to
r(7) and sum 44 is the residual. One match adds

* N(i, j) += sat(sat(a1_i x a1_j) + sat(a2_i x a2_j))
* r(i) += sat(sat(a1_i x e1) + sat(a2_i x e2))
* residual += sat(sat(e1 x e1) + sat(e2 x e2))

where each product and each sum saturates to a signed 32-bit result. A
product is formed from its low 32 bits and flags overflow from the operands'
leading digits, as described in Gok, "Integer multiplication with overflow
detection or saturation" (Lehigh University, 2000), chapter 4. Any saturation,
of a product or of a sum, sets the band's saturated flag. The fixed point is
chosen so that saturation is an error, not normal operation: at
``STAT_SHIFT`` = 0 a frame 1,024 pixels wide, with every block of a 64-row band
accepted and displacements up to 64 pixels, stays several times below the
limit. Software raises ``STAT_SHIFT`` for narrow frames to keep precision.

**Layout and read-modify-write.** Word w (0 to 22) of band b holds sums 2w
(bits 31:0) and 2w+1 (bits 63:32); the high half of word 22 is zero. Word w
lies in sum bank (w div 2) mod 4 at address 8b + 2 (w div 8) + (w mod 2). A match issues its 23
words in order on consecutive cycles. Each update has the fixed latency of four
cycles: address register (cycle 0), read (edge 1), read register (edge 2), add
and saturate (edge 3) and write (edge 4), the write taking the bank's port in
cycle 4. With this bank order a bank is read in two consecutive cycles and
written four cycles later, so reads and writes never meet, and matches may
follow each other every 23 cycles. They come at most every 8 x P >= 32 cycles.

A per-band written flag in flops, cleared by reset and at the matcher start,
marks the band as updated in this frame. The first update of a band in a frame
writes the new terms instead of adding them, so the sum banks need no clearing
and an unwritten band reads as zero.

**Match store.** The m-th accepted match of band b (m < 64) is stored as one
word in match bank m mod 8 at address 8b + m div 8:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - X (signed)
   * - 18:11
     - Y (signed)
   * - 30:19
     - dxm (signed)
   * - 42:31
     - dym (signed)
   * - 56:43
     - SAD_best
   * - 63:57
     - zero


Solver
------

**Arithmetic.** All frame-end arithmetic is IEEE binary32 with round to nearest
even. Subnormal operands are read as zero of the same sign. A result is
rounded as if subnormals were kept, and is flushed to zero of its sign when
the rounded value is below 2^-126. A NaN result is the quiet NaN 0x7FC00000.
Division is correctly rounded. Every operation below is one rounded
operation, written fl(...), in the stated order. A product or sum with a zero
constant from the structure of a matrix is never formed. These are the zero
entries of T and M in the assembly. Every operation that the factorization
and substitution list is formed.

**Unknowns.** Band b has eight unknowns g(b) in normalized band-centred
coordinates (units of 256 pixels), the deviation of the band's homography from
the identity: h1 = 1 + g1, h2 = g2, ..., h5 = 1 + g5, ..., h8 = g8, with

  x' = (h1 u + h2 v + h3) / (h7 u + h8 v + 1), y' = (h4 u + h5 v + h6) / (h7 u + h8 v + 1).

The unknown of index i = 8b + p is g(b)_(p+1).

**Centre shift.** With d = H / 256, the warp of band b+1 moved to band b's
centre is, to first order about the identity (renormalization included),
g' = T g with T the identity plus these entries:

.. list-table::
   :header-rows: 1

   * - Entry
     - Value
   * - T(0,7), T(3,6)
     - d
   * - T(2,1), T(5,4)
     - -d
   * - T(4,7)
     - 2d
   * - T(5,7)
     - -d^2

M = T^T T is the identity plus M(0,7) = M(3,6) = d, M(1,2) = M(4,5) = -d,
M(1,1) = M(4,4) = M(6,6) = 1 + d^2, M(4,7) = 2d + d^3, M(5,7) = -d^2,
M(7,7) = 1 + 5d^2 + d^4 (symmetric). For every legal H these values are exact
in binary32. Working in deviations from the identity makes the smoothness
penalty zero for a still scene (an affine shift of centre has a constant term
that a linear T cannot carry).

**System.** The frame minimizes the sum over bands of the data term, plus
lambda \|g(b) - T g(b+1)\|^2 between neighbours, plus mu \|g(b)\|^2. Its matrix A
(n x n, block tridiagonal, symmetric) and right-hand side r are, for rows
i = 8b + p and columns j = 8b' + q with i >= j:

* b = b': A(i, j) = fl(N(q, p)) then, if p = q, fl(. + mu), then if p = q and
  b < B-1, fl(. + lambda), then if b > 0 and M(q, p) is not zero,
  fl(. + fl(lambda x M(q, p))).
* b = b' + 1: A(i, j) = -fl(lambda x T(q, p)) where T(q, p) is not zero, else 0.
* r(i) = fl(r_b(p)).

N and r_b are the band's sums converted with fl(float(sum) x 2^(-2q)); the
conversion of a 32-bit integer to binary32 is rounded to nearest even. A band
whose saturated flag is set, or which falls back (below), uses N = 0 and
r_b = 0.

**Factorization.** A = L D L^T is factored column by column with W = L D
stored in place of L. Let f(i) = 8 x max(band(i) - 1, 0) be the first column
of row i's envelope and last(j) = min(8 x (band(j) + 2), n) - 1 the last row of
column j's. For j = 0 to n-1:

1. acc_i = A(i, j) for i = j to last(j).
2. For k = f(j) to j-1: l = fl(W(j, k) x R(k)); then for each i = j to
   last(j) with f(i) <= k, in increasing i: acc_i = fl(acc_i - fl(W(i, k) x l)).
3. D(j) = acc_j. The pivot fails when D(j) is not >= fl(2^-20 x A(j, j)).
4. R(j) = fl(1 / D(j)); W(i, j) = acc_i for i = j+1 to last(j).

When a pivot of band b fails for the first time, band b is assembled again
with N = 0 and r_b = 0 and factored again from column 8b, and its fallback
flag is set. A second failure of the same band sets its second-failure flag
and the factorization goes on.

**Substitution.** z_i = r(i) for all i. Forward, for k = 0 to n-1: y(k) =
fl(z_k x R(k)), then for i = k+1 to last(k) with f(i) <= k, in increasing i:
z_i = fl(z_i - fl(W(i, k) x y(k))). Backward, with s_i = +0 for all i, for
k = n-1 down to 0: g(k) = fl(y(k) - fl(R(k) x s_k)), then for i = f(k) to k-1,
in increasing i: s_i = fl(s_i + fl(W(k, i) x g(k))).

**Coefficients.** Per band, in pixel units about the band centre: h1 =
fl(1 + g1), h2 = g2, h3 = fl(g3 x 256), h4 = g4, h5 = fl(1 + g5), h6 =
fl(g6 x 256), h7 = fl(g7 x 2^-8), h8 = fl(g8 x 2^-8).

**Factor storage.** W(i, k) and R(i) of row i are stored in slot c = k - 8 x
band(i) + 8 (W, 0 to 15) and c = i - 8 x band(i) + 8 (R) at address i of
factor bank c div 2, bits 31:0 for even c and 63:32 for odd c.


Evaluator
---------

For each band, after the substitution, the evaluator reprojects the band's
stored matches (m = 0 to c_b - 1 in store order, c_b = min(accepted, 64))
through the normalized warp hn (hn1 = fl(1 + g1), hn5 = fl(1 + g5), the rest
equal to g), with u = X/256, v = Y/256, u' = (X + dxm)/256 and v' = (Y + dym)/256
(all exact):

* den = fl(fl(fl(hn7 x u) + fl(hn8 x v)) + 1)
* ex = fl(fl(fl(fl(hn1 x u) + fl(hn2 x v)) + hn3) - fl(u' x den))
* ey = fl(fl(fl(fl(hn4 x u) + fl(hn5 x v)) + hn6) - fl(v' x den))
* e = fl(e + fl(fl(ex x ex) + fl(ey x ey))), from e = +0

The band error is +0 when c_b = 0 and fl(fl(e x 65536) / float(c_b))
otherwise, the mean squared algebraic reprojection error in square pixels. It
is the error of the linearized equations, the geometric error scaled by the
warp's denominator, which is within a fraction of a percent of it for the
warps of a hand-held camera. The residual reported with it is fl(fl(float(sum
44) x 2^(-2q)) x 65536).


Frame-end timing
----------------

The solver is a fixed sequence whose length depends only on B, the match
counts and the bands that fall back, so the reference model predicts it cycle
for cycle. Counting from the frame end:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - set-up
     - 16
   * - column j (each attempt)
     - 48 + sum over k = f(j) to j-1 of max(m(j, k), 8), with m(j, k) the
       number of rows i in j to last(j) with f(i) <= k
   * - forward step k
     - 16 + max(last(k) - k, 8)
   * - backward step k
     - 16 + max(k - f(k), 8)
   * - evaluation of band b
     - 32 + 8 x c_b, then its three beats are offered

The steps follow each other without gaps, in the order set-up, columns 0 to
n-1, forward steps 0 to n-1, backward steps n-1 to 0, and the evaluation of
bands 0 to B-1. A column that fails its pivot is followed at once by the
band's restart at column 8b. Band b's evaluation takes cycles E to E + 31 +
8 c_b. Its three beats are then offered one a cycle from cycle E + 32 + 8 c_b,
a beat entering the two-entry output buffer at the end of the cycle in which
it is offered if the buffer held fewer than two beats at the start of that
cycle, and waiting otherwise. The next band's evaluation starts in the cycle
after its third beat entered. A beat that entered at edge x can be accepted at
edge x+1 at the earliest. For a frame of 16 bands with full match stores the
frame-end processing takes about 34,000 cycles, inside the budget of 2,500
cycles a band.


Output
------

Each band gives three beats, band 0 first: coefficients h1 to h4 (h1 in bits
31:0), h5 to h8, then the status beat. ``out_tuser`` marks the frame's first
beat and ``out_tlast`` its last. The status beat is listed in the interface
description.


Register ring and crossings
---------------------------

The ring node, its packet format and the register map are in the interface
description. A write to ``COMMIT`` copies the configuration registers into a
committed copy in the ring domain, while the configuration crossing is idle
(otherwise once it becomes idle), and then sends the copy to the core. The
core requests the bundle again after its own reset, and it is served from the
committed copy, never from registers that software may be half way through
writing. The committed copy returns to the register defaults on a ring reset.

**Configuration crossing.** Four-phase: the ring domain holds the bundle
stable and raises ``cfg_req``; the core samples the bundle in the cycle in
which its two-stage synchronized ``cfg_req`` is first seen high and raises
``cfg_ack``; the ring drops ``cfg_req`` on seeing ``cfg_ack``; the core drops
``cfg_ack`` on seeing ``cfg_req`` low. The core takes no bundle while the ring
reset, synchronized into the core domain, is high (see Resets). The core's
level ``cfg_need`` is high from its reset until it has received a bundle, and
the ring starts a transfer when it is idle and sees it. The ring changes the bundle only at its own
edges while ``cfg_req`` is low, and the core samples it within three core
cycles of seeing ``cfg_req``, so the core clock must be at least four times
the ring clock (14.5 times as built).

**Status crossing.** The core loads its status bundle at results done (or at a
refused frame's matcher start) only while its ``st_req`` is low and its
synchronized ``st_ack`` is low, otherwise at the first cycle after that.
The bundle's data registers have no reset and are held through a core reset,
so a capture already under way in the ring domain reads stable data. The ring
samples the bundle when its synchronized ``st_req`` is first seen high and
raises ``st_ack``.

A reset of one domain clears that domain's half of each crossing. Every
combination was worked through: the other side either completes the handshake
with stable data or sees the request fall and returns to idle, and a core
reset in any cycle of a transfer is followed by a fresh bundle.

**Testbench checks.** The ``crossing_resets`` run resets each domain in
every ring cycle of both transfers. Around a status transfer the last output
beat of a frame is held back and accepted at a chosen edge. A core reset is
then placed in each core cycle from 2 before to 110 after results done, and
a ring reset in each ring cycle from 29 core cycles before to 120 after.
Around a configuration transfer the run commits the other of two settings.
The first pair (A and B) shares the geometry of the status frames. The
second pair runs on one scene of 32 x 32 pixels, under settings C (bands of
16 rows) and D (bands of 8), which differ in every register but ``WIDTH``.
The case generator checks that C or D with any one register of the other,
or with the other's band geometry, gives results equal to neither, so that
a bundle taken in part shows in the output. Each reset is placed relative to
the ring edge at which ``cfg_req`` rises, and every register access that
follows a reset starts in the first ring cycle after the reset pin rises.
The run fails unless these outcomes hold:

.. list-table::
   :header-rows: 1

   * - Reset
     - Placed
     - Outcome accepted
   * - core alone, status transfer
     - every core cycle
     - the four status registers hold the status of this frame or of the
       one before, whole
   * - ring alone, status transfer
     - every ring cycle
     - the four status registers read zero, or this frame's status whole
   * - core alone, configuration transfer
     - every core cycle with A and B, every ring cycle with C and D
     - the new settings whole; ``ST_FRAME`` read in the first ring cycle
       after the reset holds the status that it held before the reset
   * - ring alone, configuration transfer
     - every core cycle from 13 before to 3 after ``cfg_req`` rises, then
       every ring cycle to the end of the transfer (C and D)
     - the old or the new settings whole, and a packet started in the first
       ring cycle after the reset writes nothing
   * - both, configuration transfer
     - every ring cycle, the core released from 2 cycles before to 2 after
       the ring's fourth edge (C and D)
     - ready outputs low until the ring runs, then the register defaults: a
       frame of C or D gives no output and no status within 10,000 cycles
       of being sent (on the settings whose frame it is, its first output
       beat would come at most 8,705 cycles after it is sent)

With the guard, a ring reset that falls 2 or more core cycles before
``cfg_req`` rises leaves the old settings and one that falls 1 cycle before
or later leaves the new ones. Release 1.0's receiver, which has no guard,
takes the new settings at every step of the ring sweep and raises its ready
outputs before the ring runs in the sweep of both resets
(``make sim-crossing-fault``).


Resets
------

Each reset input is synchronized in its own domain by two flip-flops, for
assertion as well as release, so that a reset never changes an output between
clock edges. In the first cycle in which the synchronized reset is seen, the
port registers drop their ready and valid outputs (``cur_tready``,
``ref_tready``, ``gyro_ready``, ``out_tvalid``, ``ring_out_valid``); the rest
of the domain's logic is reset one cycle later. In that first cycle the logic
takes no beat from the input port registers. A beat accepted on the edge at
which a ready or valid falls was taken by logic that was still running. An
output beat taken so is gone from the block; an input beat stays in its port
buffer through a core reset alone and is dropped afterwards unless it starts
a frame that the frame pairing does not drop. Every clock gate of a domain is forced open while
its reset is asserted, so synchronous reset reaches gated state (design
review R4).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - ``core_rst_n`` alone
     - Aborts the frames in progress, clears the core and its half of each
       crossing, keeps the ring registers, the beats held in the input port
       buffers and the frame pairing's count, so that both sides drop the
       frames begun before the reset and pair on the next. On release the core requests the configuration again and
       keeps its stream ready outputs low until it arrives. Seed, sum, match
       and factor memories keep stale data that the valid and written flags
       hide.
     - 8 ``core_clk`` cycles
   * - ``ring_rst_n`` alone
     - Returns the registers and the committed copy to their defaults, drops
       the packet in flight, and leaves the core running on its configuration.
     - 8 ``ring_clk`` cycles
   * - both
     - Both of the above, and the input port buffers are emptied. Both resets
       must be asserted together at power-up. After both resets the three
       input sources start again at the first beat of the same frame (a luma
       beat with ``tuser``, a gyro sample with bit 63), as at power-up.
       Otherwise the inputs can pair one frame apart.
     - both lengths, released in any order

Until its reset has acted, a domain's registers hold unknown state. The ring
logic takes its reset values at the fourth ``ring_clk`` edge after
``ring_rst_n`` falls (up to 40 ns), so a core released earlier could take a
bundle from an unreset ring node. To avoid that, ``ring_rst_n`` is also
synchronized into the core domain (``u_ring_reset_core_sync``, three stages),
and the configuration receiver takes no bundle while that copy is high. The
copy is high from the third ``core_clk`` edge after ``ring_rst_n`` falls until
the third after it rises, so it covers the ring's reset in every release
order without counting cycles of the other clock. After both resets the core
receives the register defaults, and its stream ready outputs stay low until
that bundle has arrived. The same copy, together with the core reset, empties
the input port buffers.

The guard rests on these limits, which the SoC must meet:

* Each reset is held low over at least 8 rising edges of its own clock, with
  that clock running. A ring reset released before ``ring_clk`` has run its
  edges leaves the ring unreset, and no logic in the core can tell.
* At power-up both resets are low together for at least 8 ``core_clk``
  cycles and 8 ``ring_clk`` cycles. They may then be released in any order.
* The core counts both resets as together when both pins are low at a common
  ``core_clk`` edge, since each passes a synchronizer of three stages in the
  core domain. To count as together for the SoC as well, both pins are low
  together for at least 2 ``core_clk`` cycles. A core reset alone leaves
  ``core_rst_n`` high from 2 ``core_clk`` cycles before ``ring_rst_n`` falls
  until 2 after it rises, and a ring reset alone does the same the other way
  round. Closer placements may count either way in the core.
* The core clock is at least four times the ring clock, as the configuration
  crossing already requires.
* ``test_mode`` changes only while both resets are asserted, and after scan
  the block is reset as at power-up, because each bypass cell can pulse its
  reset output when ``test_mode`` falls.

A ring reset during a transfer leaves the core either with the whole bundle,
taken before its guard rose, or with the request falling and nothing taken.
A ``COMMIT`` under way is lost with the ring's registers, so software commits
again after a ring reset.

While ``test_mode`` is high each reset passes straight from its port. The
bypass is one ASAP7 AOI22 cell for each synchronizer output, instantiated in
``wpe_reset_sync``, so that synthesis cannot merge it into the logic behind
it: with ``test_mode`` low the raw reset stops at that cell and reaches only
the synchronizers' first stages.


Clock gating, scan and test
---------------------------

The SAD array, the statistics, the solver and evaluator, and the seeder run on
clocks gated by ASAP7's ICG cell, and each of the 45 macros has a gate of its
own. A gate passes the clock edge that ends a cycle in which its enable is
high, and every gate is forced open while the core reset is asserted (see
Resets). Each gate's test enable is ``scan_en``. The clock gates,
synchronizers and macros sit behind wrappers (``wpe_clock_gate``,
``wpe_sync``, ``wpe_reset_sync``, ``wpe_sram_128x64``, ``wpe_sram_32x46``).

A unit's gate is open in every cycle in which the unit has work, as listed
below. The last column counts from the cycle of the unit's last event to the
last edge that its gate passes.

.. list-table:: Unit clock gates
   :header-rows: 1

   * - Unit
     - Gate
     - Open in a cycle with
     - Last edge
   * - SAD array
     - ``u_front.u_sad.u_clock_gate``
     - a block start, a block in its passes or in the selection behind
       them (any valid flag from ``sequence_valid`` to ``match_valid``), or
       cycles 2 to 6 after a block issue, in which the read register gates
       behind it load
     - 8 x P + 18 cycles after the last block start
   * - statistics
     - ``u_stats.u_clock_gate``
     - a match record, a matcher start, a solver read of a sum or of a
       stored match, an update or a read in its pipelines, or an access of a
       sum or match bank
     - at most 37 cycles after the last match record, matcher start or
       solver read
   * - solver and evaluator
     - ``u_solver.u_gate``
     - the frame end, or any later cycle up to results done, also while the
       output waits for ``out_tready``
     - 1 cycle after results done
   * - seeder
     - ``u_seeder.u_gate``
     - a gyro sample at the head of its buffer (also one that waits for its
       seed half), a seed write not yet stored, or a seed release
     - 1 cycle after the last such cycle

The input stage's read registers have gates of their own because they load
only in a few cycles of each block and would otherwise take every edge.
These gates take the SAD array's gated clock, so that the read registers and
the array's operand registers, which load from them, share that gate and the
first part of its subtree. On separate subtrees of the free clock the 5%
derate on the unshared clock paths made the ``region_data`` to ``view``
paths hold-critical at FF, and the routed block needed 4,597 hold buffers on
them. A bank read in cycle k after a block issue is
captured at the edge that ends cycle k + 2, and the operand registers load at
the edge after that, so each gate is enabled in exactly the cycles whose
ending edge loads its registers. The registers behind these gates have no
reset and no hold multiplexer. Their gates are forced open by the core reset
like every other gate, and take no ``test_mode`` term: the testbench runs
frames with ``test_mode`` high and ``scan_en`` low, in which the gates must
follow their enables.

.. list-table:: Read register clock gates
   :header-rows: 1

   * - Gate
     - Enable (issue in cycle 0)
     - Registers
     - Flops
   * - ``u_front.u_strip_capture_gate``
     - cycle 2 (``issued[2]``)
     - ``strip_capture_data``, all 8 banks
     - 512
   * - ``u_front.u_block_gate``
     - cycle 3 (``block_load``)
     - ``block_data``
     - 512
   * - ``u_front.u_window_capture_gate``
     - cycles 2 to 5 (``issued[2]`` to ``issued[5]``)
     - ``window_capture_data``, all 16 rows
     - 1,024
   * - ``u_front.region_column[c].u_gate``, c = 0 to 3
     - cycle 3 + c (``region_load[c]``)
     - ``region_data`` word column c of all 16 rows (pixel 31 of a row is
       never read and is removed by synthesis)
     - 1,024, 1,024, 1,024, 896

Registers that load while the ports show the block idle have no gate of
their own, because the testbench's bound below allows no edge then: the
configuration receiver's ``cfg_next``, the input stage's ``pending_cfg``
and the status sender's ``st_bundle`` and ``held`` load when a bundle
crosses or a frame has ended. The input skid buffers keep their hold
multiplexers, because their beats survive a core reset alone while every
gate is forced open. The output buffer is already behind the solver's gate.
The block has 56 clock gates.

A macro's gate is enabled by the macro's chip enable, a register that is high
only in the cycle before an access edge, so each macro's clock passes its
read and write edges and no others, and stops with its last access. The
factor banks' gates take the solver's gated clock, so they also stop whenever
the solver's gate is shut.

.. list-table:: Macro clock gates
   :header-rows: 1

   * - Macros
     - Instances
     - Accessed for
   * - 8 strip banks
     - ``u_front.strip_bank[i].u_ram``
     - a block issue (all eight are read), or a current-stream write to the
       bank
   * - 16 window banks
     - ``u_front.win_bank[i].u_ram``
     - a block issue and the three cycles after it (all sixteen are read),
       or a reference-stream write to the bank
   * - 4 sum banks
     - ``u_stats.sum_bank[i].u_ram``
     - a read or write of the bank by a statistics update, or a solver read
       of a sum that the frame has written
   * - 8 match banks
     - ``u_stats.match_bank[i].u_ram``
     - a match store write to the bank, or an evaluator read of it
   * - 8 factor banks
     - ``u_solver.factor_bank[i].u_ram``
     - a solver read or write of a factor or vector entry in the bank
   * - seed table
     - ``u_seeder.seed_table``
     - a matcher seed read, or a seed write

The block has full scan with 16 chains: chains 0 to 14 in the core domain and
chain 15 in the ring domain, so no chain crosses a clock, and no chain ends on
a synchronizer's first stage. In ``shift`` mode ``scan_en`` and ``test_mode``
are 1 and both clocks run at 100 MHz. ASAP7's scan flop has no asynchronous
reset, so all state other than the synchronizers uses synchronous reset. The
scan ports are declared in the RTL with ``scan_out`` tied low, and scan is
inserted by the flow.

**Testbench checks.** The testbench's model of the ICG cell counts the edges
that each gate passes, and every run checks them against the ports
(``tb/wpe_tb_gates.sv``). The testbench does not see a unit's own events, so
it checks the gates where the ports show the block, or the solver, idle. The
block is idle in a cycle in which no beat is queued at any of the three
inputs, no output beat is still expected, and ``core_rst_n`` has been high
for 8 cycles. That margin covers the three edges for which the synchronizer
holds the logic in reset after the pin rises. A run fails when either rule
is broken:

* Once the block is idle, no gate passes an edge later than its bound below,
  counted from the edge that begins the first idle cycle.
* After the edge that accepts a frame's last output beat, the solver's gate
  and the factor banks' gates pass at most one more edge within 8 x P + 96
  cycles, the shortest time to the next frame end.

.. list-table:: Checked bounds
   :header-rows: 1

   * - Gates
     - Last edge once the block is idle
   * - solver and evaluator, factor banks
     - 1 cycle
   * - seeder, seed table
     - 70 cycles
   * - all others
     - 0 cycles

When the block becomes idle the seeder can still hold two gyro samples. Each
takes at most 2 x 16 + 3 cycles, for a frame start that writes the bands the
frame before left, switches halves and then writes all 16 bands of its own.
With every frame finished a frame start does not wait for its seed half,
because the matcher released that half at the start of the frame before.

Each run prints the number of gates watched, the idle cycles and result gaps
checked, and the latest edge seen in each row of the table. The plusarg
``+gate_open=TEXT`` holds open every gate whose instance path contains
``TEXT`` once it has passed ``+gate_open_at=N`` edges (0 by default), and the
checks must then fail the run.

The layout resizes most gates and changes their threshold flavour, so the
testbench models every ICG cell of the kit, in each size and in the L, SL
and R flavours, and a gate is watched whatever cell it was built from. A
gate-level run in the simulator is given the number of ICG instances in its
netlist (``+gates_expected=N``) and fails unless it watches that many gates.
An RTL run in the simulator fails when it watches no gate. The sign-off's
gate-level runs flatten every cell into logic, clock gates included, so they
watch no gate and leave the checks to the simulator's runs.


Fixed latencies and throughput
------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - window or strip read, address register to lane operand register
     - 3 cycles
   * - block issue to complete operands
     - 7 cycles
   * - statistics read-modify-write, address register to write
     - 4 cycles
   * - block issue to match record
     - at most 8 x P + 27 cycles
   * - last block issue to frame end
     - 8 x P + 96 cycles

Within a strip a block issues every 8 x P cycles (160 at 8 lanes). A strip
change stalls the lanes while about six rows of each stream arrive, because
both buffers hold exactly one strip and both streams arrive in raster order.
The next strip's first block issues about 6 x NB cycles plus the pipeline
after the last block of the strip before (780 cycles at 1,024 pixels and 204
at 256 while the window moves down eight rows a strip). A strip then takes
about NB x 8 x P + 6 x NB cycles. The reference model gives both figures
exactly.


Floorplan and clocking
----------------------

The outline is a rectangle 1.5 times as tall as wide, sized for 63%
utilization by the standard cells and macros of the first synthesis at 8 lanes
(flow run 1). It has been fixed in the flow's settings since, so that later
RTL changes do not move the floorplan. The core's width is taken in whole
sites of 0.054 um and its height in steps of 2.16 um (eight rows of 0.27 um,
also 45 M4 tracks), as the floorplan script requires. The die adds a margin of
2.16 um on every side.

.. list-table:: Outline
   :header-rows: 1

   * - Step
     - Arithmetic
     - Result
   * - standard cells (flow run 1)
     -
     - 15,077 um2
   * - macros
     - 44 x 16.72 x 21.6 + 6.08 x 11.2
     - 15,958.8 um2
   * - core at 63%
     - (15,077 + 15,958.8) / 0.63
     - 49,263.1 um2
   * - width and height at 1.5
     - sqrt(49,263.1 / 1.5), 1.5 x 181.224
     - 181.224 x 271.836 um
   * - on the grids
     - 3,356 sites, 126 steps of 2.16 um (1,008 rows)
     - 181.224 x 272.16 um
   * - core
     - 181.224 x 272.16
     - 49,321.9 um2, aspect 1.502, 62.9% used
   * - die
     - (181.224 + 4.32) x (272.16 + 4.32) = 185.544 x 276.48
     - 51,299.2 um2

The die is 0.8 um2 inside the specification's goal of at most 51,300 um2, so
one more site of width or step of height would break it. Sign-off run 14
measured the same die and core, with 18,680.9 um2 of standard cells after
routing (taps, end caps and fill aside) and 15,958.8 um2 of macros. At the
floorplan, flow run 14's netlist (15,051 um2 of cells) fills the core to
62.9%.

The floorplan check holds the core's height within 0.02 of 1.5 times its
width, at the floorplan and on the placed layout. At the floorplan it also
holds the area of the synthesized cells and macros, taps and end caps aside,
within three points of 63% of the core area. Flow run 14 read 1.502 and 62.9%.
The check does not judge the die area. The sign-off's goals check does, but
the goal joined the limits after sign-off run 14, so no sign-off run has
judged it yet.

The 44 large macros stand in four columns of eleven with their pins facing a
logic channel. The macros of a column are stacked 0.096 um apart (238.56 um a
column), not abutted, because each macro's lowest read-data pin lies 0.048 um
above its edge and M4 needs 0.072 um to the obstruction of the macro below;
two tracks of gap route clean. The core is 33.6 um taller than the columns,
and that strip along the north edge, under the wide interfaces, holds the port
registers and the seed table above channel 2.

.. list-table::
   :header-rows: 1

   * - Column
     - Orientation, faces
     - Macros, north to south
   * - A (west edge)
     - mirrored, channel 1
     - window banks 0 to 7, strip banks 0 to 2
   * - B
     - unmirrored, channel 1
     - window banks 8 to 15, strip banks 3 to 5
   * - C
     - mirrored, channel 2
     - strip banks 6 and 7, sum bank 0, factor banks 0 to 7
   * - D (east edge)
     - unmirrored, channel 2
     - sum banks 1 to 3, match banks 0 to 7

Channel 1 holds the SAD array and its buffers' logic, channel 2 the seeder,
output, statistics, solver and evaluator. Channel widths follow the first
synthesis's cell area by unit: channel 1 takes 58% of the cell area and is
66.3 um wide, channel 2 is 48.0 um. The north edge carries the four wide
interfaces, west to east: current luma, reference luma, gyro, output, each bus
LSB first followed by its sideband and handshake signals, in the committed
pin-order file. Clock, reset, ring and scan pins are on the west edge on M6.
Signals route on M1 to M7; M8 and M9 carry power only.

**Timing budget.** At SS a register-to-register path has about 550 ps for logic
and wire after clock-to-output, setup, the 20 ps uncertainty and the 5%
derate. The macros have a typical view only: their 218 ps access, derated by
10%, is 240 ps, which leaves about 300 ps for the bank select and wire in the
cycle after the access. Input ports leave 390 ps (current), 360 ps (reference)
and 420 ps (gyro) inside the block, and outputs 325 ps, so every port is
registered next to its pin. The ring's 4 ns budgets leave about 6 ns at
100 MHz.

**Clock tree.** Both trees start at their west pins. ``core_clk`` has 22,332
sinks, which are its scan flops and the 45 macro clock gates. The four unit
clock gates sit inside the tree, and their flops are balanced with the rest.
The seven read register gates sit behind the SAD array's gate, so 6,016 flops
hang behind two gates in series.
``ring_clk`` has 443 sinks. The tree is built by the flow's clock tree stage
from these settings.

.. list-table:: Clock tree settings
   :header-rows: 1

   * - Item
     - Setting
     - Value
   * - root cell
     - ``clock_root_buffer``
     - BUFx24 (SLVT)
   * - tree cells
     - ``clock_tree_buffer``
     - BUFx12f (SLVT)
   * - cells driving the sink clusters
     - ``clock_leaf_buffers``
     - BUFx4f, BUFx6f, BUFx8 (SLVT)
   * - sinks a cluster, at most
     - ``clock_cluster_size``
     - 24
   * - cluster diameter, at most
     - ``clock_cluster_diameter``
     - 12 um
   * - skew bound
     - ``clock_max_skew``
     - 25 ps
   * - useful skew
     - ``clock_useful_skew``
     - none (0 ps)
   * - double spacing
     - ``clock_ndr``
     - upper half of the tree's levels
   * - wire layers
     - ``min_clock_layer``, ``clock_wire_layer``
     - M4 to M7, estimated with M5's resistance

The clusters are sized from the register density of the placement of flow run
14. Channel 1 holds 12,258 flops on 15,819 um2 (0.77 a um2), channel 2 holds
7,857 on 11,458 um2 (0.69) and the north strip 2,615 on 6,089 um2 (0.43).
Twenty-four sinks then cover 31 um2 in channel 1 and 56 um2 in the north
strip, squares whose diagonals are 7.9 and 10.6 um, so a 12 um diameter lets
every region fill its clusters. Twenty-four is also the fanout limit of the
block, and it gives at least 931 leaf clusters.

The expected insertion delay follows from the depth. About a thousand leaves
under BUFx12f cells that fan out four to six need four to five levels, and
the trunk from the west pin to the channels adds one or two, so a path holds
seven cells. With about 33 ps a stage at SS, wire included, the insertion
delay is about 240 ps at SS and, at the FF corner's 60% of that, 145 ps. The
tree builder's own skew must stay under the 25 ps bound, and routing adds to
it. SLVT cells are used for the tree because each of its seven stages is
about 6 ps faster than in LVT, and the 5% derate acts on the unshared part of
every clock path, so a shorter tree leaves more hold margin at FF. The tree's
1,300 or so cells add about one point to the SLVT share.

No useful skew is allowed. Setup is met after the tree without it, and skew
spent on setup comes out of the hold margin at FF, where the scan paths are
the tightest. Each macro's clock gate is a sink of the register tree, and its
output drives only its macro's clock pin. The placer puts the gate by its
enable logic, up to 70 um from the macro, so the tree builder buffers the
branch behind the gate and balances the macro pin against the flops.

The chains are stitched twice. A first stitch by location after global
placement gives placement and its repair a chain to time. Once the tree is
built, and before hold repair, the chains are stitched again in the order in
which a walk down each clock tree meets its flops: the flops of one leaf
buffer in nearest-neighbour order, then the leaves of the same branch, and
the next branch from the nearest one on. Neighbours in a chain then share a
leaf buffer, or hang from leaves of one branch, so their clock paths share
all but the last stage. Across two leaf clusters the derate on the unshared
part of the clock paths outweighs the scan flop's clock-to-output at FF, and
in release 1.1, whose chains were stitched by location only, 6,068 of the
9,386 hold buffers served scan inputs (runs/13_power_breakdown.rst). The
core chains are cut from one walk of ``core_clk`` into 15 parts of equal
length, and a synchronizer's first stage keeps its place in front of its
second stage. The scan swap takes the LVT and the SLVT flops that synthesis
chose; releases 1.0 and 1.1 swapped the LVT ones only and left 278 flops off
the chains.

**Spare cells.** The block carries spare cells in its base layers, so that a
later fix can be made by a change in the metal layers alone. The mix follows
from the changes that such a fix of this design most likely needs.

* A term added to a control condition or to a clock gate's enable (a stall,
  a valid, a load enable) takes one or two gates of two inputs or one AND-OR
  gate, and often an inverter for its polarity: NAND2, NOR2, AOI21, OAI21,
  AOI22, OAI22 and INV.
* A status bit carried through the ring crossing takes a core flop in the
  status bundle, a ring flop in the status receiver that samples it, and a
  term of the register read multiplexer (AOI22 or NAND2). A configuration
  bit takes the same cells the other way.
* A register bit takes a flop of its domain, its hold multiplexer (AOI22 and
  an INV for the enable), an INV from the flop's QN output and a NOR2 for the
  synchronous reset, because the scan flop has neither a reset nor a Q
  output. A compare of a bit takes XOR2 or XNOR2.
* A signal moved to a farther reader takes a buffer, and a long route a
  stronger one.

Every spare is LVT, at the smallest size that the flow uses (the ``xp``
sizes are barred). One cluster holds the cells below. Inputs are tied to the
cluster's own tie cells: TIEHIx1 ties the inputs of the NAND2, AOI21, AOI22
and XNOR2 cells (13 inputs) and TIELOx1 all others (22, or 24 with ring
flops), within the block's fanout limit of 24.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
     - Area (um2)
   * - INVx2
     - 4
     - low
     - 0.233
   * - BUFx2
     - 2
     - low
     - 0.146
   * - BUFx4f
     - 1
     - low
     - 0.117
   * - NAND2x1
     - 2
     - high
     - 0.175
   * - NOR2x1
     - 2
     - low
     - 0.175
   * - AOI21x1, OAI21x1
     - 1 each
     - high, low
     - 0.233
   * - AOI22x1, OAI22x1
     - 1 each
     - high, low
     - 0.292
   * - XOR2x1, XNOR2x1
     - 1 each
     - low, high
     - 0.350
   * - SDFHx1, ``core_clk``
     - 2
     - D low
     - 0.729
   * - TIEHIx1, TIELOx1
     - 1 each
     -
     - 0.087
   * - cluster
     - 21
     -
     - 2.538

A cluster whose window holds at least a tenth of the ring domain's flops
also gets two SDFHx1 on ``ring_clk`` (0.729 um2), since a bit that crosses
the ring needs a flop on each side. The share keeps a window out that holds
only a few ring flops, such as the ring's reset synchronizer, which
global placement can put far from the ring logic.

The clusters are placed by ``flow/spares.tcl`` in the placement stage,
after the timing-driven global placement and the port buffers and before
electrical repair. The script finds the three logic regions from the
macros' places: channel 1 between columns A and B, channel 2 between columns
C and D, and the north strip above the columns. Each region is cut into a
grid of equal windows of at most ``spare_pitch`` (30 um) a side, and every
window gets one cluster at its centre, whether or not it holds logic yet,
because repair, the clock tree and hold repair add cells anywhere after this
step. Detailed placement then moves the clusters to the nearest free sites.
No cell is then farther from its window's cluster than half the window's
diagonal, 18.6 um in channel 1 (3 x 8 windows of 22.1 x 29.8 um), 19.1 um in
channel 2 (2 x 8 of 24.0 x 29.8 um) and 15.4 um in the north strip (7 x 2 of
25.9 x 16.8 um), which leaves more than 10 um for legalization within the
specification's 30 um. The distance is taken to the mean place of the
cluster's legalized cells. The block has 54 clusters, 1,134 cells and
137.1 um2 (0.77% of release 1.2's 17,706.9 um2 of cells), and the flow prints
the ring clusters that the placement gives. Spares take no part in timing,
so the grid is the same for any lane count.

A spare's name gives its cluster and kind (``spare_c1_07_nand2_1`` is the
second NAND2 of cluster 7 of channel 1, and the regions are ``c1``, ``c2``
and ``ns``). Tie nets are named after the cluster (``spare_c1_07_high``,
``spare_c1_07_low``). The combinational spares, the tie cells and the tie nets
are set dont_touch, so that no repair resizes, buffers or removes them, and
their outputs stay unconnected.

A spare flop takes the clock net of the nearest flop of its domain, gated or
not, before the tree is built. The tree builder then puts it in the leaf
cluster of that flop, and a change that uses it keeps that clock. On the
free root net most spares would sit in leaves of their own, because nine
tenths of the core flops are behind clock gates, and every scan hop into or
out of such a leaf would cross leaf clusters, which is hold-critical at FF.
A change that needs another clock for a spare flop moves its clock
connection to a nearby leaf net in metal. Its scan enable comes from the ``scan_en``
tree, which electrical repair builds after the clusters are placed, and its
D input is tied low. Until the tree is built its scan input hangs on the
output of the nearest scan flop of its domain, so that no input floats, and
the restitch after the tree then places it in its domain's chains like any
other flop. A spare flop therefore lengthens a core chain of about 1,486 flops
by about seven and the ring chain by a few, and its scan hops stay inside
its leaf and are timed and repaired with the rest. Spare flops are not set dont_touch: the tree builder
refuses a dont_touch sink, and the restitch moves their scan input. Repair can
therefore resize one, which the hand-off check allows by counting flops by
their function.

The revision byte of ``ID`` comes from ``u_ring.u_regs.u_revision``, a
wrapper with one TIEHIx1 and one TIELOx1 for each bit, of which one drives
the bit and the other is unconnected. Both are set dont_touch at the
floorplan, so that the placement stage's tie repair leaves them, and the
spare step places each bit's unconnected cell in the row beside the
connected one, so that a metal-only change of the bit moves one connection
by about a micron.

The hand-off check measures, on the routed layout, the spares by kind with
their count and area, the cluster of every window, the largest distance from a logic cell to the nearest cluster, any spare input
that is not connected, any combinational spare output that is, and the two
tie cells of every revision bit, both within 5 um of the bit's reader. The
power breakdown lists the spares as a class of their own, and the hold
buffer count leaves them out.

**Power.** Static IR drop is held to 3% a rail with 1.8 mW added for each
128x64 macro and 0.5 mW for the 32x46, on top of Liberty power. Each macro's
clock is gated to its access cycles, because the kit charges 1.345 pJ on every
macro clock edge (3.9 mW a macro at 1.45 GHz when ungated).
