CI rehearsal and repaired placement
===================================

``.ci/run`` was run on a fresh clone of commit 3827384 with an empty home folder, the way CI runs it (the lock folder
beside the clone). It passed in about 9 minutes on 8 threads: the model's self-test, ``lock``, ``design`` and
``bench`` (16 of 16 items), the flow through global placement, the constraint, supply and floorplan checks, the
early sign-off run and the four-state check of the synthesized netlist. The mutant check was not part of this
rehearsal; it joined the CI target afterwards.

.. code-block:: text

   outline: 738833 um2 of cells (7047 flops at scan area), 991899 um2 of macros
   outline: core 1112.16 x 2993.76 um for 52% utilization, die 1823 x 3705 um
   pass: utilization at the floorplan is 52.34% (target 52% within 1)
   constraints: 0 names in pxr_chip_func.sdc match nothing
   constraints: every endpoint is constrained
   PASS  constrained  19 of 19 items passed, 44 s
   PASS  sdc          24 of 24 items passed, 44 s
   PASS  exceptions   3 of 3 items passed, 44 s
   fourstate: 2132 checks, 0 failed

The same clone was then taken through ``make place-repair`` (slew and load repair, detailed placement, timing repair
and the flow's removal of repair-buffer chains) and ``make report-groups REPORT_ODB=3_6_place_repair_timing.odb``.
Slow corner, ideal clocks, placement parasitics, scan flops, clock gates, 5% derates, 3% setup uncertainty and the
duty-cycle terms:

=====================================  ========  =============================================================
Group                                  Slack ns  Worst path
=====================================  ========  =============================================================
SRAM read capture                      +0.735    ``g_bank[4]`` macro ``A_DOUT[0]`` to ``bank_rdata[192]``
Falling-edge SRAM port registers       +0.648    ``bist_mode`` to ``g_bank[1].bist_mode_port``
SRAM inputs from the port registers    +0.222    ``g_bank[0]`` write data port to ``g_bank[13]`` ``A_DIN[12]``
Position generator                     +0.016    ``scaled6[1]`` to ``u_arcsine.bound[4]``
Vertical filter lanes                  +0.017    ``triple_inner[0]`` to ``inner_product[53]``
Horizontal filter tree                 +0.006    ``inner_weight[3]`` to ``inner_product[23]``
Laser outputs                          +0.548    ``code_red[7]`` to ``las_r[7]``
Reset recovery                         +1.932    ``u_rst_core.stage2`` to ``u_tile_fetch.cache_plan[65]``
All of clk                             +0.006    the horizontal filter path above
=====================================  ========  =============================================================

The placed design meets the goal of no worse than -0.36 ns (5% of the period) at the slow corner. Global placement
alone ended with an overflow of 0.193 and 9.65% of area added by timing-driven placement. The timing repair started from
21 failing endpoints at -0.154 ns and ended at +0.002 ns, with 10 buffers inserted, 1 removed and 6 cells sized up;
the chain removal then left +0.006 ns. The horizontal filter, the vertical lanes and the position generator have
almost no margin after repair, so the clock tree and routing will need repair there too. Not run: hold at the fast
corner, the shift mode and anything after placement.
