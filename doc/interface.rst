======================
Serenje-PXR interface
======================

``pxr_chip`` has 69 signal pins in four groups. Video enters on the west
side, the laser codes leave on the east side, the clock, reset, mirror sync
and test pins are on the north side, and the SPI target is on the south side.
This page gives what you see at those pins and in the registers, which is
enough to verify the chip from outside. The internal behaviour behind it is
in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 22 32

   * - Port
     - Width
     - Dir
     - Side
     - Pad cell
     - Function
   * - ``vid_r``, ``vid_g``, ``vid_b``
     - 8 each
     - in
     - west
     - ``sg13g2_IOPadIn``
     - Pixel colours. Scan inputs in test mode.
   * - ``vid_hsync``, ``vid_vsync``, ``vid_de``
     - 1 each
     - in
     - west
     - ``sg13g2_IOPadIn``
     - Syncs and data enable, active high
   * - ``vid_clk``
     - 1
     - in
     - west
     - ``sg13g2_IOPadIn``
     - Pixel clock, 33.3 MHz
   * - ``las_r``, ``las_g``, ``las_b``
     - 10 each
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - Laser codes. Bits 9 to 2 are scan outputs in test mode.
   * - ``las_valid``
     - 1
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - The codes belong to an active sample
   * - ``las_clk``
     - 1
     - out
     - east
     - ``sg13g2_IOPadOut30mA``
     - Forwarded clock, 68.75 MHz
   * - ``clk``
     - 1
     - in
     - north
     - ``sg13g2_IOPadIn``
     - Core clock, 137.5 MHz in func mode. Below it the line buffer can
       fall behind the video, which drops pairs and sets
       ``FIFO_OVERFLOW``. Scan clock in test mode.
   * - ``rst_n``
     - 1
     - in
     - north
     - ``sg13g2_IOPadIn``
     - Reset, active low, asynchronous
   * - ``mir_sync``
     - 1
     - in
     - north
     - ``sg13g2_IOPadIn``
     - Mirror sync, rising at the left extreme, asynchronous
   * - ``test_mode``
     - 1
     - in
     - north
     - ``sg13g2_IOPadIn``
     - 1 selects test mode
   * - ``scan_en``
     - 1
     - in
     - north
     - ``sg13g2_IOPadIn``
     - 1 shifts the scan chains in test mode
   * - ``spi_sck``
     - 1
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI clock, up to 20 MHz
   * - ``spi_cs_n``
     - 1
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI chip select, active low
   * - ``spi_mosi``
     - 1
     - in
     - south
     - ``sg13g2_IOPadIn``
     - SPI data in
   * - ``spi_miso``
     - 1
     - out
     - south
     - ``sg13g2_IOPadOut4mA``
     - SPI data out

``test_mode`` and ``scan_en`` are held at 0 in normal operation.

Port timing
-----------

All figures apply at the pins in func mode.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Signal
     - Reference
     - Min
     - Max
     - Load
   * - ``vid_*`` data, syncs, ``vid_de``
     - after rising ``vid_clk``
     - 2 ns
     - 12 ns
     -
   * - ``las_*`` codes, ``las_valid``, setup before the next rising
       ``las_clk``
     - rising ``las_clk``
     - 6.5 ns
     -
     - 10 pF
   * - ``las_*`` codes, ``las_valid``, hold after the next rising
       ``las_clk``
     - rising ``las_clk``
     - 0 ns
     -
     - 10 pF
   * - ``spi_mosi``, ``spi_cs_n`` change
     - after falling ``spi_sck``
     - 0 ns
     - 20 ns
     -
   * - ``spi_miso`` valid before the next rising ``spi_sck``
     - rising ``spi_sck``
     - 20 ns
     -
     -
   * - ``spi_miso`` hold after the next rising ``spi_sck``
     - rising ``spi_sck``
     - 0 ns
     -
     -

``rst_n`` and ``mir_sync`` are synchronized inside and have no timing
relation to any clock.


Video input
===========

The chip samples the video pins on rising edges of ``vid_clk``. A rising edge
of ``vid_vsync`` starts a frame. Each line in which ``vid_de`` is high is one
source line, counted from 0 after ``vid_vsync``, and the first pixel with
``vid_de`` high is column 0. Lines are taken from ``vid_de``, so
``vid_hsync`` is not used.

