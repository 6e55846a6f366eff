Urbania-WPE interface
=====================

This is what is seen at the ports and registers of ``wpe_top``. It is part of
the specification (doc/plan.rst) and is written to be verified from.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``cur_tdata``, ``cur_tvalid``, ``cur_tready``, ``cur_tlast``, ``cur_tuser``
     - in, in, out, in, in
     - 64, 1, 1, 1, 1
     - ``core_clk``
     - north
     - current luma from the downscaler
   * - ``ref_tdata``, ``ref_tvalid``, ``ref_tready``, ``ref_tlast``, ``ref_tuser``
     - in, in, out, in, in
     - 64, 1, 1, 1, 1
     - ``core_clk``
     - north
     - reference luma from the frame store
   * - ``gyro_data``, ``gyro_valid``, ``gyro_ready``
     - in, in, out
     - 64, 1, 1
     - ``core_clk``
     - north
     - gyro samples
   * - ``out_tdata``, ``out_tvalid``, ``out_tready``, ``out_tlast``, ``out_tuser``
     - out, out, in, out, out
     - 128, 1, 1, 1, 1
     - ``core_clk``
     - north
     - band results
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - west
     - core clock and reset (active low)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - west
     - register ring clock and reset (active low)
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - west
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - west
     - ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - west
     - scan chains (``scan_out`` is low in the RTL)

All outputs are driven from registers. A ready or valid output is gated by
the synchronized reset register of its domain, so it falls in the first cycle
of a reset. ``test_mode`` and ``scan_en`` are low
in functional operation.

.. list-table:: Port budgets (external delay, from the mean clock arrival at the port registers)
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - ``cur_``
     - 280 ps
     - 280 ps
   * - ``ref_``
     - 310 ps
     - 310 ps
   * - ``gyro_``
     - 250 ps
     - 250 ps
   * - ``out_``
     - 345 ps
     - 345 ps
   * - ``ring_``
     - 4 ns
     - 4 ns


Luma streams
------------

A beat is accepted at a rising ``core_clk`` edge when ``tvalid`` and ``tready``
are both high. A beat carries pixels 8w to 8w+7 of one row, pixel 8w in bits
7:0. A frame of the current settings is Hf rows of W/8 beats in raster order.
``tuser`` is high on the first beat of a frame and ``tlast`` on the last beat of
each row. ``tdata`` and the sideband signals must be stable while ``tvalid`` is
high and ``tready`` low.

The two luma streams are consumed frame by frame in pairs: the block takes the
``tuser`` beat of the current stream and the ``tuser`` beat of the reference
stream in the same cycle. After a core reset each stream's beats are dropped
until its next ``tuser`` beat, and where the gyro port had begun more frames
than the luma streams before a core reset alone, through that many further
frames (the specification's frame pairing). A stream's ``tready`` may stay
low for long periods: at a strip change, while the previous frame is solved, and while the
reference stream waits for the matcher. Beats are never dropped in normal
operation.

``tready`` is low from a core reset until the configuration requested after
that reset has arrived from the ring domain. The core takes no configuration
while the ring reset is asserted, so after both resets ``tready`` rises on
the register defaults, once the ring reset has been released.


Gyro port
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - first sample of a frame
   * - 62:48
     - current-frame row at which the sample applies (unsigned)
   * - 47:24
     - vertical rate, signed, 1/256 pixel a sample
   * - 23:0
     - horizontal rate, signed, 1/256 pixel a sample

A sample is accepted when ``gyro_valid`` and ``gyro_ready`` are high. The seed
of band b (centre row b x H + H/2) is the sum of all samples of the frame
before the first sample whose row is at or below that centre, or of all the
frame's samples when none is. The matcher waits for each band's seed, so a
frame's gyro samples must reach past its last band's centre row, or the next
frame's first sample must arrive.

Samples and luma frames are paired by counting frames since both resets, so
every luma frame, a refused one included, needs its frame-start sample on
this port. After a core reset alone, samples are dropped through the frame in progress
and through as many further frames as the luma streams had started beyond the
gyro port. An input start waits while the luma streams have started six
frames more than the gyro port has begun, so a source of refused frames may
run at most six frames ahead of the gyro samples.


Output stream
-------------

Each band of a frame gives three 128-bit beats in band order. ``out_tuser`` is
high on the first beat of a frame's results and ``out_tlast`` on its last;
both are low while ``out_tvalid`` is low.
``out_tdata`` and the sideband signals are stable while ``out_tvalid`` is high
and ``out_tready`` low.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 31:0
     - 63:32
     - 95:64
     - 127:96
   * - 0
     - h1
     - h2
     - h3
     - h4
   * - 1
     - h5
     - h6
     - h7
     - h8
   * - 2
     - error
     - residual
     - status
     - status

The coefficients are IEEE binary32, for coordinates in pixels with the origin
at the band's centre (x from the frame's horizontal centre, y from the band's
centre row), mapping a point of the current frame to the reference frame.

