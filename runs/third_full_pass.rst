Third full pass: clock balance, matched wire estimates, wider west rows
======================================================================

The flow was run from synthesis with the changes that followed the second full pass: the outline fixed at the
frozen figures (1827 x 3705 um, core 1116 x 2994 um), the clock balance and test clock taps after the tree
(``flow/clock_balance.tcl``, runs/clock_balance_trial.rst), wire estimates matched to the extraction
(``flow/layer_rc.tcl``, runs/rc_correlation.rst), repair at the slow, typical and fast corners with a hold margin
of 0.12 ns, the rewritten closure stage and the fill fix. RTL of commit 8762c8e; eight threads throughout.

First attempt (variant pass3, stopped at global route)
------------------------------------------------------

The first attempt, with the macro column 60 um from the core's west edge as before, was stopped during detailed
routing once its global route had been read one corner at a time (``make stage-timing``):

.. code-block:: text

   stage timing: pxr_chip_func slow 5_1_grt.odb: setup -5.440 ns (tns -170.02), hold 0.163 ns (tns 0.00), 276 slew and 66 load misses

   u_core.u_vid_in.u_fifo.read_select[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)      4.895
   place18019/X (sg13g2_buf_1)     0.461 pF   2.388 slew   1.865                9.536
   _74214_/Y (sg13g2_nand4_1)      0.272 pF   4.787 slew   3.841               15.594
   u_core.u_lbuf.u_arb.write_data[1]$_DFFE_PN0P_/D                             15.717
                                                                -5.440   slack (VIOLATED)

The video FIFO (1,120 storage registers and a 16-to-1 read multiplexer on 70 bits) had been spread along the 60 um
of rows west of the macro column over about 2.5 mm, so its read select drove buffer chains of that length and the
multiplexer's last stage drove 272 fF into the line writer's data register. The column was moved to leave 200 um of
rows west of it (MACRO_COLUMN_WEST, commit 2f54f6f); the column still lies in the west half of the core. The same
commit buffers the test clock taps' branches (design review C1). The outline did not change.

Layout (variant pass4, commit 2f54f6f)
--------------------------------------

.. code-block:: text

   2_1_floorplan 1:05   3_3_place_gp 7:47   3_4_place_resized 3:14   3_5_place_dp 2:09   4_1_cts 9:41   5_1_grt 12:26
   outline: die 1827 x 3705 um, core 1116.00 x 2993.76 um, utilization 52.00%

   balance: clk, 5795 sinks from 2.319 to 3.411 ns, target 3.306 ns (percentile 97)
   balance: clk, pass 3, 12 buffers, sinks from 3.205 to 3.430 ns
   balance: clk, 424 buffers in all
   balance: u_core.u_vid_clk_mux.u_mux, 217 buffers in all
   balance: u_core.u_vid_clk_mux.u_mux tree 2.002 ns, clk wanted at 1.303 ns, tap moved to clknet_1_1_2_clk_core with 2 branch buffers, 0 buffers, arrival 1.607 ns, slew 0.037 ns
   balance: u_core.u_spi_sck_mux.u_mux tree 1.175 ns, clk wanted at 2.131 ns, tap moved to clknet_2_1_0_clk_core with 3 branch buffers, 0 buffers, arrival 2.523 ns, slew 0.037 ns
   balance: u_core.u_clk_half_mux.u_mux tree 1.730 ns, clk wanted at 1.576 ns, tap moved to clknet_3_6_0_clk_core with 2 branch buffers, 0 buffers, arrival 2.000 ns, slew 0.038 ns

After the tree's repair the flow's own view (both corners, placement estimates) read setup -0.13 ns and hold
+0.12 ns. Hold repair by mode then added 132 buffers in func at the fast corner (from -0.87 ns), 846 in shift
(from -2.28 ns) and 223 in capture (from -3.16 ns). The shift misses are on the scan inputs from the video pads,
whose tester timing is referred to the clock at the port, so each needs as much delay as the clock tree's latency.

Global route had no overflow. Its repair took func setup from -1.970 ns (682 endpoints) to -0.558 ns (31):

.. code-block:: text

   Total          3859743        579320           15.01%             0 /  0 /  0
       0* | ... |   -1.970 |      -87.6 |     -336.4 |    682 | u_core.u_sample_path.u_tile_cache.cache_line\[96\]$_DFFE_PN0P_/D
    final | ... |   -0.558 |      -10.3 |       -4.1 |     31 | u_core.u_lbuf.g_bank\[13\].u_bank.capture_pending$_DFF_PN0_/D

``make stage-timing`` on that database, one corner a session:

==================  ===========  ===========  ===============
Mode, corner        Setup (ns)   Hold (ns)    Slew / load
==================  ===========  ===========  ===============
func slow           -0.583       +0.214       77 / 34
func fast           +1.462       +0.094       32 / 32
shift slow          +0.595       -0.666       77 / 34
shift fast          +5.268       -0.611       32 / 32
capture slow        +0.595       -0.025       77 / 34
capture fast        +5.268       -0.280       32 / 32
==================  ===========  ===========  ===============

The worst func paths were a falling-edge BIST read port of bank 13 into ``capture_pending`` (-0.583 ns), and the
slow-axis step ``vstep`` into ``row_position`` and a clock-gate enable (-0.40 and -0.36 ns) through a chain of
``rebuffer`` cells that the global-route repair strung. The second pass had read -1.07 ns here with the platform's
wire values, which routing turned into -1.99 ns. Detailed routing was started from this database.
