First clock-tree trial
======================

To see what the clock-tree stage will face, the repaired placement of commit 1b18279 was taken through the ORFS
``cts`` target with the platform's stock tree settings, none of the project's own clock or repair hooks, and the
functional SDC. This is a trial, not a step of the project's flow, and it decided only what the next stage must
handle.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 118 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2121 sinks.
       final |  2 |  72 |  93 |  0 | 23 | +0.0% |  -0.161 |  -0.2 |  -0.4 |  3 | u_core.u_lbuf.g_bank\[2\].u_bank.u_memory.u_macro/A_D...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 367 endpoints with hold violations.
       final |  0 | 453 |  0 | +0.4% | -4.917 | -168.848 | las_g[0]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 453 hold buffers.

What it shows, with likely causes that have not yet been analysed path by path:

- Setup after the tree misses by 0.161 ns at an SRAM input pin of bank 2, fed from the falling-edge port
  registers. The stock tree builds the macros' clock pins as a tree of their own, apart from the registers'.
- Hold misses by up to 4.9 ns on the laser outputs. The laser-code registers and the forwarded ``las_clk`` leave
  through the same divided clock, and with the tree built the output's minimum delay is timed against the
  propagated ``las_clk``; the outputs need the delay cells of the design review's R12 and a tree that keeps
  ``las_clk``'s pad path and the laser-code registers' clock together.
- The stock settings leave the hold repair unable to finish. The project's own clock-tree hooks (fanout of 8,
  the SDC read again after the tree, both corners loaded, the shift mode's hold) are still to be written.

The same trial database was then taken through the stock global routing step (``5_1_grt``), again without the
project's own hooks. Global routing on Metal2 to Metal5 ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          882656        232525           26.34%             0 /  0 /  0
   Metal3         1113010        183356           16.47%             0 /  0 /  0
   Metal4          892331         98248           11.01%             0 /  0 /  0
   Metal5         1099510         36733            3.34%             0 /  0 /  0
   Total          3987507        550862           13.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5022633 um

The floorplan leaves the routing layers lightly used, so detailed routing is not expected to be the limit; timing
after global routing was not read.