The chip stores lines 0 to 479 and columns 0 to 847. Later lines of a frame
and later pixels of a line are ignored, and nothing is stored after reset
until the first rising edge of ``vid_vsync``. A ``vid_vsync`` that is high
when the video input leaves reset counts as a rising edge. A line with fewer than 848
pixels, or one that lost a pair to a full FIFO, is never complete, and the
newest complete line is drawn in its place.

The line buffer holds seven lines. A source line is drawn 2.5 to 3.5 input
lines after its last pixel, depending on ``FRAME_LAG``.


Laser output
============

``las_r``, ``las_g``, ``las_b`` and ``las_valid`` change with each rising
edge of ``las_clk``, and you capture them on the next rising edge. One sample
arrives per ``las_clk`` period. ``las_valid`` is high for samples inside the
picture while the mirror phase is locked. Codes outside the picture are 0.
A constant source pixel value p gives code 4p.

While ``CTRL.OUT_EN`` is 0 every code and ``las_valid`` are 0. While the core
datapath is in reset (``rst_n`` low or ``CTRL.CORE_RESET`` set), every code
and ``las_valid`` are 0 and ``las_clk`` stops low.

A code reaches the laser at the mirror position given by the phase of
``mir_sync`` plus ``PHASE_OFFSET``. The default offset covers the chip's
latency, your capture edge, the output pad and the 3.5 clocks by which the
chip's phase follows ``mir_sync``.


Mirror sync and reset
=====================

``mir_sync`` rises once per mirror period, at the mirror's left extreme.
Hold it high and low for at least 2 ``clk`` periods (15 ns) each. The chip
averages the period over the last 16 periods and locks its phase to
``mir_sync``. Keep the jitter of its rising edge within about +-1 ``clk``
period (+-7 ns). The chip needs a period of 8192 to 32767 ``clk`` cycles
(4.2 kHz to 16.8 kHz). Below 8192 the phase step saturates and the position
is not specified. A ``mir_sync`` that is high when the core leaves reset
counts as a rising edge at the release.

``STATUS.LOCKED`` rises at the 5th rising edge after reset. It falls at an
edge more than 2^24 phase units (33.9 clocks) from the expected phase, and at
an edge whose period differs from the average by more than 4 clocks. It
rises again two edges later. It also falls when no edge arrives within twice
the average period, and then rises again at the 4th edge after the gap.
While LOCKED is 0 every code and ``las_valid`` are 0.

``rst_n`` is asserted asynchronously. Hold it low for at least 30 ns. No
clock needs to run during reset.


Test pins
=========

With ``test_mode`` at 1 every internal clock is taken from ``clk`` and every
internal reset from ``rst_n``. The SPI target is selected whatever
``spi_cs_n`` is, so its frame state is out of reset too. With ``scan_en``
also at 1 the 24 scan chains shift on ``clk`` at up to 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain i
     - Scan in
     - Scan out
   * - 0 to 7
     - ``vid_r[i]``
     - ``las_r[i + 2]``
   * - 8 to 15
     - ``vid_g[i - 8]``
     - ``las_g[i - 6]``
   * - 16 to 23
     - ``vid_b[i - 16]``
     - ``las_b[i - 14]``

With ``scan_en`` at 0 the chip is in capture, and a ``clk`` cycle captures
the functional response into the chains. Every clock gate in the core is open
in shift and follows its functional enable in capture, except the gates of the
14 line-buffer banks, which stay closed for the whole of shift.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - shift (``scan_en`` 1)
     - capture (``scan_en`` 0)
   * - Ungated registers
     - Shift one position per ``clk`` cycle
     - Take their functional inputs
   * - Registers behind a clock gate
     - Shift one position per ``clk`` cycle
     - Take the capture edge when the gate's enable is 1, otherwise hold
   * - ``A_CLK`` and ``A_BIST_CLK`` of each SRAM
     - No edge, whatever the port registers hold
     - One edge when the ``A_MEN`` or ``A_BIST_MEN`` port register holds 1
   * - SRAM access
     - None
     - A read, a write or a BIST access, as the port registers say
   * - SRAM contents
     - Unchanged
     - Undefined

