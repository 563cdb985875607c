==========================
Serenje-PXR specification
==========================

Serenje-PXR (``pxr_chip``) is a pico-projector controller. It takes an
848x480, 60 Hz RGB raster and resamples it along the path of a MEMS mirror.
The mirror's fast axis is resonant and sinusoidal at 15.84 kHz, and the chip
draws it in both directions. The slow axis is a linear ramp that the board
locks to the input's vertical sync. For every laser pulse the chip computes
the source position under the beam and filters the 4x4 source pixels around
it with a bicubic kernel. It sends three 10-bit laser codes and a valid flag
to the laser drivers on a forwarded half-rate clock.

The chip is built in IHP SG13G2 as one flat level. It contains the 89-pad
ring, the logic and 14 single-port SRAM macros of 256 words by 48 bits. It
runs at 137.5 MHz and produces one sample every two clocks.

Ports, registers and the SPI frame are specified in the interface
document. The faults found in the plan's review, and the fixes, are listed in
the design review.


Data flow
=========

Video enters on the west side. ``vid_in`` captures it on ``vid_clk``, pairs
adjacent pixels and passes the pairs through an asynchronous FIFO into the
core clock. The line writer stores each source line in one of seven buffer
slots. A slot is two banks, one for the even pairs and one for the odd pairs.

The position generator ``pos_gen`` tracks the mirror phase from ``mir_sync``
and, for each pulse, computes the source column through an interpolated
cosine and the source row through a ramp that follows the input line timing.
``tile_fetch`` keeps the pixels around that position in ``tile_cache``, a
flop cache of 4 rows by 8 columns. It fills the cache from the line buffer
through the bank arbiter ``lbuf_arb``, which gives fills priority over video
writes. ``coef_gen`` turns the position's fractions into Catmull-Rom weights.
The vertical lanes ``vfilt_lane`` and the horizontal filter ``hfilt`` apply
them. ``las_out`` registers the codes on the half-rate clock ``clk_half`` and
forwards that clock as ``las_clk``.

``spi_regs`` holds the registers behind an SPI target. ``mbist`` tests the
14 macros through their BIST ports.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 62 20

   * - Module
     - Function
     - Clock
   * - ``pxr_chip``
     - Pad ring and ``pxr_core``
     - all
   * - ``pxr_core``
     - Logic top, clock divider, test clock multiplexers, reset synchronizers
       and their test bypass
     - all
   * - ``vid_in``
     - Capture registers, pixel pairing, line and frame tracking,
       line-complete flags, asynchronous FIFO, line writer
     - vid_clk, clk
   * - ``lbuf_arb``
     - Bank arbiter
     - clk
   * - ``lbuf_bank`` (x14)
     - Port registers beside the macro, read-data capture register, BIST
       compare, ``sram_256x48``
     - clk
   * - ``pos_gen``
     - Mirror period and phase, per-pulse phase, cosine, amplitude multiply,
       slow-axis ramp, line window
     - clk
   * - ``tile_fetch``
     - Fill scheduler, row selection, row change at a source-line crossing
     - clk
   * - ``tile_cache``
     - 4 rows by 8 columns of 24-bit pixels, held as four 2-column slots
     - clk
   * - ``coef_gen``
     - Catmull-Rom weights from the 6-bit x and y fractions
     - clk
   * - ``vfilt_lane`` (x LANES)
     - One 4-tap vertical column per clock, three colours
     - clk
   * - ``hfilt``
     - 4-tap horizontal filter, rounding and clamp to 10 bits
     - clk
   * - ``las_out``
     - Laser-code registers, scan-out multiplexers, ``las_clk`` forwarding
     - clk_half
   * - ``spi_regs``
     - SPI target, register file, handshake into clk
     - spi_sck, clk
   * - ``mbist``
     - March test of all 14 macros in parallel
     - clk

``LANES`` (2 to 4) sets the number of vertical lanes. Each lane filters one
4-tap column per clock in all three colours, and a sample needs four columns,
so L lanes give L/4 samples per clock against the pulse rate of 1/2. With
2 lanes the filter has no spare issue slot. Lanes beyond two serve only to
recover after a stall, which this design does with 4 lanes and not with 3.
``LANES`` is fixed after the first synthesis.


Rates and sizes
===============

The main rates follow from the 137.5 MHz core clock, the 15.84 kHz mirror and
the 60 Hz input.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Value
     - Derivation
   * - Core clock ``clk``
     - 7.2727 ns
     - 1 / 137.5 MHz
   * - Pulse rate
     - 68.75 MHz, 14.545 ns
     - one sample every 2 clocks
   * - Mirror period
     - 8680.56 clocks, 4340.28 pulses
     - 137.5 MHz / 15.84 kHz
   * - Mirror lines
     - 31,680 per second, 528 per frame
     - two directions per period, 60 frames per second
   * - Input line period
     - 4340.28 clocks, 1051.1 pixel clocks
     - 137.5 MHz / (60 x 528), and 33.3 MHz / (60 x 528)
   * - Buffer writes
     - one pair every 8.26 clocks
     - two pixels per word at 33.3 MHz
   * - Line write time
     - 3501 clocks of the 4340
     - 424 pairs x 8.26 clocks
   * - Pairs per line
     - 424, 212 per bank
     - 848 pixels in even and odd banks, 212 of 256 words used
   * - Peak source step
     - 0.83 px per pulse
     - 2 pi A / 4340.28 at A = 572 (0.62 px at A = 426)
   * - Shortest turnaround
     - 268 clocks
     - 2 acos(424 / 426) / 2 pi of a period, at A = 426

The input line period equals the time of one mirror line, so each source row
is drawn by about one mirror line.

Source coordinates
------------------

Source x is measured in pixels. Pixel i spans i to i + 1 and has its centre
at i + 0.5. Filter taps are placed in tap coordinates, in which the pixel
centres lie on integers (u = x - 0.5). The row coordinate v is a tap
coordinate as well, with row centres on integers.

The amplitude A and centre C are given in pixels. The beam reaches
x = C - A at the left extreme and x = C + A at the right. A line is drawn
while 0 <= x < 848.

Turnaround
----------

At A = 426 the centre is held at 424, so each line end overshoots the
picture by 2 px. The beam stays outside for 2 acos(424 / 426) = 0.194 rad of
phase, which is 268 clocks. Every other allowed pair of A and C gives a longer
turnaround (see the joint centre rule under Geometry shadows). That is far
more than the 9 clocks that the line-end preload of four pairs takes. At
A = 424 the turnaround would shrink to 2 clocks.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 16 24

   * - Clock
     - Source
     - func
     - shift and capture
     - Use
   * - ``clk``
     - pad, north
     - 7.2727 ns
     - 40 ns
     - all core logic
   * - ``clk_half``
     - divider flop ``pulse_phase`` through a clock multiplexer
     - 14.5455 ns
     - ``clk``
     - laser-code registers
   * - ``las_clk``
     - output port, copy of ``clk_half``
     - 14.5455 ns
     - ``clk``
     - forwarded clock
   * - ``vid_clk``
     - pad, west, through a clock multiplexer
     - 30.03 ns
     - ``clk``
     - video capture, FIFO write side
   * - ``spi_sck``
     - pad, south, through a clock multiplexer
     - 50 ns
     - ``clk``
     - SPI front end

``vid_clk``, ``spi_sck`` and ``clk`` are asynchronous to each other. Setup
uncertainty is 3% of each period and hold uncertainty is 50 ps.

Divider and pulse cadence
-------------------------

``pulse_phase`` toggles on every ``clk`` edge and is cleared by the core
reset. ``clk_half`` is ``pulse_phase`` in func mode and ``clk`` in test mode,
through a ``clock_mux``. It rises on the ``clk`` edge at which
``pulse_phase`` becomes 1. That edge is a sample start. The position
generator loads a new sample there, and every later stage moves one stage per
``clk`` edge. Because the cadence and ``clk_half`` come from the same flop,
the transfer into the laser-code register takes the same number of clocks
after every reset.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Timing
   * - func
     - 0
     - 0
     - All clocks at their func periods. Memory BIST runs at speed in this
       mode.
   * - shift
     - 1
     - 1
     - ``clk`` at 40 ns (25 MHz). Every scan flop shifts on ``clk``.
   * - capture
     - 1
     - 0
     - ``clk`` at 40 ns. Every clock multiplexer selects ``clk``, so all
       domains are one clock and no clock groups are declared.

