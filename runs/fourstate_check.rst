Four-state reset check
======================

``make fourstate`` simulates the synthesized netlist (``1_2_yosys.v``) in Icarus 13 with the kit's cell, pad and
SRAM models, holds ``rst_n`` low for 100 ns with every input driven, and then checks ``las_valid``, ``las_clk``,
``spi_miso`` and the 30 laser code bits for X or Z at every falling clk edge for 2,000 cycles and through one SPI
read. It was first written against the RTL, but Icarus 13 cannot elaborate several of the RTL's SystemVerilog
forms (unpacked array ports and struct part-selects in the datapath), so it runs on the netlist, which is also
where an unreset flop would show.

On the netlist of the first full synthesis (commit 3738c7f) it passed:

.. code-block:: text

   fourstate: 2132 checks, 0 failed
   1 passed, 0 failed

To see it fail, the reset pin of the flop that drives ``las_valid_core`` was tied high in a scratch copy of the same
netlist:

.. code-block:: text

   fourstate: after reset: unknown control output: las_valid=x las_clk=0 spi_miso=0
   0 passed, 1 failed

A first version used ``$isunknown`` on a concatenation of the outputs, which Icarus reported as unknown while every
bit printed as 0; the check now uses a reduction XOR compared with ``1'bx``.
