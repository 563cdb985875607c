SPI frame in the first clk cycle after the clk domain leaves reset
==================================================================

Commit 885f9d8 mends the SPI request crossing in ``spi_regs`` and adds its check to the bench. Files:
``rtl/spi_regs.sv``, ``tb/pxr_chip_tb.sv``, the Release section of doc/spec.rst, and the crossing entry of the
SPI frame state in signoff/pxr_chip_rev2.toml.

Fault
-----

Rule: interface, Requests that meet, and the specification's ports table under Resets: SPI is closed while
``rst_n`` is low and until the ``clk`` domain has left reset, which it does two ``clk`` edges after ``rst_n`` rises
(specification, Release). A frame whose edge 32 (a write) or edge 8 (a read) comes after that edge must be carried
out.

The mend of commit 88a8b30 (runs/rtl_mends.rst) cleared the request synchronizer with ``rst_clk_n`` and took the
synchronized toggle as seen for the first three edges after reset. The synchronizer then took its first sample at
the first edge after the release, so a toggle made in the first ``clk`` cycle after the release looked like one
made during the reset and was swallowed: a write of ``FRAME_LAG`` whose edge 32 came just after the 2nd ``clk``
edge left the reset value 0x0040, and a read of ``ID`` returned 0.

Mend
----

The synchronizer is cleared by ``rst_n`` alone, so it samples the toggle while the ``clk`` side is still in reset,
and the settle lasts two edges. At the edge at which the ``clk`` side leaves reset (e2), the synchronizer's first
stage holds the toggle as sampled there; the two settle edges (e3, e4) copy the synchronized toggle into
``request_seen`` and the acknowledge toggle, and from e5 on a toggle sampled at e3 or later is a request. A toggle
made up to e2 is therefore no request, and one made after it is. The request toggle is 0 whenever ``rst_n`` rises
(``rst_spi_n`` holds it two ``spi_sck`` edges longer), so the asynchronous release of the synchronizer's clear
cannot catch a change; the crossing entry lists both stages under the raw reset with that reason.

The other crossings between domains cleared by different resets were read in the RTL. The acknowledge toggle
changes only in answer to a request toggle, which is 0 throughout the ``spi_sck`` side's reset. The video FIFO's
pointers and its overflow toggle carry data and state, not requests, and both sides of the video input leave
reset from the same combined release (specification, Release).

Check
-----

The ``registers`` run (``+test=registers +seed=2``) ends with six frames, each after a ``rst_n`` pulse with
``clk`` stopped: ``clk`` is started during the frame so that the frame's last edge comes 0.5 to 6.8 ns (drawn from
the seed) after the 1st, 2nd or 3rd rising ``clk`` edge, for a write of ``FRAME_LAG`` (0x002A) and a read of
``ID``. After cycle 1 the write leaves 0x0040 and the read returns 0; after cycles 2 and 3 the write is carried out
and the read returns 0x5058. The bench clock now restarts with a rising edge at the moment it is let run again.

``signoff run signoff/pxr_chip_rev2.toml --only bench``:

- with the RTL of commit 225a981 and the new bench, the run fails:
  ``write of FRAME_LAG ending 1.886 ns after clk edge 2 after rst_n: register 0x0b reads 0x0040, expected 0x002a``;
- with the mended RTL, all 12 runs pass (17 of 17 items), and the run prints::

    bench: write of FRAME_LAG ending 1.886 ns after clk edge 2 after rst_n checked
    bench: read of ID ending 1.500 ns after clk edge 2 after rst_n checked
    bench: write of FRAME_LAG ending 5.376 ns after clk edge 1 after rst_n checked
    bench: read of ID ending 6.230 ns after clk edge 1 after rst_n checked
    bench: write of FRAME_LAG ending 3.416 ns after clk edge 3 after rst_n checked
    bench: read of ID ending 5.985 ns after clk edge 3 after rst_n checked

``signoff run signoff/pxr_chip_rev2.toml -j 4 --only lock,design,bench,coverage,mutants`` on commit 9d1790f gave
SIGNOFF PARTIAL with all five groups passed (bench 17 of 17, 170 s with a layout run on the machine; mutants 2 of
2, with the five survivors that earlier runs listed: 26, 28, 91, 92, 93). The crossings check needs the final
netlist and runs in the full pass.