Setup and hold are closed in all three modes at the slow and the fast
corner, and hold is repaired in capture as in the other two. The capture
check is needed because paths between the func domains are real in test
mode. A hold failure there would corrupt the captured response while the
func and shift checks still pass. The ``func`` and ``shift`` names are used by
the locked sign-off limits and are kept.

Duty cycle
----------

The ``clk`` pad distorts the duty cycle (rise 0.13 ns, fall 0.68 ns at the
slow corner). The SRAM port registers launch on the falling edge, so the
constraints carry the board's duty-cycle tolerance for those half-cycle
paths.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - From, to
     - Data
     - Scheme
   * - vid_clk to clk
     - pixel pairs
     - Asynchronous FIFO of 16 words with Gray pointers, each pointer through
       a ``cdc_sync``
   * - spi_sck to clk
     - address, write data, request
     - Holding registers that stay still while a request toggle crosses
       through a ``cdc_sync``
   * - clk to spi_sck
     - read data
     - Captured in clk at the read request and held still. The front end
       loads it at edge 16 once the acknowledge toggle has crossed through a
       ``cdc_sync``.
   * - pad to clk
     - ``mir_sync``
     - ``cdc_sync`` and an edge flop
   * - pad to each domain
     - ``rst_n``
     - ``reset_sync`` in each domain
   * - clk to clk_half
     - laser codes, valid
     - Synchronous. Same source, two ``clk`` periods.

Every crossing and asynchronous input is bounded by one ``clk`` period
(7.27 ns).


Sample pipeline
===============

The pipeline runs from the per-pulse phase register ``phase_q`` to the
laser-code register. Its latency is 18 ``clk`` edges, the most that the
specification allows. A sample enters on a sample start edge and moves one
stage per ``clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 10 46 20 24

   * - Edge
     - Stage
     - Unit
     - Result
   * - 0
     - Phase register
     - ``pos_gen``
     - ``phase_q``
   * - 1
     - Cosine index and fraction, table read, line window test
     - ``pos_gen``
     - T[i], drop T[i] - T[i+1], f
   * - 2
     - Interpolation multiply, the drop times each half of f
     - ``pos_gen``
     - two partial products
   * - 3
     - Add the halves
     - ``pos_gen``
     - drop f
   * - 4
     - Subtract from T[i], sign of the second half period
     - ``pos_gen``
     - c
   * - 5
     - Amplitude multiply and centre term as sum and carry words
     - ``pos_gen``
     -
   * - 6
     - Add the low 16 bits, form both column values
     - ``pos_gen``
     - tx, two columns
   * - 7
     - Pick and clamp the column, x and y
     - ``pos_gen``
     - ``xy_*`` outputs
   * - 8
     - Window select and coefficients
     - ``tile_cache``, ``coef_gen``
     - window, Wx, Wy
   * - 9
     - Tap of the first column (lane L takes column L)
     - ``vfilt_lane``
     -
   * - 10
     - Products of the first column, tap of the second (lane 0 takes
       column 3, lane 1 column 2)
     - ``vfilt_lane``
     -
   * - 11
     - V' + 510 of the first column, products of the second
     - ``vfilt_lane``
     - V' + 510
   * - 12
     - V' + 510 of the second column, horizontal products of columns 0
       and 1
     - ``vfilt_lane``, ``hfilt``
     -
   * - 13
     - Horizontal products of columns 3 and 2, first pair sum
     - ``hfilt``
     -
   * - 14
     - Second pair sum
     - ``hfilt``
     -
   * - 15
     - Total, with the offset of 510 taken out
     - ``hfilt``
     - H
   * - 16
     - Round and clamp
     - ``hfilt``
     - codes
   * - 17
     - Transfer register, forced to 0 while ``OUT_EN`` is 0
     - ``las_out`` (``clk``)
     - codes, valid
   * - 18
     - Laser-code register
     - ``las_out`` (``clk_half``)
     - ``las_r/g/b``, ``las_valid``

The table is for 2 lanes. The lanes pass V' + 510, which is never negative,
and because the weights sum to 1024 ``hfilt`` removes the offset exactly.
The horizontal filter shares six multipliers over the two clocks of the
slot. With 2 lanes each lane filters one column in each clock of the pulse slot.
With 3 lanes columns 0 to 2 issue in the first clock and column 3 in the
second. With 4 lanes every column normally issues at edge 9. A window that
was not resident when it was checked is selected again at edge 9 and issues
at edge 10, which is the recovery described under Missed pulses.

The round and clamp register at edge 16 loads on a sample start edge, which
is also a rising edge of ``clk_half``. To avoid a race between the two
clocks, ``las_out`` copies the codes into a ``clk`` register on the next edge
(17), and the laser-code register takes them from that copy at the next
rising edge of ``clk_half`` (18). The transfer therefore counts as 2. An
assertion in the RTL checks that a sample in the ``xy_*`` registers reaches
the laser-code register 11 edges later, 18 after ``phase_q``, after every
reset.

The board captures the codes on the next rising edge of ``las_clk``, two
clocks after the laser-code register, and the output pad adds about 4 ns at
10 pF (0.55 clock). The accumulator's phase 0 falls 3 clocks after the
``clk`` edge at which the synchronizer's first flop takes the rise of
``mir_sync``, which is 3.5 clocks after the rise on average. The default of
``PHASE_OFFSET`` therefore moves every sample 24.05 clocks ahead: the
pipeline, the capture edge, the pad and the 3.5 clocks of the ``mir_sync``
synchronizer and edge detection.


Position generator
==================

This section is normative. The reference model and the RTL follow it bit for
bit. All of it runs on ``clk`` and is cleared by the core reset. Numbers are
two's complement, and ``>>>`` is an arithmetic shift (a floor). Phase is a
32-bit unsigned number, and one mirror period is 2^32.

Mirror sync
-----------

``mir_sync`` passes a ``cdc_sync`` (two flops) and one more flop. A ``clk``
cycle in which the synchronizer output is 1 and the extra flop is 0 is an
edge cycle. A rising edge of ``mir_sync`` marks mirror phase 0, where the
mirror is at its left extreme (x = C - A). When the first synchronizer flop
takes the rise at edge n, the edge cycle E is the cycle that ends at edge
n + 2. Below, cycle c is the cycle that ends at edge c, and a value "in" a
cycle is the value held during it.

Period
------

A 16-bit counter counts ``clk`` cycles from each edge cycle and saturates at
65535. It reads 1 in the cycle after an edge cycle, and P_meas is its value
in the next edge cycle, so edge cycles n cycles apart give P_meas = n. P16,
the averaged period times 16, is the sum of a history of the last 16
measured periods:

.. code-block:: text

   1st edge after reset or timeout:   restarts the counter only
   2nd edge:                          all 16 entries = P_meas, P16 = 16 * P_meas
   period step:                       as the 2nd edge
   every other edge:                  oldest entry replaced by P_meas,
                                      P16 = P16 - oldest + P_meas
   MIRROR_PERIOD                    = P16 >> 4

P16 and ``MIRROR_PERIOD`` are written at the end of the edge cycle. The sum
spans the last 16 periods exactly, so it carries no rounding bias.

An edge is a period step when the generator is running, the history has been
filled, and ``|16 * P_meas - P16| > 64`` with P16 as it was before the edge.
The period has then moved by more than 4 clocks from the average.

A timeout is a cycle that is not an edge cycle, in which the history has been
filled and the counter has reached ``2 * (P16 >> 4)``. It clears LOCKED and
the good-edge count and restarts the measurement, so the next edge restarts
the counter and the one after it refills the history. The step, ``running``
and the accumulator are kept, and the accumulator keeps advancing with the
old step. No timeout is detected before the history has been filled.

Step
----

.. code-block:: text

   step = floor(2^37 / P16)        20-bit quotient, 2^20 - 1 when P16 <= 2^17

A sequential divider starts in cycle E + 1 from the new P16 for every edge
that writes P16, and writes the step at the end of cycle E + 21. A new edge
restarts it. The generator is running from the first step on. The sample
start at the end of cycle c uses the step held in cycle c - 1, so a step
written at the end of E + 21 is used from the first sample slot whose pulse
cycle comes after E + 21. At the nominal period P16 = 138,889 and
step = 989,559, which is 2^32 divided by 4340.28 pulses.

