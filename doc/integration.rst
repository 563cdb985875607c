=======================
Serenje-PXR integration
=======================

``pxr_chip`` is a complete die in IHP SG13G2: the 89-pad ring, the seal ring
and density fill around the resampler core, 1827 x 3705 um. This guide tells
you how to supply, clock, reset and program it on the board, how to run its
test modes and memory BIST, and which figures of the present database are
still open or rest on an estimate. The pads and their bond pad coordinates
are listed in the Serenje-PXR pinout, the spare cells for a metal-only change
are described in Spare cells, and the ports and registers are specified in
the Serenje-PXR interface.

This guide describes release 1.1 (commit 37a0519): the release 1.0
database (commit c9bbcce) with the first ECO, which changes the clock
gates' test enables (Test mode, below) by two new gates per SRAM bank and
reconnection. The design is not signed off: the sign-off verdict is open on
one item, the routing check's count of the signal ports on the bond pads,
which the project lists as a fault of the check. The figures below come
from the release 1.1 run, a ``make signoff`` from a clean checkout of that
commit, and from its sign-off on the ECO's database: the power and IR
drop figures, read again there, equal release 1.0's to the digits shown,
and the interface timing figures are the constraints', which the ECO does
not change. The hand-off views of release 1.1 are written by
``make eco1-handoff`` into ``build/handoff_eco1`` from the ECO's database;
``make handoff`` writes those of release 1.0.

Releases 1.0 and 1.1 carry four faults that the second base-layer revision
(``pxr_chip_rev2``, not yet released) mends. An SPI write that completes
while ``clk`` is stopped in reset is carried out once ``clk`` runs. At a
frame wrap a window row that needs a stand-in is drawn black until the new
line 0 is done. Samples drawn from black rows after a BIST run count as
missed pulses. Their constraints time ``spi_cs_n`` and ``spi_mosi`` from
the rising edge of ``spi_sck``, so their setup figures are 25 ns too kind.
Where the revision differs for the board or the tester, this guide says so.

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the
closure stage's final database. ``make check-handoff`` opens each of them
with the installed tools, and holds each Liberty file's clock-to-output
delays against the netlist timed with that corner's SPEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``pxr_chip.gds``
     - Layout with pad ring, bond pads, seal ring and fill, one top cell
   * - ``pxr_chip.lef``
     - Abstract: die outline, a pin on each signal bond pad and the supply
       pins on the TopMetal2 straps, every layer from Metal1 to TopMetal2
       blocked from 70 um inside the die edge
   * - ``pxr_chip.v``
     - Flat netlist of every cell with a signal pin, antenna diodes and bond
       pads included, so that it matches the SPEF
   * - ``pxr_chip_slow.lib``, ``pxr_chip_typ.lib``, ``pxr_chip_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C
   * - ``pxr_chip_slow.spef``, ``pxr_chip_typ.spef``, ``pxr_chip_fast.spef``
     - Extracted parasitics of each corner
   * - ``pxr_chip_func.sdc``, ``pxr_chip_shift.sdc``, ``pxr_chip_capture.sdc``
     - Constraints of the three modes

Each Liberty file is written by a session that loads only that corner's cell,
pad and SRAM views. Its wire delays come from the nominal extraction at every
corner. The parasitics are extracted as the sign-off timing extracts them:
OpenRCX with the kit's rule set and the technology LEF's via resistances, with
the capacitance scaled by 1.12 at slow and 0.88 at fast and the resistance
left as extracted.

When you time the netlist after the clock tree, set the Tcl variable
``::clock_tree_built`` to 1 before you read ``pxr_chip_func.sdc``. Left at
its default of 0, the file adds the clk pad's duty-cycle loss (0.55 ns) to
the half-cycle paths, which applies only to an ideal clock.

Supplies and pads
=================

