BIST with faulty macros
=======================

Until this check no simulation had made a compare of the memory BIST fail, so the branch of ``lbuf_bank`` that
sets ``bist_fail`` had never been taken. The record Mutants with the missed-pulse run, under Survivors, put mutants 91
and 93 down to outputs that do not differ. The check puts a fault into one macro and runs the BIST from the SPI port.

What the check does
-------------------

``scripts/bist_fault.sh`` builds the chip twice in Verilator 5.046, once with the kit's SRAM model and once with
a fault model written for the check (``tests/bist_fault/faulty_sram.sv``). The fault model carries the kit macro's
name and ports, so it replaces the kit's model in its own compile only, and the design's RTL is unchanged. Plusargs
arm it in one bank, which each instance finds from ``g_bank[N]`` in its path. It offers two faults, a data output bit
stuck at 0 or 1 and one storage bit of one word stuck. A read with the write enable on returns the written data,
as in the kit's model. Cells and pads come from the kit's Liberty, and the clock gates from the scan check's
models.

The testbench (``tests/bist_fault/bist_fault_tb.sv``) resets the chip from a random start, writes
``BIST_CTRL.START``, polls ``BIST_STATUS`` until BUSY falls and then reads ``BIST_STATUS`` and ``BIST_FAIL``. With a
fault it expects DONE alone (0x0002) and the faulty bank's bit alone in ``BIST_FAIL``. With good macros it expects
DONE and PASS (0x0006) and ``BIST_FAIL`` 0. The run list (``tests/bist_fault/runs.txt``) has 19 runs: the kit's
model, the fault model with nothing armed, a stuck output bit in each of the 14 banks, and a stuck storage bit in
banks 0, 6 and 13. A run also fails when the fault model arms no macro, more than one, or one in a good run. The
RTL runs check the ``A_BIST_EN`` sequencing assertion of ``lbuf_bank`` as well. A missing tool, input or verdict
line fails the check.

You run it on the RTL of a project root, or on a gate netlist:

.. code-block:: text

   scripts/bist_fault.sh . build/bist_fault/rtl
   scripts/bist_fault.sh build/flow/results/ihp-sg13g2/pxr_chip/rev2_eco/6_final.v build/bist_fault/netlist

``make own-checks`` runs both, under the keys ``bist_fault_rtl`` and ``bist_fault`` (the final netlist).

Runs
----

The netlist is ``make synth`` of commit c3fd0d0 in a clean clone. The second netlist row adds a corner and a filler
pad instance to it, to try the empty models that a routed netlist needs.

=====================================  ==============  ===============================  ============
Input                                  Runs            Result                           Time
=====================================  ==============  ===============================  ============
RTL of c3fd0d0                         19              19 pass                          28 s
Synthesized netlist of c3fd0d0         19              19 pass                          134 s
Same, with pad filler and corner       19              19 pass                          140 s
Final netlist, first pass of 88a8b30   19              19 pass                          142 s
RTL, mismatch branch removed           19              2 pass, 17 fail                  31 s
RTL with mutant 91                     19              2 pass, 17 fail                  33 s
RTL with mutant 93                     19              18 pass, 1 fail                  32 s
=====================================  ==============  ===============================  ============

Building takes most of the time (22 s for the RTL, 98 s to 129 s for the netlist, on 2 jobs beside the layout
run). A run takes 0.05 s on the RTL and 0.4 s on the netlist. The good runs read:

.. code-block:: text

   bist_fault: good_kit: pass: BIST_STATUS 0x0006, BIST_FAIL 0x0000
   bist_fault: bank6_output_bit17_at1: pass: BIST_STATUS 0x0002, BIST_FAIL 0x0040
   bist_fault: bank6_word213_bit30_at0: pass: BIST_STATUS 0x0002, BIST_FAIL 0x0040
   pass: 19 of 19 runs, each faulty bank alone in BIST_FAIL, PASS with good macros

Failures on bad inputs
----------------------

Each bad input is a scratch copy of the RTL outside the repository. With the mismatch branch removed from
``lbuf_bank``, and with mutant 91 (``second_op`` stuck at 1 in ``op_write``), all 17 runs with a fault fail and the
two good runs pass:

.. code-block:: text

   bist_fault: bank0_output_bit0_at0: fail: BIST_STATUS 0x0006, BIST_FAIL 0x0000, expected 0x0002, 0x0001 (2 errors)
   bist_fault: bank6_output_bit17_at1: fail: BIST_STATUS 0x0006, BIST_FAIL 0x0000, expected 0x0002, 0x0040 (2 errors)
   fail: 17 of 19 runs failed: bank0_output_bit0_at0 bank1_output_bit47_at1 ...

With mutant 93 (bank 6's ``bist_write_port`` stuck at 1) only the stuck storage bit in bank 6 fails. Each read of
bank 6 is then also a write, which returns the written data, so a stored bit is never read back. A stuck output
bit still shows, and those runs pass.

.. code-block:: text

   bist_fault: bank6_output_bit17_at1: pass: BIST_STATUS 0x0002, BIST_FAIL 0x0040
   bist_fault: bank6_word213_bit30_at0: fail: BIST_STATUS 0x0006, BIST_FAIL 0x0000, expected 0x0002, 0x0040 (2 errors)
   fail: 1 of 19 runs failed: bank6_word213_bit30_at0

An inverted copy of the ``lbuf_bank`` assertion failed every run (``Assertion failed in
bist_fault_tb.dut.u_core.u_lbuf.g_bank[0].u_bank``), and a netlist with an unknown cell stopped before the build
(``cell made_up_cell has no simulation model and is not a layout-only cell``).

Not run
-------

``bist_fault`` has run on the synthesized netlist of c3fd0d0 and on the final netlist of the revision's first full
pass (runs/rev2_first_pass.rst), not on a released layout. No bad input was run on a netlist. The faults are single stuck bits. Coupling, address decoder and
retention faults, and faults in the macro's BIST port, are not modelled. The kit's model and the fault model are
functional, without timing.