Phase accumulator
-----------------

``phase_acc`` (32 bits) changes only at sample start edges. At a sample
start edge, from the values before the edge:

.. code-block:: text

   phase_q   <= phase_acc + (sign_extend(PHASE_OFFSET) << 10)
   phase_acc <= phase_acc + step + correction

Until the generator is running, ``phase_acc`` stays 0 and no sample is
active. An edge while running is corrected in its correction cycle K, the
first sample start cycle at or after E. K is E when ``pulse_phase`` is 0 in
E, and E + 1 otherwise. The accumulator moves only every two clocks, so an
edge in a sample start cycle is taken half a step on:

.. code-block:: text

   half  = (K == E) ? step >> 1 : 0
   error = -(phase_acc + half)               signed, 32 bits, phase_acc in K
   ordinary edge:   phase_acc <= phase_acc + step + (error >>> 2)
   realignment:     phase_acc <= step - half

Here step is the step that the sample start at the end of K uses. An edge
realigns when it is the first corrected edge after reset or after a
timeout, when it is a period step, or when ``|error| >= 2^24``. Every other
edge adds a quarter of the error. The accumulator is therefore locked to
``mir_sync`` through a first-order loop with a gain of 1/4 per mirror period,
while the step comes from the averaged period. The accumulator's phase 0
falls at edge n + 3.

Lock
----

LOCKED (``STATUS[0]``) and the good-edge count are written at the end of K.
A realignment clears both. An edge with ``|error| < 2^22`` (8.5 clocks) is
good, and the second good edge in a row sets LOCKED. An edge with
2^22 <= ``|error|`` < 2^24 clears the count and leaves LOCKED as it is. A
timeout clears both.

From reset the 1st edge starts the period count, and the 2nd fills the
history and starts the divider. The 3rd is the alignment edge, and the 4th
and 5th set LOCKED, four mirror periods (0.25 ms) after the 1st edge. After a
period step LOCKED is set again two edges later. After a timeout the 2nd edge
realigns and the 4th sets LOCKED. While LOCKED is 0 no sample is active, so
the output is dark.

Loop error
----------

Let e_n be the accumulator's phase at edge n in clocks, so e_n = -error.
With a step of 2^37 / P16 per two clocks, the accumulator gains
(16P - P16) / 16 clocks per period on a mirror of period P, and the floor in
the division loses at most 0.01 clock more. A correction removes a quarter
of the error:

.. code-block:: text

   e(n+1) = (3/4) e(n) + (16P - P16) / 16
   e(inf) = (16P - P16) / 4

The error settles with a time constant of 3.5 periods (0.22 ms).

For a steady mirror P16 is the time between edge cycles 16 periods apart,
which lies within one clock of 16P. The settled error is then at most
0.25 clock, plus 0.04 clock for the floor. Single periods are measured in
whole clocks, so a mirror at 8680.5 clocks gives periods of 8680 and 8681 in
turn, and each moves the error by half a clock. With a gain of 1/4 the error
then alternates by about 2/7 clock either side of its settled value.

A fill of the history takes a single measured period. If that period differs
by d clocks from the true one, P16 is 16 d off, and the error follows as the
entries are replaced. It peaks at about 2.6 d after five or six periods and
is gone 16 periods after the fill. A change of the mirror period by d clocks
that is too small to be a period step has the same effect. A change of
4 clocks moves the error by up to 10.4 clocks, which leaves LOCKED set but
moves the lines by up to 4.3 px at A = 572.

A simulation of ``pos_gen`` against its cycle model, with periods of 8680 and
8681 in turn, measured an error of -1.4 to +0.3 clocks while LOCKED was set.
The reference model shows the larger figure in the periods after the fill at
the 2nd edge, and +-0.3 clock after them. The same simulation showed LOCKED
set again two periods after a period step of 0.1% or 0.6%. One clock of error
moves x by up to 0.41 px at A = 572, at the centre of a line, and moves
forward and reversed lines in opposite directions.

Jitter on ``mir_sync`` enters each error reading in full and the accumulator
by a quarter. A period measured between an early and a late edge differs
from the average by up to twice the jitter, plus one clock from the sampling
of the edges. The period step test trips above 4 clocks, so the chip tolerates
about +-1 clock (+-7 ns) of jitter. In the simulation larger jitter made
ordinary edges count as period steps, each of which realigns and clears
LOCKED for two periods.

Sample phase and phase offset
-----------------------------

``PHASE_OFFSET`` is a signed 16-bit number in units of 2^-22 of a period,
which covers plus and minus 67.8 clocks. Its default comes from the
24.05 clocks given under Sample pipeline:

.. code-block:: text

   PHASE_OFFSET_DEFAULT = round((LATENCY + 6.05) / 8680.56 * 2^22)
                        = 11621 (0x2D65) for LATENCY = 18

Cosine and x
------------

The table holds 257 entries of 18 bits, signed:

.. code-block:: text

   T[k] = round(65536 * cos(2 pi k / 256)),      k = 0 .. 256

For each sample:

.. code-block:: text

   i      = phase_q[31:24]
   f      = phase_q[23:14]
   c      = T[i] + (((T[i+1] - T[i]) * f) >>> 10)
   x16    = (C << 16) - A * c              x in pixels, 16 fraction bits
   u16    = x16 - 32768                    tap coordinate
   u6     = u16 >>> 10
   column = u6 >>> 6                       signed
   tx     = u6 & 63

Linear interpolation between 256 table points is accurate to
(2 pi / 256)^2 / 8 of A, which is 0.043 px at A = 572. The x fraction has a
resolution of 1/64 px.

Line window
-----------

The arcsine places each line's first and last pulse. For the shadow
geometry, ``theta_left`` is the smallest phase in [0, 2^31) whose x16 is at
least 0, and ``theta_right`` the smallest whose x16 is at least 848 << 16.
Both use the cosine arithmetic above, applied to the phase itself without
the offset. Over [0, 2^31) x16 never decreases, so a bisection finds them.
x16 depends only on bits 31 to 14 of the phase, so both are multiples of
2^14 and 17 bisection steps suffice.

.. code-block:: text

   forward line:   theta_left <= phase_q < theta_right
   reversed line:  2^32 - theta_right < phase_q <= 2^32 - theta_left
   reverse       = phase_q[31]

A sample is x-active when its ``phase_q`` lies in one of the two windows.
``xy_line_end`` marks the first sample past the window, where past means
``phase_q > 2^32 - theta_left`` when ``phase_q[31]`` is 1 and
``phase_q >= theta_right`` otherwise.

The window is computed in the background and loaded with the shadows. The
search uses the cosine pipeline in the clocks that samples leave free, so no
sample waits. Its operands are the pending A and the pending C after the
joint centre rule, one cycle behind the register file. When they change, the
search starts over with its first probe at the next sample start. It makes
17 probes for each end, one every four sample starts, and is done from the
272nd cycle after its first probe. A change during a search starts it over.

Geometry shadows
----------------

``AMPLITUDE``, ``CENTRE``, ``PHASE_OFFSET`` and ``FRAME_LAG`` hold pending
values, already clamped to each register's range when written. The datapath
uses shadow copies, which load at the first mirror turnaround after
``frame_start``. A turnaround is a sample start at which bit 31 of
``phase_acc`` changes, corrections and realignments included.

``frame_start`` arms the load at the end of its cycle. The load happens at
the end of the cycle after a turnaround when it is armed and the window
search is done in that cycle, and it disarms the load unless a
``frame_start`` comes in the same cycle. A and C are taken from the search
operands with their window, and the offset and lag from the pending values
of that cycle. A load in a cycle in which the operands change takes the old
operands and the old window. If the search is not done, the load waits for
the next turnaround at which it is.

The sample started at the turnaround keeps the old geometry in every stage,
and the next sample uses the new. A ``line_done`` uses the lag shadow of its
own cycle. A core reset sets the shadows to the reset values and leaves the
load unarmed.

The search operands, and so the shadows, follow the joint centre rule. With
n = A - 426 and d = max(n - 1, 0), C is clamped to 424 - d .. 424 + d. Both line ends then
lie at least 2 px outside the picture (3 px for A > 426), so the mirror
always turns outside it and the turnaround is never shorter than at A = 426.
With the registers' own limits alone, A = 426 and C = 279 would end every
forward line at x = 705, and the right end of the window would not exist.

