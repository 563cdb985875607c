===========
Spare cells
===========

``pxr_chip`` carries groups of unused cells spread over the core, so that a
logic fix after tape-out can be made by changing metal and vias alone. Each
group has nine cells in a room two rows high and 16.3 um wide that the
floorplan reserves. Two rooms sit in each channel between SRAM pairs, one
beside the macro column at each channel's height, and the rest on a grid of
212 um pitch over the core. The groups are placed after detailed placement
and never move.

Group contents
==============

A group ``N`` holds the following instances. Both tie cells drive low.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Instance
     - Cell
     - Inputs tied by
   * - ``spare_N_flop``
     - ``sg13g2_dfrbpq_1``
     - ``spare_N_tie_a`` (D, CLK and RESET_B)
   * - ``spare_N_mux``
     - ``sg13g2_mux2_1``
     - ``spare_N_tie_a`` (A0, A1 and S)
   * - ``spare_N_inv``
     - ``sg13g2_inv_1``
     - ``spare_N_tie_a``
   * - ``spare_N_nand_a``, ``spare_N_nand_b``
     - ``sg13g2_nand2_1``
     - ``spare_N_tie_b``
   * - ``spare_N_nor_a``, ``spare_N_nor_b``
     - ``sg13g2_nor2_1``
     - ``spare_N_tie_b``
   * - ``spare_N_tie_a``, ``spare_N_tie_b``
     - ``sg13g2_tielo``
     - (drive the nets ``spare_N_tie_a_net`` and ``spare_N_tie_b_net``)

Every output is left open. Each tie cell drives at most eight inputs. The
spare flop is held in reset, since its RESET_B is tied low, so you must
connect RESET_B to a reset net, or to a tie-high, whenever you use the flop.
Its CLK must then be taken from a leaf of the clock tree that clocks the
logic it joins.

The gates, the tie cells and the tie nets are marked dont_touch in the
database, so that no repair step uses or resizes them. The flop is not marked, because the
marking stops the clock tree builder. A change script must clear the marking
(``unset_dont_touch``) on every cell and net that it reconnects.

Making a metal-only change
==========================

In a metal-only change Metal1 to Metal5 and the vias Via1 to Via4 may be
changed. Every base layer stays as it is, and so do Cont, TopVia1, TopVia2,
TopMetal1 and TopMetal2, which carry the power grid and the bond pads. The
spare cells' pins are on Metal1 inside the cells. The tie nets are routed on
Metal2 and Metal3 with pin access on Metal1.

A change is made on the final database by a script in an OpenROAD session:

1. Pick the group nearest to the logic that you change from the table below.
2. Disconnect each input that you need from its tie net, and connect it and
   the output to the nets of the fix. Leave the other inputs tied.
3. Run the closure stage's routing session (``make eco-route``). It drops
   the wires of every net whose pins changed since the signatures were
   written, plans those nets afresh with the global router and routes them
   with the detailed router, in rounds until no violation remains.
4. Write the GDS again (``make final-gds``) and run sign-off on it.

Note that the routing session repairs antennas by inserting diodes, which
changes the base layers. In a metal-only change every antenna violation must
be fixed in metal instead, for example by a jump to a higher layer, so you
must check the session's log for inserted diodes and treat any as a failure.
Then compare the base layers of the new GDS with those of the released one.

Group table
===========

The table is written by ``scripts/check_spares.tcl`` (``make spare-table``),
which also checks that every flop lies within 150 um of a group centre and
that the groups make up about 1.5% of the instances. The farthest flop of a
group is the farthest of the flops that have that group as their nearest.

.. include:: spare_cells_table.rst
