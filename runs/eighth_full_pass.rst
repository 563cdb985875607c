Eighth full pass: setup sized to a margin
=========================================

``make signoff`` was started from a clean clone of commit 325bbeb (RTL of commit 8762c8e) with an empty build
folder, twelve threads (``NUM_CORES=12``), and ``env -i`` with only ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME``
and ``NUM_CORES``. Against the seventh pass it has the closure stage of commits 1e7d82c and 799cfc9 (setup sized
in rounds on the input's extraction, to a margin of 0.10 ns; SRAM inputs aimed at 0.50 ns at slow, with a buffer
beside any still over), and signoff/pending with only the ``tool:`` row. It ran through to its verdict with no
hand-run step in 3 h 4 min (03:57 to 07:01 UTC; for its first 40 minutes a closure-stage trial and a CI rehearsal
ran beside it on three threads each), and exited 0.

Layout
------

.. code-block:: text

   1_2_yosys 0:34   2_1_floorplan 0:50   3_3_place_gp 3:43   3_4_place_resized 2:27   3_5_place_dp 1:29
   4_1_cts 16:11   5_1_grt 9:16   5_2_route 1:12:47   6_report 3:28

   outline: die 1827 x 3705 um, core 1116.00 x 2993.76 um, utilization 52.11%
   balance: clk, pass 1, 354 buffers, sinks from 3.789 to 4.281 ns
   balance: clk, pass 2, 51 buffers, sinks from 4.172 to 4.925 ns
   sram inputs: 410 buffers on 148 nets whose SRAM pins span more than 300 um

The layout up to the routed database came out as in the seventh pass: the same balance passes, the same global
route wire length (5,353,394 um), and the closure stage read the same input (func setup at slow -1.028 ns, tns
-65.05).

Closure stage
-------------

.. code-block:: text

   eco func limits slow: setup before the rounds, worst setup -1.028, 96.426 ns under the margin of 0.10 ns in all
   eco func limits slow: setup round 1, worst setup -0.074, 2.936 ns under the margin in all, on the input's extraction
   eco func limits slow: setup round 2, worst setup -0.059, 1.218 ns under the margin in all, on the input's extraction
   eco func limits slow: setup round 3, worst setup -0.059, 0.607 ns under the margin in all, on the input's extraction
   eco func limits slow: setup round 4, worst setup -0.059, 0.227 ns under the margin in all, on the input's extraction
   eco func limits slow: setup round 5, worst setup -0.059, 0.227 ns under the margin in all, on the input's extraction
   eco func limits slow: 1 SRAM inputs still over 0.50 ns at slow
   eco shift hold both, capture too: 1 SRAM inputs buffered beside their pins
   eco route: 2034 nets to route again
   eco route: antenna round 0, 13 nets over the ratio
   [INFO ANT-0002] Found 0 net violations.
   eco compare: PASS, none of 36 figures worse than the input (2 ps allowed on times)
   eco: result taken

The session's figures are those of the stage trial on the seventh pass's layout (ecoM, three threads,
runs/closure_rounds_trial.rst), and so is its judge:

==================  ===========================  ===========================  ===============
Mode, corner        Setup (ns), input -> result  Hold (ns), input -> result   Slew misses
==================  ===========================  ===========================  ===============
func slow           -1.028 -> +0.006             -0.013 -> +0.162             42 -> 33
func fast           +1.216 -> +1.233             +0.003 -> +0.118             33 -> 32
shift slow          +1.058 -> +1.062             -0.108 -> +0.327             42 -> 33
shift fast          +5.572 -> +5.575             -0.440 -> +0.110             33 -> 32
capture slow        +1.058 -> +1.062             -0.317 -> +0.397             42 -> 33
capture fast        +5.572 -> +5.575             -0.421 -> +0.120             33 -> 32
==================  ===========================  ===========================  ===============

