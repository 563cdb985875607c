Flow rehearsal
==============

The continuous-integration sequence ran on the working tree after commit d66dc34, while RTL files were being edited,
with kept tie cells on ``scan_out`` added to ``pxr_core`` as the scan stitching needs. It ran as ``make place``, ``make check-constraints``,
``signoff run --early`` on the placed database, and ``make check-floorplan``.

.. code-block:: text

   outline: 738024 um2 of cells (7047 flops at scan area), 991899 um2 of macros
   outline: core 1111.68 x 2993.76 um for 52% utilization, die 1822 x 3705 um
   rows: 96 spare-cell groups reserved, 14 of them in channels, grid pitch 212.1 um
   constraints: every endpoint is constrained
   PASS  constrained  19 of 19 items passed, 34 s
   PASS  sdc          24 of 24 items passed, 34 s
   PASS  exceptions   3 of 3 items passed, 34 s
   SIGNOFF PARTIAL pxr_chip (not signed off): 3 passed; not applicable: lock, placement
   pass: 96 spare-cell groups reserved, every flop within 135.4 um of one (at most 150)
   check: every floorplan and scan check passed

The first floorplan check of this sequence failed on the spare-cell reach (150.1 um at one flop). The channel groups
moved from a quarter and three quarters of the channel to a third and two thirds, with a group west and east of the
column at each channel's height; the farthest flop is then 135.4 um from a group.

==========================  ==========
Step                        Time
==========================  ==========
Synthesis to placement      289 s
Constraint check            10 s
Early sign-off              35 s
Floorplan check             7 s
==========================  ==========

The early sign-off run used a configuration with the modes, files, pins and port entries that the flow needs (listed
in the flow's hand-over), beside the repository's corners and macro. Global placement WNS at the slow corner was
-1.270 ns (``u_pos_gen.u_mirror.edge_phase[3]`` to ``u_pos_gen.crossed``), TNS -10.63 ns.
