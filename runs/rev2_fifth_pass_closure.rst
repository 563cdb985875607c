Closure stage of a5e68ff on the fifth pass's routed database
=============================================================

What ran
--------

A clean clone of commit a5e68ff was given a build folder that held the fifth pass's results up to its route stage
(runs/rev2_fifth_pass.rst: synthesis to fill cells, the route stage's violation report among its reports) and no
closure stage. The steps of ``make signoff`` that follow ``make layout`` then ran in its order, on eleven threads
(``NUM_CORES=11``), under ``env -i`` with an empty home, from 02:29 UTC on 2026-12-30, on the fifth pass's machine:

.. code-block:: text

   make eco                                                            02:29 to 05:16
   make final-gds                                                      05:16 to 05:22
   make handoff                                                        05:22 to 05:25
   signoff run signoff/pxr_chip_rev2.toml -j 11 --record --out build/signoff/pxr_chip_rev2
   make own-checks

This is not a ``make signoff`` from a clean checkout. Between 9d8fd37, which built the fifth pass's stages up to
routing, and a5e68ff the flow differs only in the closure stage (Makefile's closure lines, flow/eco_repair.tcl,
flow/eco_route.tcl, flow/netlist_queries.tcl), so the layout stage of a5e68ff runs the same commands; the fourth and
fifth passes, on two machines, gave the same figures at every stage up to the end of routing. No step was run by hand.

Closure stage
-------------

Its log (build/flow/logs/.../rev2_eco):

.. code-block:: text

   eco func limits slow: before repair, worst setup -1.935, worst hold 0.272, 48 slew and 33 load misses
   eco func limits slow: 1 drivers of nets in the routed input's violations sized up: place21471 sg13g2_buf_1 to sg13g2_buf_4
   eco func limits slow: setup round 4, worst setup -0.678, 6.427 ns under the margin in all, on the input's extraction
   eco func hold fast: after repair, changed nets estimated, worst setup 1.183, worst hold 0.035, 32 slew and 32 load misses
   eco shift hold both, capture too: 4 logic drivers given a buffer beside them
   eco shift hold both, capture too: after repair, changed nets estimated, worst setup 0.485, worst hold -0.116, 33 slew and 33 load misses
   eco route: 2499 nets to route again
   eco route: round 1, 1 nets in violations to route again
   eco route: antenna round 0, 21 nets over the ratio
   eco route: antenna round 1, 1 nets over the ratio
   eco route: antenna round 2, 1 nets over the ratio
   eco route: antenna round 3, 0 nets over the ratio

The repair sessions took 11 minutes; the reroute took 2 h 30 min, of which about 20 minutes went to each of the
violation round and the three antenna rounds. Its judgement (eco_judgement.rpt), in part:

.. code-block:: text

   mode     corner figure                  input       result     change  verdict
   func     slow   setup worst (ns)       -1.935       -0.531     +1.404  ok
   func     slow   setup TNS (ns)       -164.363       -1.646   +162.717  ok
   func     slow   max slew misses            48           33        -15  ok
   func     fast   hold worst (ns)        -0.044        0.008     +0.053  ok
   shift    slow   hold worst (ns)        -0.758       -0.027     +0.730  ok
   shift    fast   hold worst (ns)        -0.368       -0.009     +0.360  ok
   capture  slow   hold worst (ns)        -0.073        0.202     +0.276  ok
   capture  slow   max cap misses             35           33         -2  ok
   capture  fast   hold worst (ns)        -0.133       -0.116     +0.018  ok
   eco compare: PASS, none of 36 figures worse than the input (2 ps allowed on times)
   eco: result taken

The 33 slew and load misses that remain in the stage's own count are the pads that face the board, which the
sign-off holds to their delay tables' range and does not judge for slew.

Sign-off of the result
----------------------

``signoff run signoff/pxr_chip_rev2.toml --only slack,electrical,clocks,routing -j 4`` in a run of its own on the
result, once the closure stage had written it (with a5e68ff's pending list, whose rows for the fourth pass's misses
no longer had anything under them):

.. code-block:: text

   FAIL  slack        45 of 52 items passed
           fail setup/func/slow_1p08V_125C: -0.53113 ns, u_core.bank_rdata[318]$_DFFE_PN0P_/Q to
             u_core.u_lbuf.g_bank[6].u_bank.bist_fail$_DFFE_PN0P_/D; 13 of 8901 endpoints miss, by 1.646 ns in all
           fail hold/shift/slow_1p08V_125C: -0.027467 ns, bank_rdata[272] to bank_rdata[316]/SCD; 1 of 7248
           fail hold/shift/typ_1p20V_25C: -0.025796 ns, bank_rdata[362] to bank_rdata[312]/SCD; 3 of 7248
           fail hold/shift/fast_1p32V_m40C: -0.008706 ns, bank_rdata[362] to bank_rdata[312]/SCD; 2 of 7248
           fail hold/capture/typ_1p20V_25C: -0.02108 ns, mir_sync to u_mirror_sync.stage1/D; 1 of 16146
           fail hold/capture/fast_1p32V_m40C: -0.11554 ns, mir_sync to u_mirror_sync.stage1/D; 1 of 16146
   FAIL  electrical   28 of 32 items passed (the four failures are the stale pending rows; no limit item fails)
   FAIL  routing      5 of 9 items passed (three stale pending rows, and top_layer: the tool: row)
   OPEN  clocks       18 of 21 items passed
           fail slew/{func,shift,capture}/typ_1p20V_25C: 184.96 ps (at most 150), u_core.bank_rdata[316]$_DFFE_PN0P_/CLK; 6 of 7126 pins over

The shorts are gone: no routing rule and no short fails. Commit 0f2c5d5 lists each of these misses by name, with
its figure and cause, in signoff/pending, and takes out every row that has nothing under it.

The full sign-off command's run, as ``make signoff`` runs it (``-j 11 --record``, with a5e68ff's pending list),
05:25 to 06:31, and the own checks after it, to 06:46:

