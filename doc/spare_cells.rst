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

Every output is left open, except where an ECO has used the cell (below).
Each tie cell drives at most eight inputs. The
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

A change is made on the final database by two scripted sessions, as the
first ECO does (``make eco1-layout``, ``flow/eco1_connect.tcl`` and
``flow/eco1_route.tcl``):

1. Pick the group nearest to the logic that you change from the table below.
2. In the connection session, clear the dont_touch marking of every cell and
   net that you reconnect, disconnect each input that you need from its tie
   net, and connect it and the output to the nets of the fix, then mark them
   again. Leave the other inputs tied. A net that only lost pins keeps its
   wire, cut back from each lost pin to the junction where the branch left
   the rest (``flow/eco1_trim.tcl``), if the cut wire still reaches every
   remaining pin, lies on no lost pin nor over one on the layer above, and
   meets the antenna rule; otherwise it keeps its routing guides. Drop the
   wires of every other net whose pins changed and write the lists of those
   nets. Rerouting a net from scratch moves it to new tracks, and on the
   first ECO the coupling of such nets turned release 1.0's worst func setup
   path into a miss.
3. In the routing session, every other routed net is held as special
   wiring, which the detailed router treats as a fixed obstacle, and the
   changed nets alone are routed. A held net that the router finds in a
   violation with a changed net (typically a wire laid over a spare output
   pin while it was open) is released and routed again in a new session.
   Antenna violations are mended by lifting the net to Metal4 and Metal5
   beside the gate, never by diodes. The session then gives the held nets
   their wires back and checks that no cell was added, moved or resized. A
   check session runs the router's rule check on the whole block and
   releases each held net that lies in a violation with a routed one. The
   held copy includes the router's minimum-area patches, read from the DEF
   writer, since a new wire placed too close to a patch that the router
   does not see is a spacing violation.
4. Write the GDS again and run sign-off on it with a ``[frozen]`` table that
   keeps the base layers.

Note that the closure stage's routing session (``make eco-route``) repairs
antennas by inserting diodes, which changes the base layers, so it must not
be used for a metal-only change.

ECOs on this database
=====================

The first ECO (release 1.1) uses the tie-low cell of each of groups 0 to 13,
one group beside each line-buffer bank: the bank's clock gate has its test
enable moved to the group's ``spare_N_tie_a_net``, so each ``spare_N_tie_a``
now also drives a gate pin. The spare check counts these 14 cells as used,
and the table marks them.

The ECO first built the bank gate's new enable (the old enable AND NOT
``scan_en``) from three gates of the same group: an inverter of ``scan_en``,
a NAND and a second inverter. That change was metal only, but the group lies
about 100 um from the gate, and the enable's half-cycle path gained about
230 um of wire and two gates; func setup at the slow corner missed on three
banks with every choice of the group's cells (runs/eco1_metal_change.rst).
The bank enables are therefore made by two new gates beside each bank gate,
in the place of fill cells, and these groups' logic cells stay unused. A
change on a path with little margin needs a cell beside its load rather
than a group up to 150 um away.

Group table
===========

The table is written by ``scripts/check_spares.tcl`` (``make spare-table``),
which also checks that every flop lies within 150 um of a group centre and
that the groups make up about 1.5% of the instances. The farthest flop of a
group is the farthest of the flops that have that group as their nearest.

.. include:: spare_cells_table.rst
