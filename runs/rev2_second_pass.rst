Second full pass of the revision
================================

``make signoff`` ran from a clean clone of commit 0a02558 with no build folder, on eleven threads
(``NUM_CORES=11``), under ``env -i``, from 06:48 to 12:37 UTC on 2026-12-28 (5 h 49 min), and exited 2. It ran
without a hand-run step through the layout, the closure stage, the sealed GDS, the hand-off views, the sign-off
command (with ``--record``) and the own checks. The sign-off verdict was SIGNOFF FAIL; every own check passed.
The release bars (``signoff run --release``) were not run, since sign-off already fails.

Layout
------

The tree stage read func setup at slow -0.06 ns and repaired hold in func, shift and capture to +0.12 ns. Global
route had no overflow (5,521,320 um), and its repair left -0.245 ns. Detailed routing reached 0 violations and then
ran antenna rounds (258, 10 and 1 diodes), each routed again; the step took about 2 h 35 min.

``make stage-timing`` on the global-route database in a separate clone read func setup at slow -0.462 ns on
``u_core.u_lbuf.bist_address_port[3]`` (falling edge of ``clk``) into bank 11's ``A_BIST_ADDR[3]``: a net of 0.65 pF
from ``place20656`` and a buffer ``place20655`` of 0.912 ns on a long wire down the macro column.

Closure stage
-------------

.. code-block:: text

   eco func limits slow: setup before the rounds, worst setup -0.610, 37.147 ns under the margin of 0.10 ns in all
   eco func limits slow: setup round 2, worst setup -0.258, 1.116 ns under the margin in all, on the input's extraction
   func     slow   setup worst (ns)       -0.610       -2.010     -1.401  WORSE
   eco compare: FAIL, 2 of 36 figures worse than the input
   eco: result rejected, the routed input goes on unchanged

The sizing rounds stopped at -0.258 ns on the input's extraction, and after rerouting the result read -2.010 ns, so
the routed input went on. The cause of the jump after rerouting was not diagnosed in this session.
It was diagnosed afterwards on the rejected database: delay cells of the last hold session on near-failing func
paths (runs/closure_hold_guard.rst).

Sign-off
--------

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst net20579_sram_1/A 2.82 ns (at most 2.507)
   FAIL  slack        45 of 51 items passed
           fail setup/func/slow_1p08V_125C: -0.60963 ns, u_core.u_lbuf.bist_address_port[3]$_DFF_N_/Q to
             u_core.u_lbuf.g_bank[11].u_bank.u_memory.u_macro/A_BIST_ADDR[3]; 149 of 8901 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.44235 ns, vid_b[7] to u_core.u_sample_path.u_tile_cache.cache_line[754]$_DFFE_PN0P_/SCD
           fail hold/capture/fast_1p32V_m40C: -0.096901 ns (14 endpoints)
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   SIGNOFF FAIL pxr_chip_rev2 (not signed off): 26 passed; failed: slack, electrical; open: routing

Against the first pass, the rtl check now passes (the SPI settle count is no longer merged), capture's load miss on
the ``scan_en`` buffer is gone, and capture hold at slow passes. The hold misses in shift and capture and the slew
misses are those of the routed input, which the closure stage would have repaired in its rejected result (every
hold figure met there).

What is left
------------

- The BIST address paths from the falling-edge port registers into the 14 macros' ``A_BIST_ADDR`` pins: a half
  period down the macro column, with nets of 0.5 to 0.65 pF after the SRAM input buffering. They decide func setup
  at slow on both passes of the revision.
- The closure stage's result loses 1.4 ns of func setup when rerouted; this needs the paths of its result.
- No release 1.2 run was made.