Slow axis
---------

v is the source row in tap coordinates, a signed fixed-point number with 22
fraction bits. Ly is the number of cycles between the last two
``line_done`` events whose line numbers follow each other (``LINE_PERIOD``).
vstep is written at the end of cycle L + 17 for a ``line_done`` in cycle L.
It is 16 bits wide, saturates at 65535 for Ly <= 128 and is 0 after reset.
vstep is written only for a ``line_done`` whose line follows the one before
it, and stays 0 until then. Ly saturates at 65535, and vstep is taken from
the saturated value.

.. code-block:: text

   vstep = floor(2^23 / Ly)

   on line_done of line k:
       v = ((k - 2) << 22) - (FRAME_LAG << 16)
   at each sample start:
       v = v + vstep
       while k < 479, v is held at most ((k - 1) << 22) - 1

   y-active  iff  -(1 << 21) <= v < (479 << 22) + (1 << 21)
   row = v >>> 22
   ty  = v[21:16]

A ``line_done`` takes priority over a sample start in the same cycle, and v
advances only while it is below row 479.5. The hold uses the line number of
the latest ``line_done``. Once v reaches (479 << 22) + (1 << 21)
(row 479.5), the frame's output ends, and y-active stays 0 until the next
``line_done`` of line 0. Reset leaves v at row 479.5, so y-active is 0 until
the first ``line_done`` of line 0. vstep advances v by one row per
input line (Ly/2 sample starts of 2^23 / Ly). The floor makes it up to 0.05%
short, and the next ``line_done`` corrects that.

Position outputs
----------------

For a sample started at edge c, ``pos_gen`` writes these fields at edge
c + 7 and holds them for two cycles. ``xy_sample`` is 1 in the first of
them. y-active, the row, ty and LOCKED are taken as they stand in cycle
c + 7.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Width
     - Meaning
   * - ``xy_sample``
     - 1
     - the fields below are valid
   * - ``xy_active``
     - 1
     - x-active, y-active and LOCKED
   * - ``xy_reverse``
     - 1
     - reversed line
   * - ``xy_column``
     - 11, signed
     - column, saturated to -1024 .. 1023
   * - ``xy_tx``
     - 6
     - x fraction
   * - ``xy_row``
     - 10, signed
     - row
   * - ``xy_ty``
     - 6
     - y fraction
   * - ``xy_line_end``
     - 1
     - first sample past the end of the line's x-active window, in either
       direction, whatever y-active, LOCKED and ``running`` are

``locked``, ``mirror_period`` and ``line_period`` go to the registers.


Frame lock
==========

The slow axis follows the input, not the mirror. At each ``line_done`` the
row ramp is set from the line number and the frame lag, and between lines it
advances one row per measured input line period. A mirror that runs fast or
slow against the input therefore moves no line.

A source line arrives when its last pair is written (``line_done``). It is
drawn when it first becomes the centre row (``row``). At the ``line_done`` of
line L, v = L - 2 - lag, where lag = ``FRAME_LAG`` / 64 input lines.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Event for line L
     - Input lines after arrival
     - With lag 0.5 to 1.5
   * - First read, as the bottom tap (v = L - 2)
     - lag
     - 0.5 to 1.5
   * - Drawn, as the centre row (v = L)
     - 2 + lag
     - 2.5 to 3.5
   * - Last read, as the top tap (v reaches L + 2)
     - 4 + lag
     - 4.5 to 5.5
   * - Slot rewritten by line L + 7
     - 6.19
     - 6 lines and the 0.19-line blanking

The lag register accepts 32 to 96 (0.5 to 1.5 lines). At the lower limit a
line is first read half a line after its complete flag is set. At the upper
limit every line is still drawn within 3.5 input lines of arrival, inside
the four allowed, and its slot is free at least 0.69 line (3000 clocks)
before line L + 7 overwrites it. When the input runs late, the hold on v
keeps the bottom tap on a complete line.


Video input and line buffer
===========================

Capture and pairing
-------------------

``vid_in`` captures the colours and syncs on rising edges of ``vid_clk``.
Syncs are active high. The line counter is cleared by a rising edge of
``vid_vsync`` and counts the lines in which ``vid_de`` is high, so
``vid_hsync`` is not used. Nothing is stored after reset until the first
rising edge of ``vid_vsync``. Lines 0 to 479 are stored and later lines of
the frame are ignored. The first pixel of a line with ``vid_de`` high is
column 0, and pixels beyond column 847 are ignored.

Pixels 2p and 2p + 1 form pair p (0 to 423). A pixel is
{R[7:0], G[7:0], B[7:0]} with R in bits 23 to 16. The pair's word holds
pixel 2p in bits 23 to 0 and pixel 2p + 1 in bits 47 to 24.

The pairs cross into ``clk`` through an asynchronous FIFO of 16 words with
5-bit Gray pointers, each through a ``cdc_sync``. A word is 70 bits: the pair
in bits 47 to 0, the pair index in bits 56 to 48, the line number in
bits 65 to 57, the buffer slot in bits 68 to 66 and, in bit 69, whether the
previous pair of the line arrived. The pixel side computes the slot and the
order bit, so that the writer does no arithmetic after the FIFO read. A pair that finds the FIFO full is dropped and sets
``FIFO_OVERFLOW``.

Line writer and slots
---------------------

Line k is written into slot k mod 7. Pair p of line k goes to bank
2 (k mod 7) + (p & 1) at address p >> 1. A write is granted at edge G when
the writer's request and the arbiter's ready are both high in the cycle
before G. The grant register loads at G, the falling-edge port registers at
G + 0.5, and the macro writes at G + 1.

Each slot has a line number and a complete flag. The flag clears, and the
line number changes to k, at the edge at which a word of line k for that
slot enters the writer's request register, at least one edge before its
grant. A fill that saw the flag set is therefore read before the slot is
overwritten. The flag sets at the grant of pair 423, and only when pairs 0
to 423 of the line arrived in order with no gap, no dropped pair and no
buffer clear. A video reset, a reset of the line buffer and a BIST run
clear every flag.

The writer reports two events, each high for one ``clk`` cycle after the
grant edge of its write. ``frame_start`` marks pair 0 of line 0.
``line_done`` marks pair 423 of line k and carries k, even for a damaged
line.

A pair is written into the FIFO at the ``vid_clk`` edge after the one that
samples its second pixel at the pins. Its write pointer reaches the ``clk``
side at the 1st or 2nd ``clk`` edge after that through the pointer
synchronizer, the word enters the request register two edges later, and it
is granted at the next edge unless fills take its bank, for at most 8
clocks (FIFO depth). The grant, and with it ``line_done``, ``frame_start``
and the complete flag, therefore comes at the 4th to the 13th ``clk`` edge
after the ``vid_clk`` edge that writes the pair into the FIFO.

Bank arbiter
------------

In each cycle and for each bank a fill wins and a write waits. The grant
and the bank's address multiplexer are registered in the cycle before the
access. The arbiter idles every bank in the cycle before and the cycle after
a change of ``A_BIST_EN``. While BIST runs, fills are ignored and FIFO words
are popped and dropped.

Fills and writes rarely meet on one bank. A fill reads only lines whose
complete flag is set, and the line being written has its flag clear.

Fill timing
-----------

``tile_fetch`` registers a fill request with a parity (even or odd pairs),
an address (the pair index shifted right by one) and one buffer slot for
each of the four window rows. The fill reads the four banks of that parity
at that address, one per window row.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - t
     - Request registered at ``tile_fetch``
   * - t + 1
     - Grant registered in ``lbuf_arb``
   * - t + 1.5
     - Falling-edge port registers beside each bank
   * - t + 2
     - SRAM clock edge
   * - t + 3
     - Capture registers beside each bank. The data stays until the next
       capture of that bank.
   * - t + 4
     - ``tile_cache`` registers the row select

The fill latency, from the request register to the capture register, is 3
edges. From the sample that asks for a pair to the cache it is 5 clocks.

A write uses the same path. A FIFO word is popped, its request is granted in
the cycle before its access, and the shared falling-edge write-data register
drives every bank's data input.

Slot lookahead
--------------

