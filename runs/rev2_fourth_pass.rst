Fourth full pass of the revision
================================

``make signoff`` ran from a clean clone of commit c0ba900 with no build folder, on eleven threads
(``NUM_CORES=11``), under ``env -i`` with an empty home, from 22:02 UTC on 2026-12-28. No step was run by hand.
A first start at 21:49 from commit 8ae4385 was stopped in the tree stage, before any result of it was kept, when the
balance was changed to plan with the routing stage's clock layers (c0ba900).

Changes against the third pass
------------------------------

- Routing: clock nets route on Metal3 to Metal5 (flow/route_layers.tcl), in global routing, in the closure stage's
  reroutes and in the tree stage's balance; signal nets keep Metal2 to Metal5.

Layout
------

.. code-block:: text

   tree stage       sram inputs: 416 buffers and 250 repeaters on 146 nets whose SRAM pins span more than 300 um
                    balance: clk, 5828 sinks from 2.728 to 5.266 ns, target 4.942 ns; 491 + 70 + 7 buffers,
                    sinks from 4.640 to 5.221 ns (third pass: target 4.614 ns, sinks from 4.421 to 4.963 ns)
                    worst slack max -0.11, worst slack min 0.12 (placement estimate)
   global route     no overflow, 5,731,948 um; repair_timing from -1.359 to -0.452 ns (WNS), ending on
                    u_sample_path.u_hfilt.inner_product[47]; hold repair from -1.452 ns (tile_cache.tag_row[29])
                    to -0.062 ns (tile_cache.cache_line[433]), 17 hold buffers; 252 antenna jumpers on 197 nets
   detailed route   0 violations at iteration 21 (third pass: 3 left from iteration 46 on), then four antenna
                    rounds (384, 17, 1 and 1 diodes), each routed again to 64 iterations, ending at 3, 6, 9 and 12
                    violations; 1 h 43 min
   route stage end  12 shorts on two nets: net21470 (signal, a buf_1 and five a21oi_1 loads) against VDD and VSS
                    on Metal4 at y = 2437 um, x = 1072 to 1089 um; _42253_ (a clock gate's output, with the tree
                    builder's double-spacing rule) against VSS on Metal5 at y = 1818 um over the macro column

The first routing converged, which the third pass's did not; the shorts came with the antenna rounds and their cause
was not diagnosed.

A timing session on the global-route database (slow, func, global-route estimate) read -1.081 ns on
``load_bank[0]`` to ``tile_cache.cache_line[327]``: an o21ai_1 (``_62556_``) driving 0.200 pF at 2.97 ns of slew and a
hold delay cell (``hold29341``, 0.84 ns) that the global-route stage's hold repair had put on that path.

Closure stage
-------------

.. code-block:: text

   eco func limits slow: before repair, worst setup -1.935, worst hold 0.272, 48 slew and 33 load misses
   eco func limits slow: limits round 2, 4 drivers of nets over a limit, 0 sized up, 4 at their largest size or fixed
   eco func limits slow: setup round 1, worst setup -0.671, 8.597 ns under the margin in all
   eco func limits slow: setup round 4, worst setup -0.678, 6.427 ns under the margin in all
   eco route: round 1, 2 nets in violations to route again
   func     slow   setup worst (ns)       -1.935       -0.759     +1.176  ok
   func     slow   max slew misses            48           54         +6  WORSE
   func     slow   max cap misses             33           34         +1  WORSE
   shift    slow   hold worst (ns)        -0.758        0.031     +0.788  ok
   capture  fast   hold worst (ns)        -0.133       -0.118     +0.015  ok
   eco compare: FAIL, 7 of 36 figures worse than the input
   eco: result rejected, the routed input goes on unchanged

After sizing, the three worst func setup paths at slow (-0.678, -0.616, -0.540 ns) all ran through one nor3_2,
``_65251_``, driving 0.293 pF over 600 um to another nor3_2 (2.86 ns of slew, 2.10 ns of delay). It and three other
logic drivers (``_62556_``, ``_63430_``, ``_85105_``) stayed over the slew limit at their largest size. The next worst
was the BIST address into bank 11 (``bist_address_port[1]`` on the falling edge into ``A_BIST_ADDR[1]``, -0.235 ns).

The result was rejected for its slew and load counts: the closure stage routed net21470 again to clear its shorts,
the new route and four antenna diodes on it put its buf_1 driver (``place21471``) over the slew limit at its five
loads and over its load limit (2.64 to 2.77 ns against 2.51 ns at slow; report_check_types on the rejected result
with its slow extraction). Every other worse figure is one of those pins. The routed input, with its 12 shorts and
its setup and hold misses, went on to the GDS and the sign-off.

Sign-off
--------

The pass wrote the sealed GDS and the hand-off views from the routed input, ran the sign-off command with
``--record`` (45 min) and the own checks, and ended at 02:21 UTC (4 h 19 min) with exit 2 from ``make``: sign-off
failed and every own check passed.

.. code-block:: text

   PASS  crossings    17 of 17 items passed
   PASS  bench        17 of 17 items passed
   FAIL  electrical   22 of 28 items passed
           fail slew/func/slow_1p08V_125C: 15 pins over; worst _62557_/A 3.167 ns (at most 2.507)
           fail capacitance/capture/slow_1p08V_125C: 2 pins over; worst fanout23202/X 392.9 fF (at most 300)
   FAIL  slack        43 of 51 items passed
           fail setup/func/slow_1p08V_125C: -1.935 ns, u_core.u_sample_path.load_bank[0]$_DFF_PN0_/Q to
             u_core.u_sample_path.u_tile_cache.cache_line[555]$_DFFE_PN0P_/D; 458 of 8901 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.044139 ns (7 endpoints)
           fail hold/shift/slow_1p08V_125C: -0.75766 ns (193 endpoints)
           fail hold/capture/typ_1p20V_25C: -0.13466 ns (12 endpoints)
   FAIL  clocks       18 of 21 items passed
           fail slew/func/typ_1p20V_25C: 186.53 ps (at most 150), u_core.bank_rdata[316]$_DFFE_PN0P_/CLK; 6 of 7126 pins over
   FAIL  routing      3 of 7 items passed
           fail shorts: 2 shorts: VSS to net21470 on Metal4 at 1083.840 2438.550 um, VSS to _42253_ on Metal5 at 895.220 1818.740 um
           fail top_layer: 69 nets above Metal5 (the bond-pad ports; the tool: row)
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  lvs          23 of 24 items passed
           fail shorts: 1 shorts: VSS [place21376/VSS] with net21470 [_63936_/B1] with _42253_ [_85403_/GCLK]
   SIGNOFF FAIL pxr_chip_rev2 (not signed off): 24 passed; failed: routing, lvs, slack, clocks, electrical

Own checks (build/own/summary.tsv), all passed; among them:

.. code-block:: text

   clock_func_slow  clk 5828 sinks 4.317/4.869/5.648 ns skew 1.330 ns (by edge: rising 1.330, falling 0.260)
   clock_func_fast  clk 5828 sinks 1.915/2.223/2.601 ns skew 0.685 ns
   power_scaled     worst drop 0.709% of 1.2 V at x1.25, worst current density 52.6% of 70% of the limit on Metal1
   bist_fault       19 of 19 runs, each faulty bank alone in BIST_FAIL, PASS with good macros
   utilization      floorplan 52.53%, final 64.46% with decap and 61.81% without

The SPI request crossing of runs/spi_first_cycle.rst is in the crossings group, which passed on this final netlist.
Clock skew at slow rose from the first pass's 0.465 ns to 1.330 ns, and the clock-pin slew at typical to 186.5 ps:
the balance had planned the sinks from 4.640 to 5.221 ns on its global routes, and the routed tree reads 4.317 to
5.648 ns. This is the cost seen so far of routing clock nets on Metal3 to Metal5; it was not analysed further in
the session.

Release bars
------------

``signoff run signoff/pxr_chip_rev2.toml --release -j 10 --out build/signoff/release_rev2`` ran in the same clone
on the pass's output, under ``env -i``, started once the pass's sign-off verdict was written (34 min, overlapping
the own checks). It gave the same figures in every failed item, and the record group passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  lvs          23 of 24 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL pxr_chip_rev2 (not signed off): 25 passed; failed: routing, lvs, slack, clocks, electrical;
     not applicable: frozen, rebuilt, levels, faults