The core runs from VDD at 1.2 V (1.08 V to 1.32 V across the corners) and
the pad ring from IOVDD at 3.3 V (3.0 V to 3.6 V in the kit's pad views).
Every supply pad is separated from its neighbours by an I/O filler.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Signal pads
   * - West
     - 3
     - 3
     - 1
     - 1
     - 28 video inputs
   * - East
     - none
     - none
     - 2
     - 2
     - 32 laser outputs
   * - North
     - 1
     - 1
     - 1
     - 1
     - clock, reset, mirror sync, test
   * - South
     - 1
     - 1
     - 1
     - 1
     - SPI

The five VDD and five VSS pads feed the core ring and the straps on
TopMetal1 and TopMetal2. The east row has two I/O supply pairs because its 32
outputs switch 10 pF each on the same edge, which would draw about 750 mA
through one pair at the fast corner.

Workload current
----------------

The release run computed the power at the typical corner with the
activity of the bench's workload: a Nyquist checkerboard at the full pulse
rate with continuous buffer writes, which drew 500 samples per 1000 clocks
and missed no pulse.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Rail or part
     - Figure
     - Source
   * - Whole chip
     - 102.1 mW
     - power analysis
   * - Core cells on VDD and VSS
     - 57.2 mW, 47.7 mA
     - whole chip less pads and SRAMs, at 1.2 V
   * - Pad cells
     - 44.8 mW
     - power analysis, not split by rail
   * - SRAM macros (14)
     - 0.017 mW
     - power analysis, kit's typical view
   * - Static drop at that power
     - 0.53% (VDD), 0.45% (VSS)
     - sign-off ``ir``
   * - Static drop at 1.25 times that power
     - 0.67%
     - own check
   * - Worst DC current density at 1.25 times that power
     - 58.5% of the allowed 70% of the LEF limit, on Metal1
     - own check

IOVDD was not analysed. The east loads alone set a bound. A 10 pF load at
3.3 V takes 109 pJ per full cycle, so ``las_clk`` (68.75 MHz) draws 2.3 mA
and a code output that changes on every sample draws at most 1.1 mA. All 31
data outputs together draw at most 35 mA. This is an estimate from the board
load, not a figure of any run.

The project has not sized the board decoupling. Size it for the core current
above and for the simultaneous edges of the 32 east outputs. On the die,
decap cells cover 4.02% of the row area (88,626 um2).

Clocks and reset
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Pin
     - Frequency
     - What the constraints assume
   * - ``clk``
     - 137.5 MHz
     - Duty cycle 45% to 55% at the pin, 0.12 ns input transition. 25 MHz
       in shift and capture. Below 137.5 MHz in func mode the line buffer
       can fall behind the video, which drops pairs and sets
       ``FIFO_OVERFLOW``.
   * - ``vid_clk``
     - 33.3 MHz
     - 0.5 ns input transition, asynchronous to ``clk``
   * - ``spi_sck``
     - up to 20 MHz
     - 0.5 ns input transition, asynchronous to ``clk``, idles low
   * - ``las_clk``
     - 68.75 MHz
     - Output, half of ``clk``, 10 pF board load

Bring the chip up in this order:

1. Apply VDD and IOVDD with ``rst_n``, ``test_mode`` and ``scan_en`` low.
   The project sets no order between the two supplies.
2. Start ``clk`` and ``vid_clk``. No clock needs to run while ``rst_n`` is
   low, but the video input leaves reset only on ``vid_clk`` edges, and its
   ``clk`` side stays in reset while ``vid_clk`` is stopped.
3. Hold ``rst_n`` low for at least 30 ns, then release it. Each domain
   leaves reset two edges of its own clock later. ``las_clk`` first rises
   at the 3rd ``clk`` edge after ``rst_n`` rises, and the laser-code
   registers leave reset two ``clk_half`` edges after it.
4. Program the registers over SPI (below) and start ``mir_sync``. Keep each
   of its levels at least 15 ns long, its period within 8192 to 32767
   ``clk`` cycles (4.2 kHz to 16.8 kHz), and the jitter of its rising edge
   within about one ``clk`` period.

``rst_n`` is asserted asynchronously and released through a synchronizer in
each domain, so it has no timing relation to any clock. ``mir_sync`` is
synchronized too. ``CTRL.VID_RESET`` and ``CTRL.CORE_RESET`` reset the video
input and the core datapath alone, and SPI keeps working while either is
set.

Video input and laser output
============================

The chip samples the video pins on rising edges of ``vid_clk``. At the pins,
data, syncs and ``vid_de`` must change between 2 ns and 12 ns after the
rising edge. A line is taken from ``vid_de``, and ``vid_hsync`` is not used.

``las_r``, ``las_g``, ``las_b`` and ``las_valid`` leave the chip on the same
``clk_half`` edge as ``las_clk``, and you capture them on the next rising
edge of ``las_clk``. At the chip's pins every code is valid at least 6.5 ns
before that edge and holds at least 0 ns after it, with 10 pF on every east
output. A different board load changes both edges and must be timed again
from the netlist and SPEF. Each data output has two delay cells before its
pad to hold against the launching edge at the fast corner, and setup keeps
about 5 ns.

``spi_miso`` is constrained at 1 pF.

SPI access
==========

The target works in SPI mode 0 with 32-bit frames, most significant bit
first: a read bit (1 for a read), a 7-bit address, 8 turnaround bits and 16
data bits. ``spi_sck`` runs at up to 20 MHz. Change ``spi_mosi`` and
``spi_cs_n`` 0 ns to 20 ns after a falling edge of ``spi_sck``, lower
``spi_cs_n`` at least 5 ns before the first rising edge, raise it at least
10 ns after the 32nd, and keep it high at least 50 ns between frames. The
chip changes ``spi_miso`` on rising edges, at least 20 ns before the rising
edge that samples it. A read issued before the ``clk`` domain has left reset
returns 0.

A typical bring-up is:

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 58

   * - Step
     - Register
     - Access
     - Value and purpose
   * - 1
     - ``ID`` (0x00)
     - read
     - 0x5058, the chip answers
   * - 2
     - ``CONFIG`` (0x01)
     - read
     - 0x0102, version 1 with 2 vertical lanes
   * - 3
     - ``AMPLITUDE`` (0x08), ``CENTRE`` (0x09), ``PHASE_OFFSET`` (0x0A),
       ``FRAME_LAG`` (0x0B)
     - write
     - Only where the reset values (512, 424, 0x2D65, 64) do not fit the
       mirror. They are taken at the first turnaround after the next input
       frame starts.
   * - 4
     - ``STATUS`` (0x0C)
     - read
     - Wait for LOCKED (bit 0), which rises at the 5th rising edge of
       ``mir_sync`` after reset.
   * - 5
     - ``STATUS`` (0x0C)
     - write 0x000E
     - Clear ROW_LATE, FIFO_OVERFLOW and MISSED.
   * - 6
     - ``CTRL`` (0x02)
     - write 0x0001
     - OUT_EN, the laser outputs carry the samples.

While LOCKED is 0 every code and ``las_valid`` are 0. ``MIRROR_PERIOD``
(0x0E) and ``LINE_PERIOD`` (0x0F) show the measured mirror and input line
periods in ``clk`` cycles, and ``MISSED_COUNT`` (0x0D) counts missed pulses.

Test mode
=========

With ``test_mode`` at 1 every internal clock is taken from ``clk``, every
internal reset from ``rst_n``, and the SPI target is selected whatever
``spi_cs_n`` is. The flow inserts 24 scan chains of mux-D flops, 7,093 flops
in all.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - shift
     - 1
     - 1
     - Chains shift on ``clk`` at up to 25 MHz. Chain i enters on
       ``vid_r[i]``, ``vid_g[i - 8]`` or ``vid_b[i - 16]`` and leaves on
       ``las_r[i + 2]``, ``las_g[i - 6]`` or ``las_b[i - 14]``.
   * - capture
     - 1
     - 0
     - ``clk`` at 40 ns period captures the functional response into the
       chains.

Release 1.1 (the first ECO on the release 1.0 database) sets the clock gates
as follows. In shift every clock gate in front of scan flops is open,
and the gates of the 14 SRAMs are closed, so no SRAM sees a clock edge
whatever the chains hold. In capture every gate follows its functional
enable. An SRAM that its loaded state enables is accessed once at the capture
edge, which can fall next to a change of its ``A_BIST_EN`` against the
macro's rule, and its contents are undefined after a scan test. Memory BIST
(below) tests the macros.

Where the macro's rule must hold, as in production test, load 0 into
``bist_enable`` in ``mbist`` and into every bank's ``grant_read`` and
``grant_write`` registers in the arbiter, so that no SRAM is enabled at the
capture edge. This holds for one capture cycle per pattern.

Hold ``rst_n`` high during shift and capture. The constraints of both modes
expect the tester to drive inputs 0 ns to 10 ns after the rising edge of
``clk`` and to sample outputs with 10 ns of setup and 0 ns of hold at the
next rising edge, at 10 pF. For the revision, change ``spi_cs_n`` and
``spi_mosi`` only 5 ns to 10 ns after the rising edge, since ``clk`` reaches
the SPI registers about 4 ns after the pin in test mode. Change ``scan_en``
only 5 ns to 10 ns after the rising edge of ``clk``, since the clock gates' latches and the scan flops
close up to about 1.9 ns after the edge at the pin, later than ``scan_en``
reaches some of them. A shift simulation through every chain of the
final netlist passed in the release run (24 chains, 15,034 bits). In
that run setup and hold passed in shift and in capture at every corner
(worst hold +0.110 ns, shift at fast). Each mode holds ``scan_en``
constant, so that run did not time the window of ``scan_en``.

Memory BIST
===========

The BIST runs March C- on all 14 line-buffer macros at 137.5 MHz in func
mode, first with solid zeros and then with a checkerboard.

1. Write 0x0001 to ``BIST_CTRL`` (0x03). A start while a run is busy is
   ignored.
2. Poll ``BIST_STATUS`` (0x04) until DONE (bit 1) is set. The run takes
   5125 ``clk`` cycles (37.3 us), during which BUSY (bit 0) is set.
3. PASS (bit 2) is set with DONE when no bank failed. Otherwise
   ``BIST_FAIL`` (0x05) bit b is set for each failing bank b.

During the run the incoming video is dropped and every line-complete flag is
cleared, so ``ROW_LATE`` is set and the picture is correct again from the
next input frame. A reset during a run loses the result and leaves the
buffer contents undefined until the video rewrites them. The BIST passed in
the simulation of the final netlist in the release run.

What was not checked
====================

- Timing met in every mode at every corner in the release run, but
  func setup at slow by 6 ps only (+0.006 ns, a BIST address register on
  the falling edge of ``clk`` into bank 7's ``A_BIST_ADDR[5]``; the video
  path's worst is +0.036 ns). Hold passed with at least +0.110 ns. A part
  at the slow corner has no setup margin beyond the constraints' clock
  uncertainty.
- The ``clk`` skew on its rising edge at slow is 0.548 ns, over the
  project's aim of 0.3 ns; the timing above includes it.
- The 0.017 mW of the 14 SRAMs comes from the kit's typical SRAM view, the
  only view used for power, with the workload's activity. It is far below
  what the same view's access energy (48 pJ for a write at typical) gives at
  the workload's access rate, so the whole-chip power leaves out most of the
  memory power.
- The pad power is not split between VDD and IOVDD, and IOVDD and IOVSS were
  neither analysed for drop nor for current. The IOVDD current above is an
  estimate.
- The SRAM's fast view is characterised at -55 C, while the cells and pads
  are at -40 C at that corner.
- The Liberty models hold the video and SPI pins, the clock tree paths and
  the ``las_clk`` output, but no arc for the laser codes or ``las_valid``,
  which are timed against the forwarded ``las_clk``. Time the laser outputs
  from the netlist, the SPEF and ``pxr_chip_func.sdc``.
- ``make check-handoff`` compares only the clock-to-output arcs of the
  Liberty files with the netlist (``spi_miso``). Their setup and hold arcs
  are not compared, and the check times nothing else.
- Board decoupling and the supply order are not specified by the project.