Change ``scan_en``, ``spi_cs_n`` and ``spi_mosi`` only between 5 ns and
10 ns after a rising edge of ``clk``, in shift and in capture. The SPI
registers are clocked from ``clk`` through the ``spi_sck`` tree in test mode,
about 4 ns after the pin at the slow corner. The clock gates' latches and the scan flops
close up to about 1.9 ns after the edge at the pin, which is later than
``scan_en`` reaches some of them. With a change at the edge, some of them
would already take the new value at that edge. Release ``rst_n`` in test mode
in the same window, or with ``clk`` stopped, because in test mode it reaches
every reset pin directly and the registers would otherwise leave reset in
different cycles.

A bank clocks its macro at the capture edge when its ``A_MEN`` or
``A_BIST_MEN`` port register holds 1. The port registers beside each macro,
``A_BIST_EN`` among them, are falling-edge flops. They take new values from
the loaded state half a cycle (20 ns) before the capture edge, and the falling
half of the next shift cycle changes them again. A capture access can
therefore fall in the cycle before or after a change of ``A_BIST_EN``, which
the macro forbids (Serenje-PXR specification, Sequencing of A_BIST_EN). The
chip accepts this, since the SRAM contents are not needed after scan and no
scan flop captures the read data of that access before the next shift edge.
A bank's read-data register that loads in capture takes undefined data.
After scan the SRAM contents are undefined until the video rewrites them,
and memory BIST tests the macros.

Where the macro's rule must hold, as in production test, load 0 into the BIST
enable register (``bist_enable`` in ``mbist``) and into the ``grant_read``
and ``grant_write`` registers of every bank in the arbiter. No bank is then
enabled at the capture edge, and no SRAM is clocked in test mode. This holds
for one capture cycle per pattern, because in a further capture cycle the
arbiter and ``mbist`` load these registers from their own state.


SPI target
==========

The target works in SPI mode 0. ``spi_sck`` idles low, the chip samples
``spi_mosi`` on rising edges, and it changes ``spi_miso`` on rising edges,
just after you have sampled the previous bit. A frame runs while
``spi_cs_n`` is low and is 32 bits long, most significant bit first.

Frame
-----

The rising edges of ``spi_sck`` in a frame are numbered 1 to 32.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Edges
     - Field
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - rw
     - 1 for a read, 0 for a write
     - 0
   * - 2 to 8
     - address[6:0]
     - register address
     - 0
   * - 9 to 16
     - turnaround
     - ignored
     - 0
   * - 17 to 32
     - data[15:0]
     - write data, ignored in a read
     - read data, 0 in a write

For a read, edge 16 launches data bit 15 on ``spi_miso`` and edge 16 + j
launches bit 15 - j, so you sample bit 15 on edge 17 and bit 0 on edge 32.
Edge 32 returns ``spi_miso`` to 0. ``spi_miso`` is also 0 while ``spi_cs_n``
is high.

The value read is the register's content in one ``clk`` cycle, 2 to 5
``clk`` cycles after edge 8. If the ``clk`` domain has not answered by
edge 16, for example because it is in reset, the read returns 0. A read has
no side effect.

A write takes effect in the ``clk`` domain within 5 ``clk`` cycles after
edge 32. A frame that ends before edge 32 does nothing, and bits after
edge 32 are ignored.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Parameter
     - Min
     - Max
   * - ``spi_sck`` period
     - 50 ns
     -
   * - ``spi_mosi`` and ``spi_cs_n`` change after a falling edge of
       ``spi_sck``
     - 0 ns
     - 20 ns
   * - ``spi_cs_n`` falling before edge 1
     - 5 ns
     -
   * - ``spi_cs_n`` rising after edge 32
     - 10 ns
     -
   * - ``spi_cs_n`` high between frames
     - 50 ns
     -
   * - ``spi_miso`` valid before the rising edge that samples it
     - 20 ns
     -
   * - ``spi_miso`` hold after the rising edge that samples it
     - 0 ns
     -

