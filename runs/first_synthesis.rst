First synthesis at full size
============================

The whole RTL at commit 3738c7f, with ``LANES = 2``, was synthesized by ``make synth`` (Yosys with
``ABC_AREA = 1``, clock gates from ``clockgate``, slow corner, 7.273 ns for ABC).

.. code-block:: text

   84970 3.25E+06 cells
      14 9.92E+05   RM_IHPSG13_1P_256x48_c2_bm_bist
   37844 2.75E+05   sg13g2_buf_1
    6741  3.3E+05   sg13g2_dfrbpq_1
     135 4.16E+03   sg13g2_slgcp_1

===================================  ==========
Figure                               Value
===================================  ==========
Standard cells, all                  84,869
ABC buffers (``sg13g2_buf_*``)       43,510
Logic cells without ABC buffers      41,359
Flops                                6,741
Clock gates (14 in RTL, 121 added)   135
Cell area with buffers               1,007,227 um2
Cell area without buffers            662,650 um2
===================================  ==========

The logic cells stand 25% above the planned 33,000 with the smallest lane count the plan allows, so ``LANES = 2``
is the value nearest the plan. The floorplan removes the ABC buffers (``REMOVE_ABC_BUFFERS = 1``), and the core is
sized from the netlist without them. Two input pads (``scan_en`` and ``vid_hsync``) were missing from this netlist,
because nothing in the RTL reads their core nets, and the bus-bit pads carried generate-loop names
(``g_pad_vid[3].u_pad_vid_r``) in place of the pad table's (``u_pad_vid_r_3``). The placement runs recorded here used a
local edit of ``rtl/pxr_chip.sv`` with the pad table's names and kept pads, not yet in the repository.
