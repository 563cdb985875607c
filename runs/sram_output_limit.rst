SRAM output load limit
======================

Global placement with the kit's SRAM timing views stopped in its first timing-driven round:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_core.u_lbuf.g_bank\[9\].u_bank.u_memory.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_256x48_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF
   Error: global_place.tcl, 67 RSZ-0169

The views give ``A_DOUT`` ``max_capacitance : "6.4e-14"``. The library sets no capacitance unit, so it is read in
picofarads, and the limit is 64 zF. The figure is 64 fF written in farads: the delay tables of the same pins end at
0.064 pF.

The Makefile now copies the three views into ``build/flow/lib`` with the limit written as 0.064, and the flow reads
the copies. Sign-off reads the kit's views, so every ``A_DOUT`` pin must be listed there as a pin whose limit no
cell meets.

=====================================  ===============  ==================
Run                                    SRAM views       Global placement
=====================================  ===============  ==================
kit views                              kit               stops, RSZ-0169
copied views                           build copies      completes
=====================================  ===============  ==================
