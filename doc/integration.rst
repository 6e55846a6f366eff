Integration notes
=================

Urbania-WPE is delivered as one hardened block, ``wpe_top``, for the camera
SoC's top level. This note covers what the integrator needs beyond the
interface description (doc/interface.rst).


Hand-off views
--------------

``make views`` builds every view from a clean checkout into build/wpe/views/.
The views are those of release 1.3.1, a new layout in release 1.1's slot.
Its outline, ports, pins and pin order equal release 1.1's (the sign-off's
``frozen`` check), so the SoC's floorplan and routing to the block stand.
Its netlist, parasitics, timing views and power differ from release 1.3's,
because the repaired RTL was laid out again: the cells, the spare clusters
and the scan chains are placed and stitched anew, and the block has
2,176 hold buffers. A pattern generator must take the stitching
order from the new netlist.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - layout
     - ``wpe.gds``
     - ASAP7 cells merged; the SRAM macros are empty cells, since the kit has no layout for them
   * - abstract
     - ``wpe.lef``
     - pins, obstructions on M1 to M9 and the threshold-voltage layers over
       the whole block, supply pins on M9
   * - timing
     - ``wpe_SS.lib``, ``wpe_TT.lib``, ``wpe_FF.lib``
     - each written in a session with only that corner loaded, from
       constraints without a driving cell
   * - netlist
     - ``wpe.v``
     - final netlist with scan stitched
   * - parasitics
     - ``wpe.spef``
     - extracted from the routed layout
   * - constraints
     - ``wpe_func.sdc``, ``wpe_shift.sdc``
     - one file a mode
   * - pin order
     - ``wpe.pins``
     - the committed order of the north and west pins

``make check-views`` reads the views as an integrator's tools read them. The
netlist is linked against the kit's SS Liberty with the SPEF and each mode's
SDC, and every loaded net must have parasitics and both modes must time
paths. The LEF and each corner's Liberty must define ``wpe_top`` with the
netlist's ports and directions, and a wrapper that instantiates the block is
linked against them. The pin order file must list every port once, and the
GDS must have ``wpe_top`` as its only top cell, no ``fakeram_256x64`` cell
and the outline of the LEF.

The views leave out the following:

- The GDS holds the SRAM macros as empty cells, because the kit has no
  layout for them. The SoC's GDS merge must supply the macro layouts.
- The macros' own timing is the kit's typical view, derated by 10% at every
  corner, in every view and in the SPEF-based flat timing.
- The Liberty models hold port-to-register arcs with the block's clock tree
  folded into them, for one corner each. Internal register-to-register
  paths are not in them, and hold at the block's ports was repaired against
  the specification's port budgets. The SoC's own flat timing should read
  the netlist and parasitics.
- The abstract has no internal shapes. It blocks every metal layer and the
  threshold-voltage layers over the whole block, and shows only the signal
  pins and the M9 supply straps.
- There is no power intent file, since the block has one supply, and no SDF.

The block is one level, with no hardened partition inside it, so its
sign-off timing is its flat timing.

The SRAM macros inside the block have a typical timing view only, whose
delays the constraints derate by 10% at every corner, so slack at their pins
is an estimate. In release 1.3.1's sign-off run 21 the block's worst hold
path at FF ends at a macro pin (``u_stats/sum_bank[0].u_ram/u_macro/wd_in[45]``,
+4.0 ps, estimate: typical macro view). SoC timing with the same macro views
carries the same estimate.


Placement in the SoC
--------------------

Every wide interface is on the north edge on M5, west to east: current luma,
reference luma, gyro samples, output, each data bus LSB first followed by its
sideband and handshake signals. This is the order of the SoC's stream fabric,
and wpe.pins records it. The clock, reset, ring and scan pins are on the west
edge on M6, ``core_clk`` near mid-height. Signals use M1 to M7; M8 and M9 are
reserved for power, and the block's VDD and VSS pins are straps on M9.

The abstract blocks every metal layer over the whole block, so the SoC routes
nothing across it, and its M9 supply straps are the only shapes there that
the SoC may touch. The SoC grid joins them from its own M9 straps or bumps.
No halo is needed beyond the block's edge, because the block's 2.16 um
margin holds no cell, but the north and west edges need free tracks on M5
and M6 to reach the pins.


Port budgets
------------

Budgets are the external delays of the SDC, counted from the mean clock
arrival at the block's registers, so the SoC's side of each path can take
that much of the period. Minimum delays are 0 at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (690 ps)
     - ``shift`` (10 ns)
     - Edge, layer
   * - ``cur_*`` inputs and outputs
     - ``core_clk``
     - 280 ps
     - 4,000 ps
     - north, M5
   * - ``ref_*``
     - ``core_clk``
     - 310 ps
     - 4,000 ps
     - north, M5
   * - ``gyro_*``
     - ``core_clk``
     - 250 ps
     - 4,000 ps
     - north, M5
   * - ``out_*``
     - ``core_clk``
     - 345 ps
     - 4,000 ps
     - north, M5
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
     - west, M6
   * - ``scan_in[0:14]``, ``scan_out[0:14]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 276 ps (0.4 of the period)
     - 4,000 ps
     - west, M6
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
     - west, M6

Inputs are driven by a BUFx4 and outputs load 10 fF in the constraints. The
reset ports are asynchronous; in ``func`` they are bounded to one core period
up to the synchronizers' first stages, and in ``shift`` to the same bound on
every path, since ``test_mode`` passes them straight through.

