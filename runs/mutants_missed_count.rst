Mutants with the missed-pulse run
=================================

The six survivors of the earlier mutant record were each worked through the RTL again to find an output that shows
them. One of them, bit 12 of MISSED_COUNT stuck at 0 (survivor 102), needs more than 4,096 missed pulses, and the
testbench now has a run that makes them (``+test=missed_count``, the twelfth run).

In that run every odd source line carries only 8 pixels with ``vid_de`` high, so only even lines complete and no two
complete lines follow each other. LINE_PERIOD is measured only between consecutive lines, so it stays 0 (the run
checks it), and the row ramp keeps its reset step of 0. Each even line then moves the row down by two while the cache
still holds the old rows, which misses about six samples a line. The run reads MISSED_COUNT every 40,000 clk
cycles and fails if the count falls without a write, stays still over an interval, or never passes 4,096. At the
end STATUS must read LOCKED, ROW_LATE and MISSED, and a write with the video stopped must leave the count at 0.

The run was checked against a copy of the RTL with the mutant's change applied by hand: it failed with
``MISSED_COUNT fell from 4076 to 45 with no write``, and the unchanged RTL passed with a count of 4,141.

Results
-------

``signoff run signoff/pxr_chip.toml -j 3 --only lock,design,bench,coverage,mutants`` on the working tree with the
new run, and ``--only gatesim`` on the sixth full pass's netlists:

===============================  ============================  ============================
Figure                           Before (sixth full pass)      With the missed-pulse run
===============================  ============================  ============================
Bench runs                       11, 16 of 16 items pass       12, 17 of 17 items pass
RTL simulation, all runs         10.9 s                        20.3 s
Lines, branches covered          99.4%, 98.7%                  99.4%, 98.7%
Mutants caught, all              28 of 30 (93.3%)              28 of 30 (93.3%)
Mutants caught, control logic    16 of 20 (80%)                17 of 20 (85%)
Gate-level runs                  22 of 22 pass                 24 of 24 pass (549 s on 3 threads)
===============================  ============================  ============================

.. code-block:: text

   102,control,caught,test=missed_count,"rtl/spi_regs.sv:191: bit 12 of 'missed_count + 16'd1' stuck at 0 ..."

Survivors
---------

Five survivors stay in the sign-off command's count. For 26, 28 and 92 no output that the specification defines
differs, as far as the RTL shows. 91 and 93 change ``BIST_FAIL`` and ``BIST_STATUS.PASS`` once a macro has a fault,
which none of the command's benches can inject. The project's own BIST fault check (``scripts/bist_fault.sh``, key
``bist_fault_rtl``, with ``bist_fault`` on the final netlist) injects one and catches both. It is not one of the
command's benches, so the command still counts them as survivors.

- 26 (``write_valid`` stuck at 1 in the arbiter's address select) changes ``grant_address`` only for a bank that
  has no grant in the next cycle. Every real access loads its address in the cycle of its grant, so only the
  address pins of an idle macro differ, and the macro does nothing without MEN.
- 28 (``tag_valid`` never reset) and 92 (``load_valid`` inverted in the ``tag_valid`` update) act only on the
  ``missed`` flag of active samples, which need LOCKED. Reset and CORE_RESET clear the cache and LOCKED together,
  and LOCKED returns four mirror periods later at the earliest. Under 28 the four slots are loaded within about 20
  cycles of reset. Under 92 slots 1 and 2 stay invalid after the reset burst and become valid during the beam's
  sweeps, which start at the second mirror edge, still before LOCKED.
- 91 (``second_op`` stuck at 1 in the march's write select) turns every march read into a write of its expected
  value, so no read is compared. The run takes the same 5,125 cycles, and with fault-free macros it ends with PASS
  as it does without the mutant. With a faulty macro ``BIST_FAIL`` stays 0 and PASS rises. The BIST fault check
  fails in each of its 17 runs with a faulty macro, for example
  ``bank6_output_bit17_at1: fail: BIST_STATUS 0x0006, BIST_FAIL 0x0000, expected 0x0002, 0x0040``.
- 93 (bank 6's ``bist_write_port`` stuck at 1) is ignored by the macro while ``A_BIST_EN`` is low. During the
  test every read of bank 6 is also a write of the expected value, and the macro returns the data just written. A
  stuck storage bit in bank 6 is therefore never seen, and with one ``BIST_FAIL`` bit 6 stays 0 and PASS rises. A
  stuck data output bit is still seen, because it corrupts the written-through data too. The BIST fault check fails in its run with a
  stuck storage bit in bank 6,
  ``bank6_word213_bit30_at0: fail: BIST_STATUS 0x0006, BIST_FAIL 0x0000, expected 0x0002, 0x0040``, while its
  runs with a stuck output bit pass.

Gate-level simulation of the new run was measured on the sixth full pass's netlists only. The next full pass
runs it on its own.