.. list-table:: Status beat (beat 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - mean squared reprojection error of the stored matches, square pixels (binary32)
   * - 63:32
     - residual sum of the accepted matches, square pixels (binary32)
   * - 79:64
     - accepted matches (saturates at 65,535)
   * - 95:80
     - blocks whose clamped search does not contain the seed (saturates)
   * - 99:96
     - band index
   * - 100
     - a sum of the band saturated; the band was solved from lambda and mu alone
   * - 101
     - a pivot fell below the floor; the band was solved from lambda and mu alone
   * - 102
     - the band's pivot failed again after the fallback
   * - 103
     - more than 64 matches were accepted; the error covers the first 64
   * - 104
     - framing error in the frame's luma streams
   * - 127:105
     - zero


Register ring
-------------

The node forwards every byte one ``ring_clk`` cycle after it arrives
(``ring_out_valid`` is ``ring_in_valid`` delayed by one cycle). A packet is six
bytes on consecutive cycles, followed by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 7:6 command, bits 5:0 hop count
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - 00
     - write request
   * - 01
     - read request
   * - 10
     - write done
   * - 11
     - read data

A request with a hop count other than 0 is forwarded with the count lowered by
one. A request with hop count 0 is for this node: a write request is forwarded
as a write done with its data unchanged and the register is written when the
sixth byte arrives; a read request is forwarded as read data with bytes 2 to 5
replaced by the register's value at the cycle of the address byte. Write done
and read data packets are forwarded unchanged. A burst shorter than six bytes
is forwarded as the same rules give but writes nothing. Bytes after the sixth
of a burst are forwarded unchanged.

A ring reset drops the packet in flight: bytes that arrive during the reset
are not forwarded, and ``ring_out_valid`` is low. A packet whose first byte
arrives before the fourth ``ring_clk`` edge after ``ring_rst_n`` rises is
dropped whole and not forwarded.


Registers
---------

Registers are 32 bits, addressed by the address byte. Unused bits read 0.
Unlisted addresses read 0 and ignore writes.

Bits 31:8 of ``ID`` read 0x575045 in every release. Bits 7:0 are the
revision, 0x31 in releases 1.3 and 1.3.1, and each metal-only change to the block raises
it. The revision bits are driven by tie cells in the base layers, so a change
in the metal layers alone can set each bit to either value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Default
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 31:0
     - 0x57504531
     - block identity, with the revision in bits 7:0
   * - 0x01
     - ``WIDTH``
     - read, write
     - 10:0
     - 1024
     - frame width W in pixels
   * - 0x02
     - ``BAND_HEIGHT``
     - read, write
     - 6:0
     - 48
     - band height H in rows
   * - 0x03
     - ``BAND_COUNT``
     - read, write
     - 4:0
     - 16
     - bands per frame B
   * - 0x04
     - ``SAD_LIMIT``
     - read, write
     - 13:0
     - 1536
     - a match is accepted only if its SAD is below this
   * - 0x05
     - ``TEXTURE_MIN``
     - read, write
     - 14:0
     - 512
     - ... and its block's texture is above this
   * - 0x06
     - ``UNIQUE_MARGIN``
     - read, write
     - 13:0
     - 32
     - ... and its second SAD exceeds its SAD by more than this
   * - 0x07
     - ``LAMBDA``
     - read, write
     - 31:0
     - 0x3F800000
     - smoothness weight (binary32)
   * - 0x08
     - ``MU``
     - read, write
     - 31:0
     - 0x3A83126F
     - weight toward the identity warp (binary32)
   * - 0x09
     - ``STAT_SHIFT``
     - read, write
     - 2:0
     - 0
     - extra fraction bits of the statistics
   * - 0x0A
     - ``COMMIT``
     - read, write
     - 0
     - 0
     - a write of any value commits registers 0x01 to 0x09; reads 1 while a
       commit waits or its transfer is under way
   * - 0x10
     - ``ST_FRAME``
     - read
     - 20:0
     - 0
     - bits 15:0 frames finished since the last core reset, 16 refused, 17
       framing error, 18 a band saturated, 19 a band fell back, 20 a band
       failed again
   * - 0x11
     - ``ST_BLOCK_MAX``
     - read
     - 15:0
     - 0
     - longest interval between block issues within a strip, in cycles,
       held at 65,535
   * - 0x12
     - ``ST_MATCH_CYCLES``
     - read
     - 23:0
     - 0
     - cycles from the frame's first block issue to its last issue plus 8 x P,
       held at 16,777,215
   * - 0x13
     - ``ST_END_CYCLES``
     - read
     - 23:0
     - 0
     - cycles from the frame end to the acceptance of its last output beat,
       counted modulo 2^24

The status registers describe the last finished frame. They are updated
together when its status bundle arrives, and a ring reset clears them. A
refused frame reports 0 in ``ST_BLOCK_MAX``, ``ST_MATCH_CYCLES`` and
``ST_END_CYCLES``, and in bits 17 to 20 of ``ST_FRAME``. Configuration registers take effect only through
``COMMIT``, at the next frame whose input starts after the bundle has reached
the core. No input starts in the cycle after the core takes a bundle, so a
bundle taken at edge t applies from input starts in cycle t+1 on. A bundle
that changes ``WIDTH``, ``BAND_HEIGHT`` or ``BAND_COUNT`` must be committed
while no frame is under way on any input, after the last frame's beats and
gyro samples, and ``COMMIT`` must read 0 again before the next frame's first
beat or sample is sent.


Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``tuser`` on one luma stream, the other stream mid-frame
     - the ``tuser`` beat waits until the other stream's ``tuser`` beat is at
       its head and both are consumed together
   * - a write to a configuration register during a transfer
     - changes the register only; the bundle in transfer is the committed copy
   * - ``COMMIT`` during a transfer, or several commits in one transfer
     - one further transfer, with the register values at the cycle in which
       the crossing is idle again
   * - ``COMMIT`` and the core's request after its reset
     - one transfer serves both
   * - a bundle arriving during a frame
     - applies from the next frame whose input starts after it. A bundle that
       changes ``WIDTH``, ``BAND_HEIGHT`` or ``BAND_COUNT`` must be committed
       while no frame is under way on any input, after the last frame's beats
       and gyro samples and before the next frame's first.
   * - a bundle taken at the edge that ends the cycle of an input start
     - that frame runs on the bundle before it, the next frame on the new one.
       At the ports, a frame whose input starts while ``COMMIT`` reads 1 runs
       on either bundle, whole, and one whose first beats are sent after
       ``COMMIT`` reads 0 runs on the new one
   * - a ring read of a status register at the edge at which new status lands
     - returns the old value; the next read returns the new one
   * - reads of the four status registers while new status lands
     - each read returns its register's old or new value, so the four reads
       can combine two frames; software that needs one frame's status whole
       reads ``ST_FRAME`` before and after the other three and reads again if
       its frame count changed
   * - a ring reset during a status transfer
     - the status registers read zero from the reset on; if the core's
       ``st_req`` is still high when the reset ends, that frame's status lands
       at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, otherwise
       the next frame's status is the first to land
   * - a seed write and a seed read by the matcher in one cycle
     - the read goes first; the write and its seed-valid flag follow a cycle
       later
   * - a strip or window write and a matcher read of the same bank
     - the read goes first; the write waits
   * - ``out_tready`` low across the next frame's first beats
     - the next frame's input fills the buffers and stops; its first block is
       matched only after this frame's last beat is accepted
   * - a reset asserted during a beat
     - the beat on the edge at which ready or valid falls is transferred; the
       frame is then aborted
   * - a core reset alone while a luma stream has delivered the first beats
       of its next frame and the other stream has not
     - the delivered beats stay in the port buffer, and the streams pair on
       that frame after the reset, or drop it whole where the gyro port had
       begun more frames (the specification's frame pairing)