Column A's macros lie along the west edge and block M1 to M4 there; routes
to the west pins arrive on M6.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
   * - ``core_clk``
     - 690 ps
     - functional
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - functional and shift
   * - both
     - 10 ns
     - scan shift

Insertion delays, the mean clock arrival at the registers in release
1.3.1's sign-off run 21 (the sign-off's clocks check), are 204.0 ps at SS,
155.7 ps at TT and 130.1 ps at FF for ``core_clk``, and 130.2, 102.3 and
87.3 ps for ``ring_clk``. The SoC balances its own trees to these. Skew
inside the core tree is 20.3 ps at SS, and the port registers lie within
7.2 ps of the mean.

The core clock must be at least four times the ring clock, because the core
samples a configuration bundle within three core cycles of its request.

Both resets are active low and synchronized inside the block for assertion
and release. At power-up both must be low together, with both clocks
running, for at least 8 cycles of each clock, because only that empties the
input port buffers. They may then be released in any order: the core takes
no configuration while the ring reset is asserted, so it never takes a
bundle from an unreset ring node. Each reset must see at least 8 rising
edges of its own running clock, and ``test_mode`` may change only while both
resets are asserted (see the specification's Resets section). A core reset
alone keeps the ring registers and the port buffers' beats; a ring reset
alone keeps the core running and returns the registers to their defaults,
so software writes ``COMMIT`` again after it. After both resets the three
input sources start again at the first beat of the same frame (a luma beat
with ``tuser``, a gyro sample with bit 63), as at power-up. Otherwise the
inputs can pair one frame apart.


Bring-up sequence
-----------------

1. Assert both resets with both clocks running for at least 8 cycles of
   each clock, then release them in any order.
2. Write the geometry, thresholds, ``LAMBDA``, ``MU`` and ``STAT_SHIFT``
   over the ring and write ``COMMIT``. Poll ``COMMIT`` until it reads 0.
3. Start the gyro stream with a frame-start sample, then the two luma
   streams, once ``COMMIT`` reads 0. The ready outputs rise earlier, on the
   register defaults that the core receives after the resets, so a source
   started before step 2 is done runs on the defaults.
4. Read ``ST_FRAME`` and the figures after each frame's results.

A configuration that changes ``WIDTH``, ``BAND_HEIGHT`` or ``BAND_COUNT``
must be committed while no frame is under way on any input, after the last
frame's beats and gyro samples and before the next frame's first, because
the seeder takes its band geometry at its own frame start and the luma input
at the frame's first beats.


Scan
----

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 hold
the core domain and chain 15 the ring domain. ASAP7's scan flop has only an
inverted output, so each chain inverts at every stage; the pattern
generator must follow the stitching order written with the netlist. The
reset synchronizer flip-flops and the clock-gate latches are not on a chain.
In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz; ``test_mode`` also passes each reset straight from its port,
through one AOI22 cell for each synchronizer output (``u_bypass_logic`` and
``u_bypass_port`` in each ``wpe_reset_sync``). In functional mode the SDC
bounds the reset ports only to the synchronizers' first stages, the only
registers they reach with ``test_mode`` low.


Spare cells and revision
------------------------

The hand-off netlist and layout hold 1,136 spare cells for a later change in
the metal layers alone, in 54 clusters on a 30 um grid over both logic
channels and the north strip, so that no logic cell is farther than 30 um
from a cluster. A cluster holds four INVx2, two BUFx2, one BUFx4f, two
NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1
and XNOR2x1, two scan flops (SDFHx1) and a TIEHIx1 and a TIELOx1, all LVT.
One cluster in channel 2, beside the ring logic (``spare_c2_12``), holds
two more scan flops on ``ring_clk``. The cells are named
``spare_REGION_NN_KIND_I`` (REGION is ``c1``, ``c2`` or ``ns``, NN the
cluster), and each cluster's tie nets
``spare_REGION_NN_high`` and ``spare_REGION_NN_low``. The combinational spares
have their inputs on their cluster's tie cells and their outputs open. The
spare flops have D tied low, are clocked from the leaf of the nearest flop of
their domain and sit in that domain's scan chains, so a pattern generator
sees them as ordinary scan flops that capture 0. They draw leakage and clock
power only. A tool that trims unloaded cells must keep every ``spare_*``
instance.

Bits 7:0 of ``ID`` are the revision, 0x31 in releases 1.3 and 1.3.1. Each bit is driven
by one of two tie cells, ``u_ring/u_regs/u_revision/gen_bit[N].u_high`` and
``.u_low``, which stand side by side next to the bit's reader, so a
metal-only change sets each bit to either value by moving one connection.
The unconnected tie cell of each bit must also be kept.


Power
-----

Static IR drop is held to 3% of the supply a rail inside the block, with
1.8 mW added for each 128x64 macro and 0.5 mW for the 32x46 on top of Liberty
power. The SoC's own grid drop adds to this, so the SoC must budget its share
of the drop from the bumps to the block's M9 pins separately.

Release 1.3.1's sign-off run 21 read 128.3 mW on the workload at TT, 8.6
mW of it in the clock network, and a static drop of 1.54% on VDD and 1.25%
on VSS inside the block (all estimates: macro power from the
specification's figures). The macros' power is the kit's Liberty figures
plus these adders, which make 79.7 mW of the 88.7 mW of macro power. Since
drops add across levels, a 3% budget from bump to cell leaves the SoC's grid
1.4% of the supply at the block's M9 pins.
