First full pass of the revision
===============================

``make signoff`` ran from a clean clone of commit 88a8b30 (the mended RTL and SPI constraints, the revision laid
out with the release's ``clk`` distribution) with no build folder, on eleven threads (``NUM_CORES=11``), under
``env -i`` with only ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``NUM_CORES``, from 00:56 UTC on
2026-12-28. The bench helpers and other short runs shared the machine. It ran without a hand-run step through the
layout, the closure stage, the sealed GDS, the hand-off views and the sign-off command (with ``--record``).
The sign-off verdict was SIGNOFF FAIL: 24 groups passed, and slack, electrical, rtl, routing and goals failed.
The own checks then ran on the same database.

Layout
------

.. code-block:: text

   1_2_yosys 0:37   2_1_floorplan 0:06   3_3_place_gp 3:40   3_4_place_resized 1:08   3_5_place_dp 0:26
   4_1_cts 21:48   5_1_grt 10:15   5_2_route 2:11:19   6_report 3:46

   outline: die 1827 x 3705 um, core 1116.00 x 2993.76 um, utilization 52.16%
   balance: clk, 5828 sinks from 2.636 to 4.205 ns, target 4.037 ns (percentile 97)
   balance: clk, pass 3, 65 buffers, sinks from 3.865 to 4.262 ns
   balance: clk, 582 buffers in all
   sram inputs: 403 buffers on 143 nets whose SRAM pins span more than 300 um
   [INFO GRT-0018] Total wirelength: 5432702 um

The synthesized netlist has 50,244 cells. Global routing had no overflow. Detailed routing reached 0 violations
after 17 iterations (73 minutes), and four rounds of antenna repair (224, 16, 2 and 1 diodes) each routed again,
one of them stuck at 44 shorts in a channel mouth at x 551 to 557 um, y 1816 to 1823 um for two iterations
before it cleared. The whole routing step took 2 h 11 min, against 1 h 8 min in the release 1.0 run.

Closure stage
-------------

The stage's input read func setup at slow -0.429 ns on the write arbiter's path into bank 12's ``grant_write``, and
its sizing rounds took that to +0.021 ns on the input's extraction. Its result was then rejected:

.. code-block:: text

   func     slow   setup worst (ns)       -0.429       -3.068     -2.639  WORSE
   func     fast   setup worst (ns)        1.407        0.612     -0.795  ok
   capture  slow   hold worst (ns)        -1.630        0.366     +1.996  ok
   eco compare: FAIL, 2 of 36 figures worse than the input
   eco: result rejected, the routed input goes on unchanged

The cause is the SPI inputs. With their func input delays now taken from the falling edge of ``spi_sck``,
``spi_mosi`` has 5 ns to the rising edge, less 1.5 ns of clock uncertainty. In shift and capture the same pin was
driven 0 to 10 ns after the rising edge of ``clk``, which reaches the SPI registers through the ``spi_sck`` tree
about 4 ns after the pin at slow, so capture hold at slow read -1.630 ns on ``spi_mosi`` and the hold session put
nine ``sg13g2_dlygate4sd3_1`` (6.3 ns at slow) on it:

.. code-block:: text

   spi_mosi (in) 45.000, u_pad_spi_mosi/p2c 45.903, hold27259 .. hold27263 (9 x sg13g2_dlygate4sd3_1) 52.238
   u_core.u_spi_regs.u_target.shift[0]/D  required 49.173   slack -3.068 (VIOLATED)

Sign-off
--------

The sign-off command's run within the pass:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
           fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst fanout22758/X 306.6 fF (at most 300)
   FAIL  slack        45 of 51 items passed
           fail setup/func/slow_1p08V_125C: -0.42911 ns, u_core.u_lbuf.u_arb.write_bank[1] to
             u_core.u_lbuf.g_bank[12].u_bank.grant_write; 50 of 8901 endpoints miss
           fail hold/shift/typ_1p20V_25C: -0.11729 ns; hold/shift/fast_1p32V_m40C: -0.2399 ns
           fail hold/capture/slow_1p08V_125C: -1.6301 ns, spi_mosi to u_core.u_spi_regs.request_data[0]
   FAIL  routing      5 of 6 items passed
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ...
   FAIL  rtl          5 of 6 items passed
           fail registers: 2181 of 7149 registers' next states differ from the RTL
   PASS  lvs          24 of 24 items passed, 2124 s
   PASS  drc          3 of 3 items passed, 2332 s
   FAIL  goals        3 of 4 items passed
           fail setup_slack_func_slow_1p08V_125C_ns: -0.42911 (at least 0.1)
   SIGNOFF FAIL pxr_chip_rev2 (not signed off): 24 passed; failed: rtl, routing, slack, electrical, goals

Bench, coverage, mutants, gatesim (24 of 24), equiv, crossings, clocks, power (102.8 mW), IR drop (0.56%), antenna,
the power grid, DRC and LVS passed. The slack misses are the closure stage's input, since its result was rejected.
The load miss is a ``sg13g2_buf_1`` of the ``scan_en`` tree whose net gained an antenna diode in routing; func
mode, the only mode that the closure stage sized for limits, holds ``scan_en`` constant. The routing item is the
bond-pad ports that releases 1.0 and 1.1 list as a ``tool:`` row, seen here on the revision for the first time
(signoff 1.6d). The goal was the +0.10 ns aim of the planned clock tree, which the head's configuration no longer
has.

The rtl check failed on a merged register. Synthesis merged ``request_settle[0]`` in ``spi_regs``, a flop that takes
1 after reset, with ``ready`` in ``lbuf_arb``, which has the same clock, reset and input. The check found no partner
for it, so the 83 registers of the register file that depend on it read as different, and 2,098 registers
downstream of the geometry registers as unmatched:

.. code-block:: text

   differs registers u_core.u_spi_regs.request_settle
   differs registers u_core.amplitude[0]
   ...
   83 differs, 2098 unmatched, 104 only in the final netlist

Own checks
----------

``make own-checks`` (the clone's, which had no BIST fault check yet) passed every check on the routed input. The
target ``make signoff`` then exited 2, from the sign-off verdict. The whole pass took 4 h 43 min (00:56 to 05:39).

.. code-block:: text

   scan_shift     pass: 24 chains, 7126 flops, 15068 bits compared around a capture cycle, no clock edge at 14 macros in shift
   scan_capture   pass: 16 patterns, 114016 register values and 224 bank pulses match the reference
   fourstate      pass: 2132 checks, 0 failed
   decap          pass: decap covers 4.02% of the row area (88626 of 2203262 um2, at least 4.0%)
   spares         pass: 94 groups, 846 spare cells = 1.48% of 57136 instances, farthest flop 135.4 um from a group
   utilization    pass: utilization floorplan 52.52%, final 63.11% with decap and 60.46% without
   signal_layers  pass: no signal net routed above Metal5
   dead_gates     pass: 55054 logic cells, each drives a load
   clock_func_slow  pass: func at slow: clk 5828 sinks 3.733/3.954/4.595 ns (by edge: rising 0.465, falling 0.253)
   clock_shift_slow pass: shift at slow: clk 7126 sinks 3.459/3.984/4.595 ns (by edge: rising 1.095, falling 0.253)
   power_scaled   pass: worst drop 0.700% of 1.2 V at x1.25 (at most 2%), worst current density 45.4% of 70%
   handoff        pass: 16 hand-off checks, every view read

``scripts/bist_fault.sh`` from the head, on this pass's final netlist, passed 19 of 19 runs in 142 s.

Fixes for the next pass
-----------------------

- The tester drives ``spi_cs_n`` and ``spi_mosi`` 5 to 10 ns after the rising edge of ``clk`` in shift and
  capture, as it does ``scan_en`` (commit 445e632). Global routing of this pass's placement and tree, run again
  with the new constraints from the tree stage on, reads capture hold at slow -0.074 ns (ordinary misses that the
  closure stage repairs), against -1.709 ns with the old ones on this pass's own global route.
- The closure stage runs a second limits session in capture at slow, which sizes the ``scan_en`` tree. On this
  pass's database it sized the one buffer over its load limit (a diode from the antenna repair on its net) and
  left capture with the 33 board-facing pads alone over their limit.
- ``request_settle`` in ``spi_regs`` is a count instead of a shift register of ones, so that synthesis has no twin
  to merge it with. On a netlist of the floorplan stage the ``rtl`` check then passed (7 of 7 items), where the
  same netlist of this pass's RTL failed it as the final netlist did.

Closure stage again, with the fixes
-----------------------------------

``make eco`` of the head (commit 2867c68's closure stage and constraints) ran on this pass's routed database in a
copy of its build, on eight threads. Its result was taken:

.. code-block:: text

   func     slow   setup worst (ns)       -0.429       -0.041     +0.389  ok
   shift    fast   hold worst (ns)        -0.240        0.099     +0.339  ok
   capture  slow   hold worst (ns)        -0.073        0.364     +0.437  ok
   capture  slow   max cap misses             34           33         -1  ok
   eco compare: PASS, none of 36 figures worse than the input (2 ps allowed on times)
   eco: result taken

Every hold figure is met and capture's load misses are down to the 33 board-facing pads, but func setup at slow is
still 41 ps short (0.163 ns in all). The placement and tree of this pass still carry the delay cells that the
old test-mode constraints put on ``spi_mosi`` before routing. The sign-off command was not run on this result.

Not run
-------

The release bars (``signoff run --release``) were not run on this pass, since its sign-off already fails. The
fixes above were tried on this pass's databases and on a floorplan-stage netlist only; no full pass has run with
them.
