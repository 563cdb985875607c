Placement of the restructured position generator
================================================

``.ci/run`` passed on a fresh clone of commit 1b18279 in about 13 minutes on 8 threads, now with the mutant check
(28 of 30 caught over all modules, 16 of 20 in control logic). The same clone was taken through
``make place-repair`` and ``make report-groups`` on the global placement and on the repaired placement.

.. code-block:: text

   outline: core 1115.52 x 2993.76 um for 52% utilization, die 1826 x 3705 um
   pass: utilization at the floorplan is 52.35% (target 52% within 1)
   [INFO GPL-0101]    Iter: 1011, overflow: 0.194, keep resizer changes at: 1, HPWL: 2675002584
   [INFO RSZ-0098] No setup violations found
   repair: 0 rebuffer cells in chains

Slow corner, ideal clocks, placement parasitics, scan flops, clock gates, 5% derates, 3% setup uncertainty and the
duty-cycle terms, slack in ns:

=====================================  ================  ================
Group                                  Global placement  After repair
=====================================  ================  ================
SRAM read capture                      +0.841            +0.750
Falling-edge SRAM port registers       +0.899            +0.898
SRAM inputs from the port registers    +0.484            +0.506
Position generator                     +0.510            +0.356
Vertical filter lanes                  +0.241            +0.050
Horizontal filter tree                 -0.370            -0.028
Laser outputs                          +0.539            +0.526
Reset recovery                         +1.570            +1.550
All of clk                             -0.370            -0.028
=====================================  ================  ================

Against commit 3827384 (runs/ci_rehearsal.rst) the position generator gained 0.34 ns after repair, and the worst
path is now the horizontal filter's multiply from ``column_value`` to ``inner_product``, -0.028 ns after repair and
within the goal of -0.36 ns. The flow's timing repair found no violation with its own view (``RSZ-0098``), while the
group report, which reads the SDC afresh with the duty-cycle terms, shows -0.028 ns; the difference was not analysed.
The repaired design has 45,147 cells. Not run: the fast corner, the shift mode and anything after placement.
