First placement at full size
============================

``make place`` took the RTL of commit 3738c7f (with the pad names of the pad table, see the first synthesis) through
synthesis, floorplan, power grid and timing-driven global placement in 254 s on 8 threads. ``make
check-constraints``, ``make check-floorplan`` and ``make report-groups`` then ran on ``3_3_place_gp.odb``.

.. code-block:: text

   outline: 732715 um2 of cells (6800 flops at scan area), 991899 um2 of macros
   outline: core 1107.84 x 2993.76 um for 52% utilization, die 1819 x 3705 um
   macro column: 2166.46 um tall, pair pitch 309.96 um, 3.26 um between back-to-back edges
   rows: 72 spare-cell groups reserved, 14 of them in channels, grid pitch 212.1 um
   rows: 6930 decap cells, one every 84.00 um of row
   supply: every supply pin is on a net, and VDD and VSS pass check_power_grid
   scan: 6800 flops in 24 chains
   [INFO GPL-1013] Total timing-driven delta area: 49261.90 (+6.20%)
   constraints: 0 names in pxr_chip_func.sdc match nothing
   constraints: every endpoint is constrained
   pass: utilization at the floorplan is 52.30% (target 52% within 1)
   check: every floorplan and scan check passed

Timing is at the slow corner with ideal clocks and placement parasitics, scan flops, clock gates, 5% derates and the
SDC's uncertainty. The worst setup path of each group:

=====================================  ========  ==============================================================
Group                                  Slack ns  Path
=====================================  ========  ==============================================================
SRAM read capture                      +0.942    ``g_bank[4]`` macro ``A_DOUT[12]`` to ``bank_rdata[204]``
Falling-edge SRAM port registers       +0.383    ``g_bank[13]`` ``grant_address[5]`` to ``address_port[5]``
SRAM inputs from the port registers    -0.107    ``g_bank[0]`` ``bist_enable_port`` to ``g_bank[13]`` ``A_BIST_MEN``
Position multiplies                    -0.104    ``u_pos_gen.slope2[4]`` to ``u_pos_gen.product3[20]``
Vertical filter lanes                  -0.090    ``g_lane[0]`` ``weight_inner[1]`` to ``g_lane[1]`` ``inner_product[53]``
Horizontal filter tree                 -0.557    ``g_lane[1]`` ``column_value[27]`` to ``u_hfilt.inner_product[71]``
Laser outputs                          +0.556    ``u_las_out.code_red[7]`` to ``las_r[7]``
Reset recovery                         -0.106    ``u_rst_clk.stage2`` to ``g_bank[8]`` ``address_port[5]`` reset
All of clk                             -0.569    ``u_vid_in.u_fifo.read_binary[2]`` to ``slot_complete[5]``
=====================================  ========  ==============================================================

===========================  ==========
Figure                       Value
===========================  ==========
Setup WNS                    -0.569 ns
Setup TNS                    -19.07 ns
Hold WNS (ideal clocks)      +0.097 ns
Final placement overflow     0.0985
Standard cells, no decap     46,131
Their area                   798,904 um2
===========================  ==========

The clk WNS misses the placement goal of -0.36 ns on two RTL paths: the video FIFO's read pointer through the line
writer to a slot-complete flag (26 levels), and the 14 by 11 bit multiply of ``hfilt`` in one stage. The shared BIST
port registers in bank 0 reach all 14 macros across 2.1 mm in half a period. With ideal clocks the laser outputs are
not yet credited with las_clk's own pad delay, which the tree adds.
