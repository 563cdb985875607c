Clock plan of the revision
==========================

Release 1.1's ``clk`` tree reached its sinks 3.87 to 4.42 ns after the pad's rising edge at the slow corner on the
routed layout (skew 0.550 ns), and its falling-edge sinks 4.56 to 4.95 ns after the falling edge. The net from the
last pad buffer ran 2,475 um to four roots in the channels between SRAM pairs, the tree builder's H-tree put a
repeater every 200 um, and the balance then padded the ungated registers with up to seven buffers. The falling-edge
SRAM port registers and their macros shared only the pad and its buffers, so the derate of about 4 ns of tree on each
side came off release 1.1's worst func path, ``bist_address_port[5]`` into bank 7 (+0.003 ns).

The revision's plan (specification, Distribution of clk) puts a trunk of two buffers from the pad to a root beside
the column at the height of the load centroid, six branches and 20 taps above the tree builder, one tap for each
channel. Each trial below ran the tree stage of the revision's flow on the same placed database (``3_place.odb`` of
the revision's RTL), at the slow corner. The balance's figures are its own, on a global route of the whole design;
the others come from placement estimates, read by a script outside the flow, rising-edge ``clk`` sinks only.

.. list-table:: Tree-stage trials on the revision's placement, ``clk`` at slow
   :header-rows: 1

   * - Trial
     - Change
     - Before balance
     - After balance
     - Cause found
   * - A
     - trunk, root, branches and taps
     - 1.947 to 4.257 ns
     - 3.813 to 4.283 ns, 1,031 buffers
     - gates whose registers span the die: a subtree of 506 sinks, 1,544 um of wire a sink, 7 to 8 levels
   * - B
     - A, and gates cloned per 400 um group of registers
     - 1.917 to 2.964 ns
     - 2.731 to 3.005 ns, 517 buffers
     - func setup -0.83 ns after the tree's repair: an enable gate drove 15 clones over 0.69 pF (4.42 ns slew)
   * - C
     - B, and the ``vid_clk`` gates cloned too
     - 1.910 to 3.051 ns
     - 2.815 to 3.286 ns, 978 buffers
     - the third balance pass added 351 buffers and moved the latest sink later
   * - D
     - B with groups of at most 16 registers within 150 um
     - 2.099 to 3.036 ns
     - not run
     - 612 clones; gated registers 0.32 ns after ungated ones (medians 2.40 and 2.08 ns)
   * - E
     - a buffer after each spread gate and a tap per group, in place of clones
     - 1.905 to 3.753 ns
     - not run
     - gated registers up to 1.8 ns after ungated ones, through the gate, its buffer and 1 mm of wire
   * - F
     - C, with the enables repaired after cloning
     - 2.033 to 3.135 ns
     - 2.947 to 3.249 ns, 819 buffers
     - see below

The tree builder's ``-balance_levels`` gave the same first balance figures as trial C to the picosecond and was
left out. Trial E was stopped at the balance's first figure, and trial D before the balance.

On trial E's tree, before any repair, the half-cycle path of release 1.1's worst func path had +1.87 ns at slow on
placement estimates. The port register and bank 7's macro now share the trunk, the root and the column's branch,
and the channel taps put the launch 2.51 ns after the falling edge and the capture 2.06 ns after the rising edge:

.. code-block:: text

   Startpoint: u_core.u_lbuf.bist_address_port[5]$_DFF_N_ (rising edge-triggered flip-flop clocked by clk')
      0.30    5.14 v clk_root/X (sg13g2_buf_16)
      0.30    5.44 v clk_branch_column_south_0/X (sg13g2_buf_16)
      0.22    5.67 v clk_tap_column_south_0_0/X (sg13g2_buf_16)
      0.00    6.15 ^ u_core.u_lbuf.bist_address_port[5]$_DFF_N_/CLK (sg13g2_sdfrbpq_2)
              7.36   data arrival time
      0.33    8.41 ^ clk_branch_column_north_0/X (sg13g2_buf_16)
      0.26    8.67 ^ clk_tap_column_north_0_0/X (sg13g2_buf_16)
      0.20    9.09 ^ u_core.u_lbuf.g_bank[7].u_bank.u_clock_gate/GCLK (sg13g2_lgcp_1)
      0.00    9.33 ^ u_core.u_lbuf.g_bank[7].u_bank.u_memory.u_macro/A_BIST_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
              1.87   slack (MET)

Trial F is the plan of commit f9416ba, the first that the revision's flow runs on. At the tree stage the own clock
report (``scripts/clock_report.tcl`` on ``4_1_cts.odb``, placement estimates, so it fails for want of extracted
parasitics) and the stage timing (``make stage-timing STAGE_ODB=4_1_cts.odb``) read:

.. code-block:: text

   clocks: clk       5501 sinks on the rising edge, insertion min 2.195 mean 2.682 max 3.237 ns, skew 1.042 ns
   clocks: clk        294 sinks on the falling edge, insertion min 2.832 mean 3.058 max 3.255 ns, skew 0.424 ns
   clocks: clk has 13 sinks on nets that no tree buffer drives, for example u_core.u_lbuf.u_arb.write_data[17]$_DFFE_PN0P_/CLK
   shift at slow: clk 7093 sinks 2.195/2.773/3.255 ns skew 1.060 ns (by edge: rising 1.011, falling 0.424)
   func at slow: ... vid_clk 1227 sinks 1.924/2.016/2.106 ns skew 0.182 ns, spi_sck 66 sinks ... skew 0.086 ns
   stage timing: pxr_chip_func slow 4_1_cts.odb: setup -0.062 ns (tns -0.13), hold -2.531 ns (tns -75.90)
   stage timing: pxr_chip_capture slow 4_1_cts.odb: setup 2.126 ns (tns 0.00), hold -2.905 ns (tns -77.12)

The latest ``clk`` sink, 3.26 ns, is 0.8 ns under the aim and 1.2 ns under release 1.1's. The two estimates of the
skew disagree: the balance, on a global route, left the sinks between 2.947 and 3.249 ns, while the placement estimate
puts the earliest at 2.195 ns. Release 1.1's balance had read 0.19 ns on its tree and its routed layout 0.55 ns, so
neither estimate decides the aim, and the routed layout is measured next. The hold misses at this stage are the
``clk`` to ``clk_half`` paths and the capture paths that the hold stage after the tree repairs, as in release 1.1.

The 13 sinks hang on clones of one to three registers, which the tree builder skips. The clock plan now merges a
group of fewer than four registers into the nearest group of the same gate (182 clones in place of 215). That change
came after trial F and is not in the layout of the first full pass.

Routing trial F's layout
------------------------

The flow of commit f9416ba, run on trial F's tree stage from a clone (``make signoff`` on twelve threads), passed the
hold stages after the tree, global routing (no overflow) and stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-0222] Pin clkbuf_1_0__f_clk_tap_east_south_0_1_net/X is not visited by any guide
   Error: detail_route.tcl, 54 DRT-0222

The buffer had lost every sink to the far-sink buffers and the balance, so its output net had no load and no
routing guide. The dead-gate check (``scripts/check_dead_gates.tcl``) names the same buffer on the tree stage's
database, and the revision's ``flow/rev2/post_cts.tcl`` now removes tree buffers that drive nothing (commit
b3c970b).

Trial H
-------

The review of the plan (design review, Revision review) found the SRAM read paths short of margin (R1): the balance
padded each bank gate's input as if it were a sink, since the bank gate had become a cell that the balance does not
walk through, and the tree builder put two buffers between each bank gate and its macro's pins. Trial H is commit
9993770: the bank gates behind the ``clock_gate`` wrapper again (``sg13g2_slgcp_1`` with a tie cell of its own),
one buffer from each bank gate to its macro's pins, the west branches on the column's west edge, small clone groups
merged, tree buffers with no load removed, and the balance's buffers placed at the pin that each delays.

At the tree stage (``balance:`` lines of the stage, then the own clock report and a timing session on placement
estimates):

.. code-block:: text

   clock plan: 43 clock gates with registers beyond 400 um cloned into 141 more gates
   clock plan: 14 bank gates drive their macro's clock pins through one buffer
   balance: clk, 5795 sinks from 2.132 to 2.990 ns, target 2.957 ns (percentile 97)
   balance: clk, pass 1, 405 buffers, sinks from 2.635 to 3.200 ns
   balance: clk, pass 3, 15 buffers, sinks from 2.886 to 3.257 ns
   balance: u_core.u_vid_clk_mux.u_mux, 1227 sinks from 1.328 to 1.880 ns, target 1.832 ns (percentile 97)
   balance: u_core.u_vid_clk_mux.u_mux, pass 1, 614 buffers, sinks from 1.591 to 1.899 ns
   cts: 1 tree buffers with no load removed
   clocks: clk       5501 sinks on the rising edge, insertion min 2.225 mean 2.621 max 2.807 ns, skew 0.582 ns
   clocks: clk        294 sinks on the falling edge, insertion min 2.839 mean 3.064 max 3.234 ns, skew 0.395 ns
   shift at slow: clk 7093 sinks 2.225/2.739/3.261 ns skew 1.036 ns (by edge: rising 1.036, falling 0.395)
   u_core.u_sample_path.u_hfilt.total[71]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.16    9.66   -0.50 (VIOLATED)
   tns max -0.62

Against trial F, the rising-edge skew in func at slow fell from 1.042 to 0.582 ns on placement estimates, and no sink
hangs on a net without a tree buffer. Three endpoints miss setup, all in one adder of ``u_hfilt`` (-0.50, -0.10 and
-0.02 ns), against trial F's -0.062 ns over two endpoints, and every other endpoint meets it. In shift the
rising-edge skew stays at 1.036 ns. The test clock taps join the other trees to ``clk``'s where their own latency
allows, and the ``vid_clk`` multiplexer takes ``clk`` 0.72 ns later than its tree wanted:

.. code-block:: text

   balance: u_core.u_vid_clk_mux.u_mux tree 1.581 ns, clk wanted at 1.376 ns, tap moved to clk_branch_west_north_0_net
     with 4 branch buffers, 0 buffers, arrival 2.097 ns, slew 0.041 ns

The ``vid_clk`` multiplexer's ``clk`` input needs a tap of its own on the trunk or the root, at about 1.4 ns, for
shift to meet the skew aim; the plan has none yet. The removal of the leaf buffer with no load had left its
own driver without a load: the dead-gate check found it on the stage's database, and the removal now repeats until
none is left (commit 591c783, applied to this database in place before it was routed).

Trial I
-------

Trial I is trial H with the test taps of commit bba8896: the three test multiplexers' ``clk`` inputs on a branch
beside the root, each through a tap beside its multiplexer. It ran the tree stage on trial H's placement on one
thread and was stopped once the balance had placed the test taps, before the repair. The balance then found each
multiplexer's input where its tree wants it, or nearly:

.. list-table:: ``clk`` arrival at each test multiplexer's input at slow, against what its tree wants
   :header-rows: 1

   * - Multiplexer
     - Trial H, wanted
     - Trial H, arrival
     - Trial I, wanted
     - Trial I, arrival
   * - ``u_vid_clk_mux``
     - 1.376 ns
     - 2.097 ns (moved to a west branch, four buffers)
     - 1.506 ns
     - 1.643 ns (kept)
   * - ``u_spi_sck_mux``
     - 1.804 ns
     - 2.049 ns (moved to an east tap, one buffer)
     - 1.931 ns
     - 1.943 ns (kept, one pad)
   * - ``u_clk_half_mux``
     - 0.898 ns
     - 1.275 ns (moved to the root's net, one buffer)
     - 1.024 ns
     - 1.559 ns (moved to the test branch's net, one buffer)

The ``clk`` balance of trial I padded more (919 buffers, sinks at 3.001 to 3.336 ns after it) than trial H's (545,
2.886 to 3.257 ns) from a start of 2.191 to 3.124 ns. The ``clk_half`` multiplexer, whose tree takes 2.06 ns, wants
``clk`` earlier than any branch gives it, so its tap now hangs on the root's net itself (commit after bba8896); that
change has not been run.

Routing trial H's layout
------------------------

The flow of commit 591c783 ran from trial H's tree stage in a clone (``make signoff`` on thirteen threads, started at
13:00 UTC). The hold stages after the tree repaired func at fast from -1.04 to +0.12 ns, shift from -1.86 to +0.12 ns
and capture from -3.02 to +0.12 ns. The capture session that times ``scan_en`` found 8 slew, 28 fanout and 2 load
misses at slow and inserted 61 buffers in 32 nets, after which only the pads' outside pins with their board loads
were over a limit. Global routing ended with no overflow and 5,340,938 um of wire (release 1.0's: 5,353,394 um).

The stage timing on the global route (``make stage-timing``, global-route parasitics, one corner a session):

.. code-block:: text

   stage timing: pxr_chip_func slow 5_1_grt.odb: setup -0.950 ns (tns -9.50), hold -0.080 ns (tns -0.09)
   stage timing: pxr_chip_func fast 5_1_grt.odb: setup 1.200 ns (tns 0.00), hold -0.004 ns (tns -0.00)
   stage timing: pxr_chip_shift slow 5_1_grt.odb: setup 1.912 ns (tns 0.00), hold 0.126 ns (tns 0.00)
   stage timing: pxr_chip_shift fast 5_1_grt.odb: setup 6.000 ns (tns 0.00), hold -0.125 ns (tns -0.32)
   stage timing: pxr_chip_capture slow 5_1_grt.odb: setup 1.912 ns (tns 0.00), hold 0.112 ns (tns 0.00)
   stage timing: pxr_chip_capture fast 5_1_grt.odb: setup 6.000 ns (tns 0.00), hold -0.228 ns (tns -3.23)

The worst func path at slow is the ``u_hfilt`` adder of the tree stage, ``pair_sum[49]`` to ``total[71]``, which
now launches 0.67 ns after it captures: its launch register hangs on ``clk_tap_east_south_0_3`` (3.414 ns at the
register) and its capture register on ``clk_tap_east_north_0_1`` (2.741 ns). On the global route the east branches'
nets read 0.73 ns where placement had read about 0.3 ns, so the two halves of the east strip no longer meet, and the
filter's registers straddle them. The balance measured its targets before the hold stages and this route.

Detailed routing did not converge in the time left: after twelve iterations and 91 minutes it stood at 179
violations, where release 1.0's base had fallen to 65 after eight iterations and to none after thirteen, and the run
was ended with the session. Its cause was not found; the double-width clock nets of the plan in the channels are the first
suspect. No routed or extracted figure of the revision exists yet.