.. code-block:: text

   FAIL  slack        45 of 52 items passed (the six misses above, and the stale row on func hold at fast)
   FAIL  electrical   28 of 32 items passed (four stale rows; every limit item passes)
   FAIL  routing      5 of 9 items passed (three stale rows; top_layer under its tool: row)
   FAIL  lvs          24 of 25 items passed (the stale row on the short; LVS itself is clean)
   OPEN  clocks       18 of 21 items passed (clock-pin slew at typical in three modes)
   PASS  drc          3 of 3 items passed (863 rules and density), 3955 s
   PASS  antenna, grid, ir (0.569% on VDD), power (103.1 mW), bench, gatesim, coverage, mutants, rtl, equiv,
         crossings, structure, placement, macros, corners, parasitics, sdc, constrained, exceptions, goals
   SIGNOFF FAIL pxr_chip_rev2 (not signed off): 24 passed; failed: routing, lvs, slack, electrical; open: clocks;
     not applicable: frozen, rebuilt, levels, faults, record

Every own check passed (build/own/summary.tsv); among them:

.. code-block:: text

   clock_func_slow  clk 5828 sinks 4.552/4.882/5.648 ns skew 1.095 ns (by edge: rising 1.095, falling 0.251)
   clock_func_fast  clk 5828 sinks 2.090/2.231/2.602 ns skew 0.512 ns
   power_scaled     worst drop 0.711% of 1.2 V at x1.25, worst current density 53.7% of 70% of the limit on Metal1
   utilization      floorplan 52.53%, final 65.03% with decap and 62.38% without
   signal_layers    no signal net routed above Metal5

With the pending list of 0f2c5d5 (each miss above by name, every row with nothing under it taken out), the same
command (``-j 4 --record``, its own ``--out``) ran in a clean clone of 0f2c5d5 on the same output, 05:35 to 07:07:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   OPEN  slack        45 of 51 items passed
   PASS  lvs          24 of 24 items passed
   OPEN  routing      5 of 6 items passed (top_layer, the tool: row)
   OPEN  clocks       18 of 21 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN pxr_chip_rev2 (not signed off): 26 passed; open: routing, slack, clocks; not applicable: frozen,
     rebuilt, levels, faults, record

Both runs wrote the same 18 figures to runs/signoff.csv.

Causes
------

Read on the result's own timing reports (the sign-off's timing/MODE/CORNER/setup.rpt and hold.rpt) and its database:

- Func setup at slow and every shift hold miss run through one clock gate. ``_85403_`` (sg13g2_slgcp_1, the kit's
  only size; its enable is bank 6's ``capture_pending``) gates the clock of bank 6's 48 ``bank_rdata`` registers.
  Placement put it in the channel between banks 4 and 5 at (911.5, 1564.9) um, while the tree builder put that
  gated tree's root and most of its buffers in the channel between banks 6 and 7, at y of about 1830 um. Its output
  net reads 232 fF at slow, with 1.47 ns of slew and 1.34 ns of delay (188 fF and 0.47 ns of delay at fast), so its
  registers are clocked at 5.29 to 5.39 ns at slow, 0.7 to 0.8 ns later than the ``bank_rdata`` registers behind
  the neighbouring gates (4.57 to 4.59 ns). The late launch costs the setup path from ``bank_rdata[318]`` to bank 6's
  ``bist_fail`` (whose sdfrbpq_1 launch register also drives 219 fF at 1.38 ns of slew); the late capture costs the
  shift paths into ``bank_rdata[312]`` and ``bank_rdata[316]``, whose launch registers sit behind other gates.
- The clock-pin slew: the six registers are the loads of ``clknet_3_4__leaf__42253_``, a leaf of the same gated tree,
  whose buf_16 stands in the channel between banks 6 and 7 at (1081.4, 1837.1) um while its six registers lie in the
  channel between banks 4 and 5 (y 1542 to 1565 um), two SRAMs away. The tree builder clusters sinks without regard
  to the macros, and the far-sink rule (flow/clock_far_sinks.tcl, 400 um of Manhattan distance) did not reach these,
  at 306 um from their buffer on average.
- Capture hold on ``mir_sync``: the input is timed from the port against clk's insertion delay, about 2.1 ns at
  fast and 4.9 ns at slow. The path carries eight delay cells, and the closure stage's hold repair keeps off it,
  since its func setup at slow has 0.43 ns.

None of these was mended in this run. A mend of the first two is a placement of the clock gate beside its tree's
root, or a buffer beside it, and leaf buffers kept on their registers' side of an SRAM; both change the tree stage
or the closure stage and need a full pass, which has not run.
