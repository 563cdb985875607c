Adder mapping in synthesis
==========================

At global route of the fourth full pass the worst func path at slow (-0.513 ns) ran from a vertical filter lane's
``column_value`` register into the horizontal filter's ``inner_product``, through about 60 alternating ``nand2``
gates of the adders between them. flow/synth.tcl passed the Kogge-Stone carry map
(``lcu_kogge_stone.v`` of the flow's platforms) to the first ``synth`` call only, which stops before the ``fine``
step whose techmap reads it, so the map was never used and the adders took Yosys's default Brent-Kung carry tree.
ABC then maps with its area script (``ABC_AREA = 1``).

Two synthesis settings were tried on the RTL of commit 8762c8e, each through global placement
(``make synth`` and ``make place`` on variants of their own, then ``make report-groups``, slow corner, placement
estimates, ideal clocks), against the fourth pass's own global placement:

=========================================  ==========  =========================  ========================
Synthesis                                  Cells       Worst path, vertical lanes  Horizontal filter tree
=========================================  ==========  =========================  ========================
Fourth pass (map unused, ABC area)         49,161      -1.672 ns                   -0.487 ns
Kogge-Stone map, ABC area                  50,289      -1.350 ns                   -0.426 ns
Kogge-Stone map, ABC speed (``ABC_AREA=0``)  77,760      not placed                  not placed
=========================================  ==========  =========================  ========================

Total negative slack at global placement went from -23.71 to -21.87 ns with the map. ABC's speed script gave 77,760
cells, above the 66,000 that the sign-off allows, and was not taken further. The map is now passed to the second
call, where it applies; the areas were 3,004,611 and 3,014,399 um2 of cells. This changes the synthesized netlist,
so the figures of the RTL freeze (38,011 logic cells, 49,127 cells with buffers and ties) are those of the earlier
synthesis. The change has not yet been through a full layout.
