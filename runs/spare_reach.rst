Spare-cell reach
================

The first placement reserved spare-cell groups on a square grid of 212 um pitch and two in each channel, and left
out the grid points that fell on the macro column. Measured on that placement, flops in the strip west of the column
and at the channel ends lay up to 232 um from the nearest group:

.. code-block:: text

   groups 72 flops 6800 worst 231.97 um at u_core.u_vid_in.line_index\[1\]$_DFF_PN0_; over 150 um: 472

``flow/rows.tcl`` now moves each grid point that falls on the column to the rows west and east of it, at the same
height. ``scripts/check_floorplan.tcl`` measures the reach on every placement.

.. code-block:: text

   rows: 82 spare-cell groups reserved, 14 of them in channels, grid pitch 212.1 um
   pass: 82 spare-cell groups reserved, every flop within 148.9 um of one (at most 150)

The new blockages moved the placement, and the worst path, the video FIFO's read pointer to a slot-complete flag,
moved with it. Its cells are spread further apart, and the slack fell by 0.7 ns: the path is sensitive to where the
video input logic lands, which a region for vid_in against the west edge would settle.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Spare groups                   72           82
Farthest flop from a group     232 um       148.9 um
Flops beyond 150 um            472          0
Setup WNS (slow, placement)    -0.569 ns    -1.274 ns
Horizontal filter tree         -0.557 ns    -0.748 ns
Position multiplies            -0.104 ns    -0.171 ns
=============================  ===========  ===========
