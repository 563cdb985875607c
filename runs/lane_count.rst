Lane count from the synthesized cell count
==========================================

The RTL of commit ce15871 (the reduced filter datapath) was synthesized three times by ``make synth``, each time
from a scratch copy of ``rtl/`` in which only ``LANES`` in ``pxr_pkg.sv`` differed (flow variants ``lanes2``,
``lanes3`` and ``lanes4``; Yosys with ``ABC_AREA = 1`` and clock gates, slow corner). Counts are from each
variant's ``synth_stat.txt``; logic cells leave out the buffers that ABC inserts (the floorplan removes them), the 14
macros and the 89 pads.

=====  ==========  =======  ===================  =====  ===============
LANES  All cells   Buffers  Logic, no buffers    Flops  Area um2
=====  ==========  =======  ===================  =====  ===============
2      47,936      10,970   36,863               7,047  2,993,051
3      52,950      12,457   40,390               7,188  3,045,062
4      91,774      47,103   44,568               7,347  3,382,910
=====  ==========  =======  ===================  =====  ===============

The plan's estimate is 33,000 cells. ``LANES = 2`` comes nearest (12% above), so it stays. The areas include the
macros' 991,899 um2.

The first synthesis, before the datapath was reduced (commit 3738c7f), gave 41,359 logic cells at ``LANES = 2``
(see the first synthesis record), so the reduction took about 4,500 cells off the whole chip in the flow's own
synthesis. A scratch synthesis of the datapath alone, with another script and no clock gating, had shown 39,977 to
25,408 cells. Why the flow's count moved less was not analysed.
