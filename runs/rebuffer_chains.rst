Rebuffer chains
===============

``make place-repair`` on the rehearsal's placement ended with -0.474 ns on the horizontal filter:

.. code-block:: text

   u_core.u_sample_path.g_lane[1].u_vfilt_lane.column_value[27]$_DFF_PN0_/Q
     ... _44016_/Y (sg13g2_nand2b_1)
     rebuffer20118/X ... rebuffer20107/X   (10 x sg13g2_buf_1)
     _44018_/X (sg13g2_xor2_1) ... _55593_/Y (sg13g2_o21ai_1)
     rebuffer20039/X ... rebuffer20023/X   (17 x sg13g2_buf_1)
     _62748_/X (sg13g2_xor2_1)
   u_core.u_sample_path.u_hfilt.inner_product[61]$_DFF_PN0_/D
                                    -0.474   slack (VIOLATED)

``repair_timing`` had strung 27 single-drive buffers in series on the path. Removing every rebuffer cell that feeds or
is fed by another (95 of 133) took the design to -0.11 ns, and sizing and pin swaps alone then to -0.04 ns (before
legalization). ``flow/rebuffer_chains.tcl`` now does this after the placement's timing repair, then legalizes.

========================================  ==========  =========
Placement with timing repair              WNS ns      TNS ns
========================================  ==========  =========
Repair alone                              -0.474      -1.56
Chains removed                            -0.11       -0.48
Chains removed, sizing and pin swaps      -0.04       -0.04
In the flow, later RTL (9 chained cells)  +0.006      0.00
========================================  ==========  =========

The last row is a later state of the RTL, so it is not a like-for-like comparison: there ``repair_timing`` reached
+0.002 ns, detailed placement left -0.029 ns, and the hook removed 9 chained cells and repaired to +0.006 ns.
