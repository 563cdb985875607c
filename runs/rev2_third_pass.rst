Third full pass of the revision (not completed)
===============================================

``make signoff`` started at 15:59 UTC on 2026-12-28 from a clean clone of commit 9d1790f with no build folder, on
eleven threads (``NUM_CORES=11``), under ``env -i``. The clone was fast-forwarded to commit b14af17 at 18:57, while
detailed routing ran, so that the closure stage would run with the hold guard of runs/closure_hold_guard.rst; the
commits between change only the closure stage (flow/eco_repair.tcl and its lines in the Makefile) and run records.
The pass was still in detailed routing when the working session ended, so it has no closure stage, GDS, hand-off
views or sign-off verdict.

Changes against the second pass
-------------------------------

- RTL: the SPI request synchronizer is cleared by ``rst_n`` alone and the settle lasts two edges
  (runs/spi_first_cycle.rst).
- Tree stage: each long SRAM input net feeds its bank groups through a chain of buf_16 repeaters along the column
  (flow/sram_input_buffers.tcl).
- Closure stage: hold repair kept off nets and loads under 1.5 ns of func setup slack at slow.

Figures reached
---------------

.. code-block:: text

   synthesis        50,411 cells, 3,012,783 um2 (synth_stat.txt)
   tree stage       sram inputs: 416 buffers and 250 repeaters on 146 nets whose SRAM pins span more than 300 um
                    balance: clk, 5828 sinks from 2.595 to 4.923 ns, target 4.614 ns; 474 + 50 buffers
                    worst slack max -0.16, worst slack min 0.12 (after setup and hold repair, placement estimate)
   global route     no overflow, 5,683,039 um; repair_timing from -1.192 to -0.406 ns (WNS), ending on
                    u_sample_path.u_hfilt.inner_product[47]; 125 hold buffers, worst hold +0.120 ns

The BIST address registers are no longer among the worst endpoints of the global-route repair, which ends on the
filters' multiplier paths (``u_hfilt.inner_product``, ``g_lane[*].u_vfilt_lane``). The second pass's repair at global
route ended at -0.245 ns on the same kind of path.

Detailed routing
----------------

Detailed routing started at 16:38. Its violation count against the second pass's, by iteration:

.. code-block:: text

   second pass  53871 31888 31052 4050 1275 525 414 243 215 181 157 74 69 69 23 23 5 5 3 2 2 0
   third pass   55517 33976 31476 3621 1219 604 485 337 197 132 126 124 88 72 37 37 20 20 17 17 17 11 11 11 11 11
                9 9 8 8 8 8 8 18 5 5 5 5 5 5 5 5 5

From iteration 35 (19:24) on, five Metal2 violations stayed, each between the root net of a gated clock's tree and
a signal net, within about 25 um of each other (report 5_route_drc.rpt-40.rpt):

.. code-block:: text

   Metal Spacing  clknet_0__42221_ / net20838   (437.86, 1793.25) - (437.90, 1793.97)
   Metal Spacing  clknet_0__42221_ / net20838   (437.87, 1793.25) - (437.90, 1793.54)
   Metal Spacing  clknet_0__42216_ / _30828_    (449.72, 1789.51) - (449.81, 1789.54)
   Short          clknet_0__42234_ / net20846   (461.18, 1744.10) - (461.20, 1744.82)
   Short          clknet_0__42234_ / net20846   (461.18, 1744.53) - (461.20, 1744.82)

The iterations there took 10 minutes and more each, against under a minute earlier, and the count fell to 3 at
iteration 46 (20:41) and stayed there through iteration 52 (21:11). The spot lies west of the macro column, away from the new SRAM repeaters (x from 784 to
935 um). The step was still running when the working session ended, and it was stopped with it.

Trial: more Metal2 room at global route
---------------------------------------

The global-route stage (``do-5_1_grt``, eight threads) was run in a scratch checkout on this pass's tree-stage
database with a Metal2 adjustment of 0.65 in place of the flow's 0.2 (flow/fastroute.tcl; Metal3 to Metal5 kept at
0.05, since larger reductions there leave gcells near the pads and the column with no capacity). Metal2 then offered
314,842 of its 950,863 resources, where the flow's own global route of the same database put a demand of 214,631
on Metal2. After 40 minutes the first
global route was still in its overflow iterations and had taken the non-default rule off three clock nets
(``u_core.u_rst_video_pix.clk``, ``_42253_``, ``clknet_0__42244_``), so it was stopped; the flow's own global
route of the same database took 55 seconds with no overflow (the figures above). A flat Metal2 reduction of that size does not suit
this floorplan. Not yet tried: placement padding or a soft blockage where the gated roots meet west of the column,
judged on this placement at global route.

Trial: clock nets from Metal3 up
--------------------------------

The same global-route stage was run in a scratch checkout of commit 8ae4385 on this pass's tree-stage database, with
clock nets routed from Metal3 to Metal5 and signal nets on Metal2 to Metal5 (flow/route_layers.tcl). Results:

.. code-block:: text

   global route     no overflow, 5,674,939 um, 43 s for the first route
   root nets        guides of the clknet_0_* nets by layer: Metal2 628 (one per pin, for pin access), Metal3 1059,
                    Metal4 438, Metal5 20; the flow's own route of the same database: Metal2 1060, Metal3 477,
                    Metal4 30, Metal5 2
   repair_timing    -1.435 to -0.622 ns (WNS), ending on u_pos_gen.phase_acc[31]

A timing session on each database at slow, in func, on the global-route estimate (layer_rc.tcl), read:

.. code-block:: text

                                         flow's route   clock nets from Metal3
   worst slack                           -0.463 ns      -0.549 ns
   weight_inner[2] -> g_lane[1] inner_product[88]
                                         -0.296 ns      -0.549 ns
   clock arrival at weight_inner[2]      4.908 ns       5.124 ns

The launch register hangs on a gated branch that the tree stage's balance had measured with the flow's layers; with
its nets moved up, it came 0.22 ns later against a capture branch that did not move as much. The balance therefore
plans its routes with the same clock layers (commit c0ba900), and the next pass runs the tree stage again with it.
