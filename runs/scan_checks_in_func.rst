Scan checks in functional mode
==============================

With ``scan_en`` held low by case analysis, the placed design still showed scan paths in the functional timing:

.. code-block:: text

   u_core.u_sample_path.u_tile_fetch.cache_pair[8]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    6.481   14.426   -7.945 (VIOLATED)
   u_core.u_vid_in.u_fifo.storage[635]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)  929.342  932.761   -3.419 (VIOLATED)
   [WARNING STA-1010] No common period was found between clocks clk_half and vid_clk.

The kit's scan flops give the setup and hold checks of ``SCD`` (and of ``D``) no condition on ``SCE``, so case analysis
on the enable leaves both inputs timed. A video pin's 12 ns input delay then reached a chain head in the clk domain,
and chains that pass from one clock's registers to another's made paths between clocks that share no period.

A false path to every ``SCD`` pin removed them from the timing, but the early sign-off run then failed the
crossings item, since a false path also takes away the bound of the scan hops between clocks:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk to vid_clk: no bound on the paths to u_core.u_vid_in.even_pixel[0]$_DFFE_PN0P_/SCD, ...

Disabling the ``CLK`` to ``SCD`` check arcs of the scan flops in the functional SDC (and ``CLK`` to ``D`` in the shift
SDC) passed. The floorplan step applies the same disable once the scan flops exist, so that the flow's later stages
read it from ``2_1_floorplan.sdc``.

================================  ============  ============================
Functional SDC                    Setup WNS     Early sign-off
================================  ============  ============================
Scan inputs timed                 -7.95 ns      not run
False path to SCD                 -0.57 ns      FAIL (constrained)
CLK to SCD arcs disabled          -0.57 ns      PARTIAL (sdc, constrained and exceptions pass)
================================  ============  ============================