The cache holds four pairs and a window needs four columns, which span at
most three pairs. The fourth pair is the lookahead. On a forward line a slot
is freed when the window's left column leaves its pair, and the pair loaded
into it is needed when the right column reaches it, 3 pixels later.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Distance from freeing a slot to needing its new pair
     - 3 px
   * - Same, in pulses at the peak step (0.83 px)
     - 3.6 pulses, 7.2 clocks
   * - Fewest whole pulses, since the freeing sample may lie up to one step
       past the pair boundary
     - 3 pulses, 6 clocks
   * - Fill, from the sample's position to the cache
     - 5 clocks

A fill therefore lands at least one clock before its first reader. Reversed
lines work the same way from the other end.

FIFO depth
----------

A write waits only while fills take its bank. ``tile_fetch`` issues at most
one fill per clock, and its longest run of fills is a line-end preload of
four pairs followed by a row refill of four slots, 8 clocks. During 8 clocks
at most one new pair arrives.

The write side sees the read pointer through a synchronizer, about two words
late. The 16 words therefore cover a wait of (16 - 2) x 8.26 = 115 clocks,
fourteen times the longest run of fills.


Tile fetch and cache
====================

Residency
---------

Forward lines keep pairs p to p + 3 resident, where p is the lowest pair of
the window. Reversed lines keep p - 3 to p, where p is the highest pair. A
pair uses cache slot ``pair & 3``. Window columns run from ``column - 1`` to
``column + 2`` and are clamped to 0 .. 847, so pair indices are clamped to
0 .. 423.

Window rows
-----------

The window rows are ``row - 1`` to ``row + 2``, clamped to 0 .. 479. For a
window row r a fill reads slot r mod 7 when that slot holds line r and its
complete flag is set. Otherwise the fill reads the newest complete line,
the line completed last among those whose complete flag is still set, keeps
its normal timing and marks the row as substituted. When no line is complete the window row is black (zero), which
is a substitution too. An active sample drawn from a substituted row sets
``ROW_LATE``. The cache slots are refilled one at a time, so at the switch
to a substitute one sample can take some columns from the old row and some
from the substitute.

Row change at a source-line crossing
------------------------------------

v crosses a row boundary once per input line, at any point of a mirror line.
In the first fraction bin after the crossing (``ty`` = 0) the Catmull-Rom
weights of the top and bottom rows are both zero, so such a sample uses only
its centre row. That bin lasts Ly / 128 = 33.9 sample starts.

Each cache slot records the row for which it was filled. While ``ty`` is 0,
a slot filled for ``row - 1`` is read one row down. Its rows ``row - 1`` to
``row + 1`` are then in place, and only the bottom row is stale, which has a
zero weight. ``tile_fetch`` refills all four slots with the new window rows within 32 sample starts,
before ``ty`` leaves 0, so a row change costs no stall. The first bin lasts
32 sample starts only when Ly is at least 4096, so the input line period
must be at least 4096 ``clk`` cycles (992 ``vid_clk`` periods). A slot still filled
for the old row after the bin is not resident. Fills for new pairs go before
fills that only refresh rows.

A slot is also refilled when the buffer slot, black flag or substitution of
one of its rows changes. A row that stood in for an incomplete line is
therefore replaced once that line is complete.

Line end
--------

``xy_line_end`` starts the preload of the next line's first four pairs
(pairs 0 to 3 before a forward line, 423 down to 420 before a reversed
line). The preload completes within the turnaround, which is at least
268 clocks.

Missed pulses
-------------

An active sample whose window is not fully resident when it is read, because
a pair is stale or still pending, is a missed pulse. It adds one to
``MISSED_COUNT`` and sets ``STATUS.MISSED``. The sample is still drawn from
what the cache holds. With 4 lanes a sample's vertical stage can issue in
either clock of its pulse slot, so a window that becomes resident one clock
late is not a missed pulse. While no line is complete every window row is
black, and a window whose cache slots were all filled black is drawn
correctly, so it is not a missed pulse either.


Filter
======

Weights
-------

``coef_gen`` gives Catmull-Rom weights with a scale of 1024 for a fraction
t = n/64:

.. code-block:: text

   w0 = (-t^3 + 2t^2 - t) / 2
   w1 = (3t^3 - 5t^2 + 2) / 2
   w2 = (-3t^3 + 4t^2 + t) / 2
   w3 = (t^3 - t^2) / 2

   W[n][k] = round_half_away(1024 * w_k)     for k = 0, 2, 3
   W[n][1] = 1024 - W[n][0] - W[n][2] - W[n][3]

The weights are 12-bit signed and range from -76 to 1024. Each set sums to
1024. At n = 0 the set is (0, 1024, 0, 0). Wx comes from ``tx`` and Wy from
``ty``.

Vertical and horizontal passes
------------------------------

Rows 0 to 3 of the window are ``row - 1`` to ``row + 2``, and columns 0 to 3
are ``column - 1`` to ``column + 2``. For each column and colour, with p the
unsigned 8-bit pixel:

.. code-block:: text

   V  = sum over k of Wy[k] * p[k]
   V' = (V + 32) >>> 6                            14 bits, signed
   H  = sum over k of Wx[k] * V'[k]
   code = clamp((H + 2048) >>> 12, 0, 1023)

V' lies between -510 and 4590. A constant pixel value p gives code 4p.


Output
======

``las_out`` loads the codes and ``las_valid`` into the laser-code registers
on rising edges of ``clk_half``. ``las_valid`` is the sample's ``xy_active``.
An inactive sample gives codes of 0. While ``CTRL.OUT_EN`` is 0, the codes
and ``las_valid`` are 0. The codes and ``las_clk`` change on the same edge,
and the board captures them on the next rising edge of ``las_clk``.

Every data output has delay cells before its pad. The pads' rise and fall
asymmetry under OCV would otherwise leave hold against the launching edge
about 0.5 ns short at the fast corner. Setup keeps about 5 ns.


Memory BIST
===========

``mbist`` runs March C- on all 14 banks in parallel through the macros' BIST
ports, at 137.5 MHz in func mode. A run is started by writing 1 to
``BIST_CTRL.START`` and is ignored while one is busy.

.. code-block:: text

   up   (w0)
   up   (r0, w1)
   up   (r1, w0)
   down (r0, w1)
   down (r1, w0)
   up   (r0)

The march covers all 256 words of each macro, including the 44 that the
video does not use. It takes 10 operations per word, 2560 clocks, for each
data background. It runs first with solid zeros and then with a
checkerboard, in which bit i of word a holds the value xor ((i + a) mod 2).
The captured read data is compared in the bank, and any mismatch sets that
bank's ``BIST_FAIL`` flag.

Sequencing of A_BIST_EN
-----------------------

The macro forbids any access in the cycle before and after ``A_BIST_EN``
changes. The Liberty and Verilog models do not check this, so an assertion in
``lbuf_bank`` does, except while a reset is asserted. With s the ``clk`` edge
at which ``mbist`` takes the start:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Step
   * - s
     - BUSY rises and the arbiter is held. A fill registered from this edge
       on is not performed.
   * - s + 1
     - ``BIST_FAIL`` clears. No grant is registered from this edge on.
   * - s + 2
     - ``A_BIST_EN`` register rises (at the macro pins from s + 2.5)
   * - s + 3 to s + 5122
     - One march operation registered per edge, 5120 in all. Fills are
       ignored and video words are dropped.
   * - s + 5124
     - ``A_BIST_EN`` register falls and the hold is released
   * - s + 5125
     - BUSY falls, DONE rises and PASS is valid

A run takes 5125 cycles (37.3 us), far less than a 16.7 ms frame. Every bank
is idle at the macro clock edges before and after each change of
``A_BIST_EN``.

The run clears every line-complete flag, so after it the window rows fall
back to the newest complete line or to black, and ``ROW_LATE`` is set. The
output is correct again from the next input frame. Samples drawn from black
rows during and after the run are not missed pulses and do not count in
``MISSED_COUNT``.

``BIST_STATUS`` shows BUSY during the run and DONE after it. PASS is set when
DONE is set and no bank failed. ``BIST_FAIL`` holds the per-bank result of
the last run.


Resets
======