Only rising edges of ``spi_sck`` clock the target. Raising ``spi_cs_n``
clears the bit counter and the shift register, but a frame that has reached
edge 32 completes its write.


Registers
=========

Addresses are 7 bits and registers 16 bits. Unlisted addresses read 0 and
ignore writes. Bits outside the listed fields read 0 and are ignored when
written.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 16 44

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5058
     - Chip identifier
   * - 0x01
     - ``CONFIG``
     - RO
     - 0x0100 + LANES
     - [15:8] version 1, [3:0] number of vertical lanes (0x0102 with 2
       lanes)
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0000
     - [0] OUT_EN, [1] VID_RESET, [2] CORE_RESET
   * - 0x03
     - ``BIST_CTRL``
     - W
     - none
     - [0] START. Reads 0.
   * - 0x04
     - ``BIST_STATUS``
     - RO
     - 0x0000
     - [0] BUSY, [1] DONE, [2] PASS
   * - 0x05
     - ``BIST_FAIL``
     - RO
     - 0x0000
     - [13:0] failure flag of each bank in the last run
   * - 0x08
     - ``AMPLITUDE``
     - RW
     - 512
     - [9:0] amplitude A in pixels, 426 to 572
   * - 0x09
     - ``CENTRE``
     - RW
     - 424
     - [9:0] centre C in pixels, 279 to 569
   * - 0x0A
     - ``PHASE_OFFSET``
     - RW
     - 0x2D65
     - [15:0] signed offset in units of 2^-22 of a mirror period
   * - 0x0B
     - ``FRAME_LAG``
     - RW
     - 64
     - [6:0] lag in 1/64 of an input line, 32 to 96
   * - 0x0C
     - ``STATUS``
     - RO, W1C
     - 0x0000
     - [0] LOCKED, [1] ROW_LATE, [2] FIFO_OVERFLOW, [3] MISSED
   * - 0x0D
     - ``MISSED_COUNT``
     - RO, cleared by a write
     - 0x0000
     - [15:0] number of missed pulses, saturating at 0xFFFF
   * - 0x0E
     - ``MIRROR_PERIOD``
     - RO
     - 0x0000
     - [15:0] mirror period in ``clk`` cycles, averaged over the last 16
       periods, integer part
   * - 0x0F
     - ``LINE_PERIOD``
     - RO
     - 0x0000
     - [15:0] last measured input line period in ``clk`` cycles,
       saturating at 65535

The ``PHASE_OFFSET`` reset value is 0x2D65 for the pipeline latency of 18
clocks. ``CONFIG`` and the ``PHASE_OFFSET`` default change if the lane count
or the latency changes.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Effect while 1
   * - 0
     - OUT_EN
     - The laser outputs carry the samples. While 0 every code and
       ``las_valid`` are 0.
   * - 1
     - VID_RESET
     - The video input, the FIFO and the line writer are held in reset, and
       every line-complete flag is clear.
   * - 2
     - CORE_RESET
     - The position generator, tile fetch and cache, filters and laser
       output are held in reset, with ``las_clk`` stopped low. LOCKED,
       ``MIRROR_PERIOD`` and ``LINE_PERIOD`` read 0 until measured again.

Each reset bit acts from the ``clk`` cycle in which the write takes effect
until a write clears it. The register file itself is not reset by either
bit.

BIST
----

Writing 1 to ``BIST_CTRL.START`` starts a march test of all 14 line-buffer
macros. A start while BUSY is 1 is ignored. BUSY rises one ``clk`` cycle
after the write takes effect and falls 5125 cycles (37.3 us) later, when DONE
rises. DONE is cleared by the start. PASS is set with DONE when no bank
failed. ``BIST_FAIL`` bit b is set when bank b failed in the last run, and
is cleared one cycle after BUSY rises.

A run during video drops the incoming video while it runs and clears every
line-complete flag. The picture is correct again from the next input frame.

Geometry registers
------------------