The slew misses that the judge counts are the pads that face the board (the laser outputs' 10 pF), which the
sign-off command judges by their delay tables' range.

Sign-off
--------

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 128 s
   PASS  slack        51 of 51 items passed, 130 s
   PASS  clocks       21 of 21 items passed, 282 s
   OPEN  routing      5 of 6 items passed, 500 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ... [open: tool: ...]
   PASS  lvs          24 of 24 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 1882 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN pxr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed: lock, design, size, structure, placement, antenna, crossings, equiv, bench (17 of 17),
parasitics, grid, corners, macros, coverage, constrained, exceptions, sdc, power (102.1 mW), gatesim (24 of 24),
ir (0.53% on VDD), mutants and rtl. The only open item is the ``tool:`` row on routing:top_layer, which this run
judged again with signoff 1.6d and found the same. runs/signoff.csv is this run's record (setup slack +0.005976 ns,
hold slack +0.109656 ns).

Worst path of each mode and corner (the sign-off's timing reports):

==================  =======  ===============================================================================
Mode, corner        Slack    Path
==================  =======  ===============================================================================
func slow setup     +0.006   ``bist_address_port[5]`` (falling edge) to bank 7's ``A_BIST_ADDR[5]``
func typ setup      +0.691   the same
func fast setup     +1.233   the same
func slow hold      +0.162   ``u_las_out.transfer_code[3]`` to ``code_blue[3]`` (clk_half)
func typ hold       +0.114   ``u_las_out.transfer_code[10]`` to ``las_g_core[0]`` (clk_half)
func fast hold      +0.118   ``u_las_out.transfer_code[10]`` to ``las_g_core[0]`` (clk_half)
shift slow setup    +1.062   ``clk`` to the ``las_clk`` port (capture the same)
shift typ setup     +4.068   ``clk`` to the ``las_clk`` port (capture the same)
shift fast setup    +5.575   ``clk`` to the ``las_clk`` port (capture the same)
shift slow hold     +0.327   ``u_tile_cache.cache_line[67]`` to ``cache_line[330]``
shift typ hold      +0.203   ``u_tile_cache.cache_line[166]`` to ``cache_line[742]``
shift fast hold     +0.110   ``u_pos_gen.row[0]`` to ``u_arb.grant_data[10]``
capture slow hold   +0.397   ``sample_active`` to ``u_hfilt.stage_active[0]``
capture typ hold    +0.226   ``u_vid_in.capture_pixel[4]`` to ``u_fifo.storage[238]``
capture fast hold   +0.120   ``load_row[1]`` to ``u_tile_cache.tag_row[21]``
==================  =======  ===============================================================================

The worst func setup path at slow, a half-cycle path from a register on the falling edge of clk into an SRAM's
BIST address:

.. code-block:: text

                    0.0430    0.0004    8.2165 ^ u_core.u_lbuf.bist_address_port[5]$_DFF_N_/CLK (sg13g2_sdfrbpq_2)
     1   17.6047    0.0873    0.4018    8.6183 v u_core.u_lbuf.bist_address_port[5]$_DFF_N_/Q (sg13g2_sdfrbpq_2)
     2  144.2545    0.0688    0.1634    8.7817 v rebuffer26551/X (sg13g2_buf_16)
     5  613.2014    0.0673    0.2089    8.9905 v wire26285/X (sg13g2_buf_16)
     3  322.9727    0.1710    1.0341   10.0247 v place20175/X (sg13g2_buf_16)
     1  135.5693    0.0698    0.3597   10.3844 v rebuffer26550/X (sg13g2_buf_16)
     2   79.0056    0.0485    0.2103   10.5947 v net20174_sram_0/X (sg13g2_buf_16)
     1  193.1670    0.0681    0.1518   10.7464 v wire26193/X (sg13g2_buf_16)
                    0.2360    0.0844   10.8309 v u_core.u_lbuf.g_bank[7].u_bank.u_memory.u_macro/A_BIST_ADDR[5]
                                       10.8369   data required time
                                        0.0060   slack (MET)

The next paths are ``bist_address_port[4]`` into bank 9 (+0.028 ns) and the tile cache's load from
``load_bank[0]`` into ``cache_line[158]`` (+0.036 ns). The setup margin at slow is thin: 6 ps.

Own checks (``make own-checks``) all passed:

.. code-block:: text

   scan_shift     pass: 24 chains, 7093 flops, 15034 bits compared around a capture cycle
   fourstate      pass: 2132 checks, 0 failed
   decap          pass: decap covers 4.02% of the row area (88626 of 2203262 um2, at least 4.0%)
   spares         pass: 94 groups, 846 spare cells = 1.46% of 57895 instances, farthest flop 136.1 um from a group (at most 150), at least 2 groups in each of 7 channels
   utilization    pass: die 1827 x 3705 um, 6769035 um2 (at most 6769035); utilization floorplan 52.46%, final 63.43% with decap and 60.78% without
   signal_layers  pass: no signal net routed above Metal5
   clock_func_slow  pass: func at slow: clk 5795 sinks 3.864/4.159/4.941 ns skew 1.078 ns (by edge: rising 0.548, falling 0.391), clk_half 33 sinks 7.167/7.203/7.247 ns skew 0.080 ns (by edge: rising 0.080), vid_clk 1227 sinks 2.123/2.232/2.396 ns skew 0.273 ns (by edge: rising 0.273), spi_sck 66 sinks 1.247/1.315/1.345 ns skew 0.098 ns (by edge: rising 0.098)
   clock_func_fast  pass: func at fast: clk 5795 sinks 1.808/1.976/2.452 ns skew 0.644 ns (by edge: rising 0.394, falling 0.293), clk_half 33 sinks 3.165/3.180/3.210 ns skew 0.045 ns (by edge: rising 0.045), vid_clk 1227 sinks 0.878/0.937/1.023 ns skew 0.146 ns (by edge: rising 0.146), spi_sck 66 sinks 0.517/0.551/0.572 ns skew 0.054 ns (by edge: rising 0.054)
   clock_shift_slow pass: shift at slow: clk 7121 sinks 3.731/4.192/4.941 ns skew 1.211 ns (by edge: rising 0.781, falling 0.391)
   clock_shift_fast pass: shift at fast: clk 7121 sinks 1.734/1.981/2.452 ns skew 0.718 ns (by edge: rising 0.469, falling 0.293)
   power_scaled   pass: worst drop 0.666% of 1.2 V at x1.25 (at most 2%), worst current density 58.5% of 70% of the limit on Metal1
   handoff        pass: 16 hand-off checks, every view read

The clock lines give each clock's sinks as earliest, mean and latest arrival (the insertion delay) and the skew.
In func at slow vid_clk's skew is 0.273 ns, spi_sck's 0.098 ns and clk_half's 0.080 ns. The sign-off's clock-pin
slew at typical is 145.9 ps (limit 150 ps).

What is left
------------

- The ``tool:`` row on routing:top_layer.
- Clk skew on its rising edge at slow, 0.548 ns against the 0.3 ns aim. A likely cause, read from this pass's
  final DEF and timing reports: the last pad buffer (``clk_pad_buffer_clk_2``, at (901, 2185) um) and the two
  roots that its net ``clk_core`` feeds (``clkbuf_0_clk_core`` at (853, 1561) um and the register tree's first
  balance buffer at (928, 1848) um) all sit in channels between SRAM pairs, and the net runs out of the column to
  x = 329 um and back: 2,475 um of wire under its non-default rule (334 um on Metal2, 943 um on Metal3, 446 um on
  Metal4, 752 um on Metal5) for a span of about 700 um. The two roots read 0.53 and 0.62 ns of delay on loads of
  49 and 5 fF, most of it from the wire (the register tree's root, a buf_16 on 50 fF of short
  net, reads 0.109 ns). A detour of this length moves with each full reroute, which fits the balance's
  second pass finding the trunk slower after its reroute. Placing the roots beside the pad buffer, or taking the
  trunk out of the channels, is the next step; neither was tried.
- Setup at slow holds by 6 ps.