``rst_n`` resets every domain. It is asserted asynchronously and released
through a ``reset_sync`` in each domain. Two register bits reset parts of the
design alone. ``spi_cs_n`` resets the SPI shift state. In test mode every
synchronized reset is taken straight from ``rst_n``, so that no scan flop
drives a reset during shift.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Reset
     - Internal resets
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - all
     - Every flop in every domain, except the falling-edge port registers
       beside each macro, which copy reset registers at the next falling
       edge. A running BIST is aborted. The line buffer's contents are kept,
       except that an access in flight may be corrupted, and no line is
       complete.
     - 30 ns
   * - ``CTRL.VID_RESET``
     - ``rst_video_n``, ``rst_video_pix_n``
     - Capture registers, FIFO on both sides, line writer, line-complete
       flags
     - none beyond the SPI write that sets it
   * - ``CTRL.CORE_RESET``
     - ``rst_core_n``, ``rst_half_n``
     - ``pos_gen``, ``tile_fetch``, ``tile_cache``, ``coef_gen``, the
       filters, ``las_out``, the pulse divider, the geometry shadows
     - none beyond the SPI write that sets it
   * - ``spi_cs_n`` high
     - none
     - SPI bit counter and shift state only
     - 1 ``spi_sck`` period (50 ns)

Every reset is asserted asynchronously, so it clears its flops without a
running clock, and no pipeline or handshake needs a longer pulse. The 30 ns
minimum of ``rst_n`` is a margin for the pad and the reset tree, not a count
of clock edges. The soft resets last from the SPI write that
sets the bit to the one that clears it, at least one 32-bit frame (1.6 us).

While the logic behind a port is in reset the port accepts no transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Port
     - Closed while
     - Behaviour
   * - Video input
     - ``rst_n``, ``VID_RESET``
     - Nothing is captured or written. After the release no line is stored
       until the next rising edge of ``vid_vsync``. A ``vid_vsync`` that is
       high when the video input leaves reset counts as a rising edge.
   * - ``mir_sync``
     - ``rst_n``, ``CORE_RESET``
     - Edges are ignored. After the release the lock starts again from the
       1st edge. A ``mir_sync`` that is high when the core leaves reset
       counts as a rising edge at the release.
   * - Laser output
     - ``rst_n``, ``CORE_RESET``
     - Codes and ``las_valid`` are 0. ``las_clk`` stops low, because the
       divider is held.
   * - SPI
     - ``rst_n``, and until the ``clk`` domain has left reset
     - A frame during ``rst_n`` is ignored. A frame that completes while
       the register file is in reset writes nothing and reads 0.

The register file is not touched by the soft resets, so SPI works while
either is set.

Release
-------

After ``rst_n`` rises, each domain leaves reset two edges of its own clock
later. The pulse divider starts with the core. ``las_clk`` first rises at
the 3rd ``clk`` edge after ``rst_n`` rises, or after the write that clears
``CORE_RESET`` takes effect, and the laser-code registers leave reset two
``clk_half`` edges after that. The video input combines its
two resets in a second pair of synchronizers, so each side leaves reset two
edges of its own clock after both ``rst_video_n`` and ``rst_video_pix_n``
have been released. The capture registers therefore take their first value
on the 5th ``vid_clk`` edge after the release, and with ``vid_clk`` stopped
the ``clk`` side stays in reset. The SPI holding registers leave reset two
``spi_sck`` edges after ``rst_n``. They load at edges 8 and 32 of a frame,
so the first frame after reset is complete. The SPI shift state is reset
asynchronously by ``rst_n`` and by ``spi_cs_n``, so a frame never waits for
``spi_sck`` edges to release it.

``spi_cs_n`` clears only the bit counter and the shift state. A frame's
address, data and request are held in registers that only ``rst_n`` clears,
until ``clk`` has taken them. Raising ``spi_cs_n`` right after the 32nd bit
cannot lose the write.

The ``spi_sck`` side can leave reset while ``clk`` is stopped and the
``clk`` side is still in reset. The request toggle's synchronizer is
cleared by ``rst_n`` alone, so it samples the toggle while the ``clk`` side
is still in reset. For its first two edges after reset the ``clk`` side takes
the synchronized toggle as it stands, without a request, and acknowledges it,
so the two ends of the handshake agree. A frame whose edge 32 (a write) or
edge 8 (a read) comes before the ``clk`` edge at which the ``clk`` side leaves
reset is therefore not carried out, and one whose edge comes after it is.

After a core reset the output stays dark until the lock is regained, four
mirror periods after the 1st ``mir_sync`` edge. The geometry shadows hold
the reset values until the first turnaround after the next frame start.

An asynchronous reset during a BIST run can change ``A_BIST_EN`` next to an
access. The bank contents are then undefined until video rewrites them, and
the BIST result is lost. The assertion on ``A_BIST_EN`` does not apply while
a reset is asserted.


Test
====

Scan
----

The flow inserts 24 scan chains of mux-D flops. Each chain enters at the
core side of a video input pad and leaves through the test multiplexer in
``las_out`` onto a laser output pad. Only bits 9 to 2 of the laser codes are
switched to the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain i
     - Scan in
     - Scan out (``scan_out[i]``)
   * - 0 to 7
     - ``vid_r[i]``
     - ``las_r[i + 2]``
   * - 8 to 15
     - ``vid_g[i - 8]``
     - ``las_g[i - 6]``
   * - 16 to 23
     - ``vid_b[i - 16]``
     - ``las_b[i - 14]``

In test mode every clock multiplexer selects ``clk`` and every synchronized
reset is bypassed to ``rst_n``. Falling-edge flops are placed at the head of
their chains, and no chain ends on the first stage of a synchronizer.

The clock gates behave as follows in the two test modes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 12 28

   * - Gates
     - Test enable
     - Enable
     - shift
     - capture
   * - 122 inferred
     - ``scan_en``
     - shared load enable of the group
     - open
     - follow their enable
   * - 14 bank gates
     - tied low
     - ``A_MEN`` or ``A_BIST_MEN`` port register, and not ``scan_en``
     - closed
     - follow their enable

In shift the inferred gates pass every edge to the chains behind them. The
bank gates stay closed, so no SRAM sees an edge at ``A_CLK`` or
``A_BIST_CLK`` whatever bits its port registers hold. A bank gate drives
only its macro's two clock pins, so closing it cuts no chain.

In capture a gated register takes the capture edge only when its gate's
enable, computed from the loaded state, is high, and otherwise holds. The
enable cone of each inferred gate can therefore be observed in the chains. A
bank gate's clock reaches only its macro, and no scan flop captures the
macro's result, so the bank gates' enables are not observed.

A bank whose ``A_MEN`` or ``A_BIST_MEN`` port register holds 1 at the capture
edge clocks its macro once, with a read, a write or a BIST access as the port
registers say. The port registers, ``A_BIST_EN`` among them, are falling-edge
flops. They take new values half a cycle (20 ns) before the capture edge, and
the falling half of the next shift cycle changes them again. The access can
therefore fall in the cycle before or after a change of ``A_BIST_EN``, which
the macro forbids (Sequencing of A_BIST_EN). The design accepts this, because
the SRAM contents and read data are not needed after scan and no scan flop
captures the read data before the next shift edge. The SRAM contents are
undefined after a scan test, and memory BIST covers the macros. The pattern
rule that keeps every bank idle at the capture edge, and the tester's timing
of ``scan_en``, are given in the Serenje-PXR interface under Test pins.

Shift runs at 25 MHz. The capture mode is timed like the other two modes, at
every corner, and hold is repaired in it after the tree and in the closure
stage. The capture constraints time every gate's enable path at the 40 ns
period. During shift the tester holds ``rst_n`` high, and ``spi_cs_n`` may
take any value, since test mode selects the SPI target.


Pad ring
========