``AMPLITUDE``, ``CENTRE``, ``PHASE_OFFSET`` and ``FRAME_LAG`` hold pending
values. A write outside a register's range is clamped to the nearest limit,
and a read returns the clamped value. The datapath takes the pending values
together at the first mirror turnaround after the start of the next input
frame. At that point the centre is also limited by the amplitude. With
n = A - 426 and d = max(n - 1, 0), the centre used is clamped to
424 - d .. 424 + d. ``CENTRE`` still reads back its own clamped value.

The mirror position for a sample at mirror phase theta (one period = 1) is
x = C - A cos(2 pi theta) in pixels, where pixel i spans i to i + 1.
``FRAME_LAG`` sets how long after a line's arrival it is first read, from
0.5 to 1.5 input lines.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 58

   * - Bit
     - Field
     - Access
     - Set when
   * - 0
     - LOCKED
     - RO, live
     - the mirror phase is locked to ``mir_sync``
   * - 1
     - ROW_LATE
     - W1C
     - an active sample was drawn from a row that stood in for a line that
       was not complete (the newest complete line, or black when no line was
       complete), in any of the sample's four window rows, whatever its
       weight
   * - 2
     - FIFO_OVERFLOW
     - W1C
     - a video pair was dropped because the FIFO was full
   * - 3
     - MISSED
     - W1C
     - a pulse was drawn from a window that was not fully loaded

Sticky bits stay set until you write 1 to them. Writing 0 leaves them
unchanged, and writing bit 0 has no effect. ``MISSED_COUNT`` counts the same
events as MISSED, and any write to it clears it to 0.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - SPI frame while ``rst_n`` is low
     - Ignored. The shift state is held in reset and ``spi_miso`` stays 0.
   * - SPI frame that reaches edge 32 before the ``clk`` domain has left
       reset
     - Writes nothing. A read returns 0.
   * - SPI frame whose edge 32 (a write) or edge 8 (a read) comes after the
       ``clk`` edge at which the ``clk`` domain leaves reset, even within
       the first ``clk`` cycle
     - Carried out.
   * - SPI write while ``VID_RESET`` or ``CORE_RESET`` is set
     - Taken normally. A geometry write becomes pending and is loaded at the
       first turnaround after a frame start once the core is out of reset.
   * - ``spi_cs_n`` rises right after edge 32
     - The write completes.
   * - ``spi_cs_n`` rises before edge 32
     - The frame is discarded.
   * - Video write and tile fill on one bank in one cycle
     - The fill goes ahead. The write waits in the FIFO and is made in the
       next cycle in which the bank is free. Nothing is lost unless the FIFO
       overflows, which sets ``FIFO_OVERFLOW``.
   * - Geometry write and the load at a frame start
     - The load follows a turnaround's sample start edge T. A
       ``PHASE_OFFSET`` or ``FRAME_LAG`` write that takes effect at or
       before T is loaded. An ``AMPLITUDE`` or ``CENTRE`` write that takes
       effect before T restarts the line window search, and the load then
       moves to the first turnaround at which the search is done, 272 cycles
       or more after the write. One that takes effect at T is not loaded,
       and like any write after the load it waits for the next frame.
   * - Amplitude and centre written in one frame
     - Both load together, and the joint centre rule uses the pair.
   * - BIST start during video
     - Every bank idles around the change of the macros' BIST mode. During
       the run fills are ignored, video pairs are dropped and every
       line-complete flag is cleared. The picture is correct again from the
       next input frame.
   * - BIST start while BUSY
     - Ignored.
   * - Read of ``STATUS`` while a new event occurs
     - The read returns the bits as they were in the cycle it samples. An
       event after that cycle stays set for the next read.
   * - Write of 1 to a ``STATUS`` bit in the cycle of a new event of that
       bit
     - The bit stays set.
   * - Write to ``MISSED_COUNT`` in the cycle of a missed pulse
     - The count becomes 1.
   * - Write to a read-only register or an unlisted address
     - Ignored. ``MISSED_COUNT`` is the one read-only register that a write
       changes.
   * - ``VID_RESET`` and ``CORE_RESET`` written together
     - Both resets act as they do alone, from the same cycle. Cleared
       together, each side leaves reset on its own clock, and the order
       between them is free.
   * - ``CORE_RESET`` set while ``OUT_EN`` is 1
     - The outputs are 0 until the core has left reset and the phase is
       locked again.
