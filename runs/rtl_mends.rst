Mends of the SPI handshake, the stand-in line and the missed-pulse count
========================================================================

Three rules of the specification and the interface were broken by the RTL of releases 1.0 and 1.1 (and by the
revision's RTL before commit 88a8b30), and the func constraints timed the SPI inputs against the wrong edge. The
revision's RTL and constraints are mended, and the bench has a check for each of the three RTL faults inside its
existing runs.

The SPI mend recorded here swallowed a frame that ends in the first ``clk`` cycle after the ``clk`` domain leaves
reset; commit 885f9d8 replaces it (runs/spi_first_cycle.rst).

Faults and mends
----------------

SPI write before the ``clk`` domain leaves reset (interface, Requests that meet). ``request_toggle`` in
``spi_target`` is reset by the ``spi_sck`` domain's reset, while ``request_seen`` and the request synchronizer are
reset by the ``clk`` domain's. A frame that toggled the request while ``clk`` was stopped showed as a new request
once the ``clk`` side left reset, so an odd number of such writes was carried out. In ``spi_regs`` the ``clk`` side
now takes the synchronized toggle as seen, and sets the acknowledge toggle to it, for its first three edges after
reset, so that both ends of the handshake agree. The video FIFO's pointers and its overflow toggle need no such
mend, because each side of the video input is held in reset until the other side's reset has been released.

Stand-in line at a frame wrap (specification, Window rows). ``tile_fetch`` kept one register with the slot of the
last ``line_done``, and fell to black when that slot's complete flag cleared, although other lines were still
complete. It now keeps the order of the seven slots by their last ``line_done`` (21 bits, one for each pair of
slots) and takes the complete slot that came last.

Black rows after a BIST run counted as missed pulses (specification, Memory BIST). ``tile_cache`` counted every
window that was not resident. A window whose cache slots were all filled black, while no line is complete and
every window row is therefore black, is now exempt. Every other window that is not resident still counts.

SPI inputs (interface, Port timing). ``spi_cs_n`` and ``spi_mosi`` change after the falling edge of ``spi_sck``,
so their input delays of 0 to 20 ns now take ``-clock_fall``, which leaves 5 ns to the next rising edge.

Checks
------

Each check was run against the RTL of commit c3fd0d0 (the faults) and against the mended RTL.

=================================  ============================  ==========================================================
Check                              Run                           On c3fd0d0's RTL
=================================  ============================  ==========================================================
Frames while ``clk`` is stopped    ``+test=registers +seed=2``   ``register 0x0b reads 0x0028, expected 0x0040`` after one write, 0x002a after three
Stand-in rows at two frame wraps   ``+test=bist +seed=5``        every stand-in sample fails (1131 and 843), e.g. ``codes 107 9 522, expected ... 105 9 512``
Black rows after BIST              ``+test=bist +seed=5``        ``register 0x0d reads 0x0007, expected 0x0000``
=================================  ============================  ==========================================================

The row checker now models the seven slots (line, complete flag, order of completion) and gives each window row's
expected source line, so the older stand-in check of the cut frame uses the same model. On the mended RTL the 12
runs pass:

.. code-block:: text

   bench: 0 reads and 3 writes of FRAME_LAG with the clk domain in reset checked
   bench: 1131 samples drawn with a stand-in row at the first frame wrap
   bench: 843 samples drawn with a stand-in row at the second frame wrap
   bench: 1198 valid samples drawn black after BIST in line 6

``signoff run signoff/pxr_chip_rev2.toml -j 4 --only lock,design,bench,coverage,mutants`` on the mended RTL and
bench gave the figures below. The 12 runs took 31.3 s of simulation together while a layout run shared the machine,
against 21.2 s before; the bench's limit is 40 s.

===============================  ============================  ============================
Figure                           Before                        After
===============================  ============================  ============================
Bench items                      17 of 17                      17 of 17
Lines, branches covered          99.4%, 98.7%                  99.5%, 98.7%
Mutants caught, all              28 of 30 (93.3%)              28 of 30 (93.3%)
Mutants caught, control logic    17 of 20 (85%)                17 of 20 (85%)
===============================  ============================  ============================

The same five mutants survive (26, 28, 91, 92 and 93, with their reasons in the record Mutants with the
missed-pulse run).

Weaknesses
----------

The read-in-reset cases of the SPI check pass on the old RTL too; only an odd number of writes shows the fault.
The black-row check needs line 7's ``line_done`` in a drawn mirror line, so its frame is placed for it. The row
checker leaves samples unchecked while the cache changes rows (its own bound of 100 clocks for a refill, which the
documents do not give), and it does not model pairs dropped by a full FIFO, which no run makes.