The ring has 89 pads: 69 signal pads and 20 supply pads. Inputs use
``sg13g2_IOPadIn``. Every east output, ``las_clk`` included, uses
``sg13g2_IOPadOut30mA``, and ``spi_miso`` uses ``sg13g2_IOPadOut4mA``.
Supplies use ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` on the nets VDD, VSS, IOVDD
and IOVSS.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 14 28

   * - Side
     - Signal pads
     - VDD, VSS
     - IOVDD, IOVSS
     - Total
     - Clock pad in the group
   * - West
     - 28 video
     - 3, 3
     - 1, 1
     - 36
     - ``vid_clk``
   * - East
     - 32 laser
     - none
     - 2, 2
     - 36
     - ``las_clk``
   * - North
     - 5 control and test
     - 1, 1
     - 1, 1
     - 9
     - ``clk``
   * - South
     - 4 SPI
     - 1, 1
     - 1, 1
     - 8
     - ``spi_sck``

The east row carries two I/O supply pairs for its 32 outputs, which switch
10 pF each. One pair would carry about 750 mA at the fast corner. The five
core VDD and five VSS pads feed the grid.

Pad order
---------

Pads run bottom to top on the west and east sides and left to right on the
north and south. Each interface's signal pads sit in the middle of their side
with the clock pad in the middle of the group. An I/O filler separates each
supply pad from its neighbours.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Order
   * - West
     - vdd_west_0, vss_west_0, iovss_west_0, vdd_west_1, vid_b_0 .. vid_b_7,
       vid_g_0 .. vid_g_5, vid_clk, vid_g_6, vid_g_7, vid_r_0 .. vid_r_7,
       vid_hsync, vid_vsync, vid_de, vss_west_1, iovdd_west_0, vdd_west_2,
       vss_west_2
   * - East
     - iovdd_east_0, iovss_east_0, las_b_0 .. las_b_9, las_g_0 .. las_g_5,
       las_clk, las_g_6 .. las_g_9, las_r_0 .. las_r_9, las_valid,
       iovdd_east_1, iovss_east_1
   * - North
     - vdd_north_0, iovss_north_0, test_mode, rst_n, clk, mir_sync, scan_en,
       iovdd_north_0, vss_north_0
   * - South
     - vdd_south_0, iovss_south_0, spi_cs_n, spi_sck, spi_mosi, spi_miso,
       iovdd_south_0, vss_south_0

Signal pads are named ``u_pad_<port>`` for a scalar and
``u_pad_<port>_<bit>`` for a bus bit (``u_pad_vid_r_3``). Supply pads are
named ``u_pad_<kind>_<side>_<n>`` with kind vdd, vss, iovdd or iovss and n
counted from 0 along the side (``u_pad_iovss_east_1``).


Floorplan
=========

Die
---

Pads are 80 um wide and 180 um deep, behind 70 um bond pads and a 70 um
seal-ring offset, so the ring takes 320 um from each die edge. The west and
east rows set the height. 36 pads of 80 um are 2880 um, and the ten I/O
fillers beside the west supply pads add about 100 um. With the two 320 um
ring depths the die is at least 3.62 mm tall. It is planned at 3.7 mm, which
leaves a 3.0 mm core inside the core ring.

Utilization is the area of the standard cells and macros divided by the
core area. It starts at 52%. The 14 macros are 596.48 x 118.78 um, 0.99 mm2
together. The planned 33,000 cells are estimated at 0.55 to 0.65 mm2. The
core is then (0.60 + 0.99) / 0.52 = 3.06 mm2, about 1,020 um wide under a
3,000 um core, and the die is about 1.7 x 3.7 mm. The outline is fixed at
RTL freeze from the synthesized netlist.

Macro column
------------

The macros form one column of 14 horizontal strips in the west half of the
core, with 200 um of rows west of it. They are flipped in pairs (R0 and MX), so that two pin edges face each
of 7 channels and the backs of neighbouring pairs abut with only the gap that
the grid needs. The halo on a pin edge is at most 10 um, and each channel
keeps 50 um of rows (13 rows of 3.78 um).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Height
   * - 14 macros of 118.78 um
     - 1663 um
   * - 7 channels of 50 um rows and two 10 um halos
     - 490 um
   * - Column
     - about 2150 um, centred in the 3000 um core

A channel serves two banks. It holds their falling-edge port registers,
their 48-bit capture registers, their BIST compare and two spare-cell
groups. That is about 150 scan flops of 69 um2, some 10,000 um2, which fills
a third of the channel's 30,000 um2 of rows and leaves the rest for the
compare logic, buffers and spare cells. Its 96 read bits leave eastward
and the 48-bit write bus arrives from the west. Metal3 and Metal5 give
about 119 horizontal tracks each in 50 um, which carries these buses beside
the control and clock nets. With the stock 40 um halo no rows would remain.

Placement
---------

``vid_in`` sits against the west edge near the video pads, and its write
data fans out along the west side of the column into the channels. The rows
west of the column are 200 um wide because the video FIFO (1,120 registers
and a 16-to-1 read multiplexer on 70 bits, about 0.2 mm2 placed) needs a
compact block there. In a 60 um strip it spread over 2.5 mm, and its read
path into the line writer missed setup by 5.4 ns at global route. The read
data converges on ``tile_cache``, placed east of the column at its vertical
centre. The filter lanes, ``hfilt`` and ``las_out`` lie between it and the
laser pads. ``pos_gen`` and ``coef_gen`` sit beside ``tile_cache``.
``spi_regs`` and ``mbist`` use the free space south and north of the
column, about 420 um at each end.

Power grid
----------

The core ring and straps are on TopMetal1 and TopMetal2 and are fed from the
5 VDD and 5 VSS pads. Metal1 carries the rails. Metal5 straps cross each
macro's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
Signals use Metal1 to Metal5.

The static drop is limited to 2% per rail at 1.25 times the workload's
power. Static drop is linear in current, so the limit at the workload's power
is 1.6%. The workload is a Nyquist checkerboard at the full pulse rate with
continuous writes. The DC current density stays under 70% of the LEF limit
at the same load.

Decap fills at least 4% of the row area. Spare-cell groups lie within
150 um of every flop and make up about 1.5% of the instances.


Layout
======

Decap and spare cells
---------------------

``sg13g2_decap_8`` cells are placed along every row at the floorplan, one
every 84 um, with each row offset by a quarter spacing. They fill 4.1% of
the row area and are fixed before placement, so they are in place before
detailed routing. The gaps left after routing take plain fill cells only,
since decap cells there break the kit's Metal1 spacing.

The floorplan reserves a room two rows high and 16.3 um wide for each
spare-cell group: two in each channel between SRAM pairs, one beside the
column at each channel's height, and a grid of 212 um pitch over the rest of
the core. After detailed placement each room gets one group of nine cells:
a ``sg13g2_dfrbpq_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, a
``sg13g2_inv_1``, a ``sg13g2_mux2_1`` and two ``sg13g2_tielo``. Every input
is tied low, with at most eight loads on a tie cell, and the outputs are
left open, so a metal-only change can reconnect them. The cells are named
``spare_<group>_<role>``. Release 1.1 used three gates of each of the 14
groups in the channels for its bank clock gates, and the revision uses none.
``scripts/check_spares.tcl`` measures the reach and writes the spare-cell
map.

Clock trees
-----------

Every register and SRAM clock pin sits on one of four trees. ``clk`` enters
at the north pad and feeds the core logic, the clock gates and, through the
test multiplexers, the other three trees in test mode. ``vid_clk`` (west
pad) and ``spi_sck`` (south pad) pass their multiplexers in func mode, and
``clk_half`` leaves the divider flop through its own multiplexer. The
multiplexers are ``sg13g2_mux2_2`` cells behind the ``clock_mux`` wrapper.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Tree
     - Sinks
     - Root
   * - ``clk``
     - 5,767 registers and 28 SRAM pins
     - ``u_pad_clk``, then its buffers and the tree builder's trunk
   * - ``vid_clk``
     - 1,227 registers
     - output of ``u_vid_clk_mux``
   * - ``spi_sck``
     - 66 registers
     - output of ``u_spi_sck_mux``
   * - ``clk_half``
     - 33 registers and the ``las_clk`` pad
     - output of ``u_clk_half_mux``

Each SRAM has two clock pins (``A_CLK`` and ``A_BIST_CLK``), both behind its
bank's clock gate.

Distribution of clk
~~~~~~~~~~~~~~~~~~~

The ``clk`` pad drives a buffer at the core's north edge below it, and
repeaters at most 700 um apart (``CLOCK_PAD_BUFFER_SPACING``) carry the net
on a straight line to the centre of the tree's loads
(``flow/pad_clock_buffers.tcl``, all ``sg13g2_buf_16``). The tree builder
puts its trunk and root buffers below the last of them.

``CLOCK_PLAN=1`` builds a planned distribution instead
(``flow/rev2/clock_plan.tcl``): a trunk of two buffers to a root beside the
macro column at the height of the load centroid, a branch for each side and
half, a tap for each channel between SRAM pairs and for each group of at most
320 loads elsewhere, test taps for the test multiplexers, and clones of
clock gates whose registers spread over more than 400 um. It was judged at
the tree stage and at global route only (runs/clock_plan.rst), and its
detailed routing did not converge, so the revision is built with the
distribution above.

Clock gating
~~~~~~~~~~~~

Synthesis puts a ``sg13g2_slgcp_1`` in front of every group of at least 8
registers that share a load enable (122 gates) and connects its test enable to
``scan_en``, so the gate is open in shift and follows its enable in capture.
Each bank adds its own gate through the ``clock_gate`` wrapper, with its test
enable tied low. Its enable is the OR of the ``A_MEN`` and ``A_BIST_MEN`` port
registers and NOT ``scan_en``, so the gate is closed for the whole of shift
and follows the functional enable in capture and func. Synthesis leaves the
bank gates' test enables alone, the floorplan gives each its own tie cell,
and the placement step puts the gate in its channel right at the macro's clock
pins, which lie at the middle of the pin edge, with its tie cell beside it.

This is the function of release 1.1 written into the RTL, for design review
C3, E6 and E9. Release 1.0 took ``test_mode`` as the test enable of every
gate, and release 1.1 changed that by an ECO on the release 1.0 database: the
inferred gates' test pins moved to ``scan_en`` in metal, and two
``sg13g2_nor2_1`` beside each bank gate made its enable, while the
synthesized NAND2B that had made the OR stayed with its output open (E6) and
the bank gate's test enable hung on a spare group's tie net, 120 to 132 um
long (E9). The revision has neither: the enable is synthesized as one cone,
and the tie net is a few microns long.

The group size is set by the power that a gate saves. In the
second full pass (instance power at the Nyquist workload) a register behind a
small gate drew 0.1 to 0.7 uW and a register clocked on every edge about
4 uW, while a gate drew 2.3 uW (median). A gate on 8 registers therefore saves
24 to 29 uW, and the 75 gates on fewer than 32 registers save 3.1 to 3.7 mW
together, against the chip's 97 mW. Removing the small gates would put 990
enable multiplexers (18,000 um2) into the data paths, so the gates stay.

Tree building
~~~~~~~~~~~~~

The tree builder clusters at most 8 sinks within 60 um and puts buffers at
most 200 um apart, with ``sg13g2_buf_16`` throughout. The kit's Liberty
allows a fanout of 8 on clock nets too, so no tree net drives more than 8
inputs. The builder balances each gate's own subtree, but not the subtrees of
different gates against each other or against the ungated registers. On the
second pass's tree (slow corner, placement estimates with the wire values of
``flow/layer_rc.tcl``) the ``clk`` sinks on the rising edge arrived between
2.17 and 3.02 ns. Groups behind small gates arrived early, and those behind
the gates on 210 and 465 registers, whose subtrees are five levels deep,
arrived late.

Balance
~~~~~~~

``flow/clock_balance.tcl`` runs right after the tree, before any timing
repair, at the slow corner with placement estimates. For each tree it takes
the 97th percentile of the sink latencies as the target. It then walks the
tree from the root, and where the latest sink below a buffer, gate or sink
input is early by at least three quarters of a step, it puts that many
``sg13g2_buf_4`` cells (0.128 ns each at the slow corner) in front of it. A
branch padded so carries its delay down, so that its own early sub-branches
are padded in the same pass. Three passes correct for the loads that the new
buffers change. The latest 3% of sinks set no target, since padding every
other sink up to them would cost more buffers than it saves skew. A padding
buffer drives one input, so its slew stays well under the clock pin limit.

On the second pass's tree this brought the rising-edge ``clk`` sinks to
2.93 to 3.12 ns (skew 0.19 ns, against 0.85) with 393 buffers, the
``vid_clk`` sinks to a skew of 0.16 ns with 314 and the ``spi_sck`` sinks to
0.10 ns with 3. A gate padded at its clock input gives its enable path the
same extra time. The routed design is measured by
``scripts/clock_report.tcl`` with the extracted parasitics. The aim is a
``clk`` skew of 0.3 ns or less at the slow corner in func mode. Registers on
the falling edge are counted from that edge, so the pad's duty-cycle
distortion (0.55 ns at slow) is not tree skew, and the
report gives the two edges apart.

Test clock taps
~~~~~~~~~~~~~~~

In shift and capture each multiplexer passes ``clk`` into the tree of
``vid_clk``, ``spi_sck`` or ``clk_half``, so those registers arrive at the
latency of the point where ``clk`` enters plus that of the tree below. The
port budgets allow 3% of the 40 ns period (1.2 ns) between a port register
and the ``clk`` mean. After the balance, the ``clk`` input of each
multiplexer is moved up the ``clk`` tree to the last buffer whose arrival
leaves room for the tree below, and padded from there, so that the tree lands
on the ``clk`` target. On the second pass's tree the ``vid_clk`` tree takes
2.64 ns, so its multiplexer takes ``clk`` from the pad's own net (0.44 ns),
and in shift the rising-edge sinks then arrived between 2.68 and 3.23 ns.
The second pass's sign-off had found its ``vid_clk`` registers 2.03 ns after
the ``clk`` mean in shift.

After the tree the functional constraints are read again with
``clock_tree_built`` set, so that the pad's duty-cycle loss is no longer
added to the half-cycle paths.

Timing repair after the tree
----------------------------

The repair runs in several sessions, because OpenSTA keeps one set of
constraints a session and because a divided clock mixes the corners'
latencies when both corners are loaded.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Session
     - Corners
     - Repairs
   * - func, after the tree
     - slow and fast
     - setup, then hold with 0.08 ns margin, leaving out hold into
       ``clk_half`` and both checks at the laser pads
   * - func
     - fast alone
     - hold, including the laser pads and ``clk_half``
   * - shift
     - slow and fast
     - hold on the scan paths
   * - capture
     - slow alone
     - slew, load and fanout, with ``scan_en`` timed within the tester's
       window, so that its tree is repaired too
   * - capture
     - slow and fast
     - hold between the func domains, which share ``clk`` in test mode,
       and from ``scan_en`` within its window

Two ``sg13g2_dlygate4sd3_1`` cells sit ahead of each of the 31 laser data
pads. They hold the codes against the ``las_clk`` edge that launched them,
and leave several ns of setup to the next edge. ``make laser-timing`` reads
these paths one corner at a time.

The routed database then passes a closure stage (``make eco``). It repairs
only by moves that keep the routed nets: cells sized in place for setup in
func at the slow corner, then hold buffers placed beside their sinks in func
at the fast corner and, in the last session, in shift and capture together
at both corners (the two test modes differ only in ``scan_en``). Only the last
session may add cells, because each session loads the routing guides of every
net. A routing session then routes again the nets whose pins changed, repairs
antennas in rounds until none is left, and puts the fill back. Before and
after the stage every mode is timed at the slow and fast corners on extracted
parasitics, and the stage fails when any of its 36 figures (worst and total
setup and hold slack, slew and load misses) is worse than the input's.


Routing
-------

Signals are routed on Metal2 to Metal5, with pin access on Metal1. The
global router plans Metal2 at 80% of its tracks and Metal3 to Metal5 at
95%. Larger reductions left the gcells at the pads' core-side pins and at
the east edge of the macro column with no capacity at all.

Seal ring and fill
------------------

The flow's GDS has no seal ring and no density fill. ``scripts/finish_gds.py``
adds both in ``pxr_chip`` itself, with no cell above it. The seal ring is the
kit's ``sealring`` cell, made by the kit's seal-ring script on the die
outline. That script gives its width to the cell's height, so the two are
passed swapped. The ring lies 25 to 36.4 um inside the die edge, and the
step stops with an error if any shape of the design comes within 5 um of it.

Fill is drawn as plain boxes on the kit's filler datatype (22), at least
5 um inside the ring. Activ and GatPoly fill stay 1.5 um outside every cell
outline, since no device layer may lie over a cell. Each Activ site is
crossed by a GatPoly box, like a dummy gate. Metal fill keeps 1 um from any
wire (3.1 um on TopMetal1 and TopMetal2), and no metal fill enters a cell on
a layer that the cell draws, so the SRAMs keep Metal1 to Metal4 free and the
pads every metal. The die is cut into 100 um tiles, and each tile is filled
only up to 45% on each metal, or 50% on Activ, so that no window can pass
the kit's maximum through fill alone.
