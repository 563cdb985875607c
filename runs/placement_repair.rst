Placement with timing repair
============================

The placement of the spare-reach run was taken on through the flow's remaining placement steps (``3_4`` repair of
slew, load and fanout, ``3_5`` detailed placement, ``3_6`` timing repair) to see how far the global placement's
figures are from a repaired placement. These steps are not yet part of the Makefile's ``place`` target.

.. code-block:: text

   [INFO RSZ-0094] Found 98 endpoints with setup violations.
          0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -1.375 | -8.9 | -27.8 | 98 | u_core.slot_complete\[4\]$_DFFE_PN0P_/D
       final |  1 | 77 | 33 | 0 | 27 | +0.0% |  0.000 |  0.0 |   0.0 |  0 | u_core.u_sample_path.u_hfilt.outer_product\
   [INFO RSZ-0033] No hold violations found.
   Took 30 seconds: repair_timing -repair_tns 100

The repair sized 77 cells up and added 33 buffers. ``make report-groups`` on ``3_6_place_repair_timing.odb``, with the
functional SDC read afresh:

=====================================  ================  ================
Group                                  Global placement  After repair
=====================================  ================  ================
SRAM read capture                      +0.943            +0.851
Falling-edge SRAM port registers       +1.418            +1.408
SRAM inputs from the port registers    -0.119            +0.163
Position generator                     -0.171            -0.040
Vertical filter lanes                  -0.079            +0.007
Horizontal filter tree                 -0.748            -0.064
Laser outputs                          +0.384            +0.372
Reset recovery                         -0.090            +0.062
All of clk                             -1.274            -0.064
=====================================  ================  ================

Slacks in ns, slow corner, ideal clocks, placement parasitics. The repaired placement meets the goal of -0.36 ns for
clk, and the video FIFO path that bounded the global placement is repaired by sizing. The horizontal filter's
single-stage multiply remains the worst path. Hold slack with ideal clocks is +0.101 ns.
