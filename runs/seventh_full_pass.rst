Seventh full pass: buffers at the SRAM inputs
=============================================

``make signoff`` was started from a clean clone of commit ded019d (RTL of commit 8762c8e) with an empty build
folder, twelve threads (``NUM_CORES=12``), and ``env -i`` with only ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME``
and ``NUM_CORES``. Against the sixth pass it adds a buffer for each group of banks on SRAM input nets that run
along the macro column (commit 2b4db53), and the pending rows rewritten after that pass. It ran through to its
verdict with no hand-run step in 2 h 50 min, and exited 0.

Layout
------

.. code-block:: text

   1_2_yosys 0:32   2_1_floorplan 0:46   3_3_place_gp 3:26   3_4_place_resized 2:20   3_5_place_dp 1:16
   4_1_cts 14:14   5_1_grt 7:37   5_2_route 1:05:08 (detailed route, then antenna rounds on 154, 8, 1 and 1 nets)   6_report 3:26

   outline: die 1827 x 3705 um, core 1116.00 x 2993.76 um, utilization 52.11%
   balance: clk, pass 1, 354 buffers, sinks from 3.789 to 4.281 ns
   balance: clk, pass 2, 51 buffers, sinks from 4.172 to 4.925 ns
   sram inputs: 410 buffers on 148 nets whose SRAM pins span more than 300 um

Synthesis, placement and the clock tree came out as in the sixth pass, including the balance's second pass that
widens the clk spread. Global route had no overflow (Metal2 27.1%, Metal3 17.5% of capacity). Its repair took func
setup (both corners, estimates) from -2.194 to -0.288 ns (tns -2.5) with 364 buffers and 551 cells sized up, and
added 112 hold buffers. Detailed routing reached 0 violations in 41 minutes, and the antenna rounds ended with
``ANT-0002 Found 0 net violations``.

Closure stage
-------------

The routed database read func setup at -1.028 ns at slow (tns -65.05), 0.74 ns below the global-route estimate.
The worst path runs from ``load_bank[0]`` over its fanout tree into ``u_tile_cache.cache_line[288]``, where a
``buf_2`` drives 0.260 pF, a ``buf_1`` 0.167 pF and a ``nor3_1`` ends with 1.58 ns of slew. The stage's judge
(``eco_judgement.rpt``):

==================  ===========================  ===========================  ===============
Mode, corner        Setup (ns), input -> result  Hold (ns), input -> result   Slew misses
==================  ===========================  ===========================  ===============
func slow           -1.028 -> -0.495             -0.013 -> +0.166             42 -> 33
func fast           +1.216 -> +1.215             +0.003 -> +0.118             33 -> 33
shift slow          +1.058 -> +1.062             -0.108 -> +0.323             42 -> 33
shift fast          +5.572 -> +5.576             -0.440 -> +0.109             33 -> 33
capture slow        +1.058 -> +1.062             -0.317 -> +0.398             42 -> 33
capture fast        +5.572 -> +5.576             -0.421 -> +0.118             33 -> 33
==================  ===========================  ===========================  ===============

.. code-block:: text

   eco func limits slow: 3 drivers sized up for slew and load
   [INFO RSZ-0051] Resized 77 instances: 77 up, 0 up match, 0 down, 0 VT
   eco func limits slow: after repair, changed nets estimated, worst setup -0.011, worst hold -0.013, 33 slew and 33 load misses
   eco compare: PASS, none of 36 figures worse than the input (2 ps allowed on times)
   eco: result taken

The setup sizing believed it had reached -0.011 ns, but the result read -0.495 ns. The same database, timed in a
fresh session on the input's extraction, reads -0.223 ns on the sizing's worst path
(``load_bank[0]`` to ``cache_line[261]``): the resizer estimates a resized cell's nets from their routed wires
without coupling, and the ``nor3_2`` there drives a net of 0.178 pF that its estimate read lighter. The rest came
with the hold buffers and the reroute of 1,876 nets, in which nets changed both ways (1,022 heavier and 943
lighter by more than 5%, 0.28 pF more in all).

Sign-off
--------

.. code-block:: text

   OPEN  electrical   25 of 28 items passed, 144 s
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst ...g_bank[0]...u_macro/A_BIST_ADDR[5] 0.3895 ns (at most 0.38)
           (shift and capture the same)
   OPEN  slack        50 of 51 items passed, 147 s
           fail setup/func/slow_1p08V_125C: -0.49453 ns (at least 0), u_core.u_sample_path.load_bank[0]$_DFF_PN0_/Q to
                u_core.u_sample_path.u_tile_cache.cache_line[261]$_DFFE_PN0P_/D; 54 of 8868 endpoints miss, by 5.885 ns in all
   PASS  clocks       21 of 21 items passed, 197 s
   OPEN  routing      5 of 6 items passed, 470 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ...
   PASS  lvs          24 of 24 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 1736 s
   SIGNOFF OPEN pxr_chip (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed: lock, design, size, structure, placement, antenna, equiv, crossings, bench (16 of 16),
grid, macros, parasitics, corners, constrained, exceptions, sdc, coverage, power (102.1 mW), gatesim (22 of 22),
ir (0.53% on VDD), mutants, rtl and goals. Every hold check passes, in every mode at every corner (worst +0.109 ns,
shift at fast). runs/signoff.csv is this run's record.

The SRAM input buffers closed the slow and typical corners' slew: 35 and 36 misses in the sixth pass, none now.
One pin is left at fast, ``A_BIST_ADDR[5]`` of bank 0, 9.5 ps over 0.38 ns. The closure stage sizes for slew at
slow only and aims the SRAM inputs at 0.54 ns there, which at the fast corner's ratio of about 0.72 is just over
its limit. The routing row is the ``tool:`` row, tried again with signoff 1.6d in this pass with the same result.

Worst path of each mode and corner (the sign-off's timing reports):

==================  =======  ===============================================================================
Mode, corner        Slack    Path
==================  =======  ===============================================================================
func slow setup     -0.495   ``load_bank[0]`` to ``u_tile_cache.cache_line[261]``
func typ setup      +0.647   ``bist_address_port[5]`` (falling edge) to bank 7's SRAM
func fast setup     +1.215   ``bist_address_port[5]`` (falling edge) to bank 7's SRAM
func slow hold      +0.166   ``u_las_out.transfer_code[3]`` to ``code_blue[3]`` (clk_half)
func typ hold       +0.115   ``u_las_out.transfer_code[10]`` to ``las_g_core[0]`` (clk_half)
func fast hold      +0.118   ``load_row[1]`` to ``u_tile_cache.tag_row[21]``
shift slow setup    +1.062   ``clk`` to the ``las_clk`` port (capture the same)
shift typ setup     +4.068   ``clk`` to the ``las_clk`` port (capture the same)
shift fast setup    +5.576   ``clk`` to the ``las_clk`` port (capture the same)
shift slow hold     +0.323   ``u_tile_cache.check_substituted[3]`` to ``bank_rdata[173]``
shift typ hold      +0.199   ``u_tile_cache.check_substituted[3]`` to ``bank_rdata[173]``
shift fast hold     +0.109   ``u_pos_gen.tx6[5]`` to ``xy_tx[5]``
capture slow hold   +0.398   ``sample_active`` to ``u_hfilt.stage_active[0]``
capture typ hold    +0.225   ``u_vid_in.capture_pixel[0]`` to ``u_fifo.storage[374]``
capture fast hold   +0.118   ``load_row[1]`` to ``u_tile_cache.tag_row[21]``
==================  =======  ===============================================================================

The worst func setup path at slow:

.. code-block:: text

     2    0.036    0.157    0.455    4.452 ^ u_core.u_sample_path.load_bank[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     8    0.689    0.162    0.260    4.712 ^ place20993/X (sg13g2_buf_16)
    11    0.580    0.101    0.495    5.207 ^ place20992/X (sg13g2_buf_16)
     6    0.061    0.097    0.849    6.056 ^ place20974/X (sg13g2_buf_8)
     ...
     1    0.069    0.673    0.626    7.865 v _64064_/Y (sg13g2_o21ai_1)
     4    0.087    0.242    0.503    8.368 v place17696/X (sg13g2_buf_2)
     1    0.177    1.733    1.423   10.104 ^ _66984_/Y (sg13g2_nor3_2)
     1    0.025    0.350    0.492   10.595 v _66989_/Y (sg13g2_nor3_2)
                   0.144    0.007   10.942 v u_core.u_sample_path.u_tile_cache.cache_line[261]$_DFFE_PN0P_/D
                           -0.495   slack (VIOLATED)

The ``nor3_2`` at (1196, 1678) um drives one load 461 um up the column's east side. It is the largest nor3 in the
library, so sizing can do no more there.

Own checks (``make own-checks``) all passed:

.. code-block:: text

   scan_shift     pass: 24 chains, 7093 flops, 15034 bits compared around a capture cycle
   fourstate      pass: 2132 checks, 0 failed
   decap          pass: decap covers 4.02% of the row area (88626 of 2203262 um2, at least 4.0%)
   spares         pass: 94 groups, 846 spare cells = 1.46% of 57891 instances, farthest flop 136.1 um from a group (at most 150), at least 2 groups in each of 7 channels
   utilization    pass: die 1827 x 3705 um, 6769035 um2 (at most 6769035); utilization floorplan 52.46%, final 63.41% with decap and 60.76% without
   signal_layers  pass: no signal net routed above Metal5
   clock_func_slow  pass: func at slow: clk 5795 sinks 3.862/4.160/4.939 ns skew 1.077 ns (by edge: rising 0.556, falling 0.390)
   clock_func_fast  pass: func at fast: clk 5795 sinks 1.809/1.976/2.451 ns skew 0.642 ns (by edge: rising 0.396, falling 0.292)
   clock_shift_slow pass: shift at slow: clk 7121 sinks 3.729/4.191/4.939 ns skew 1.210 ns (by edge: rising 0.774, falling 0.390)
   clock_shift_fast pass: shift at fast: clk 7121 sinks 1.733/1.980/2.451 ns skew 0.718 ns (by edge: rising 0.472, falling 0.292)
   power_scaled   pass: worst drop 0.666% of 1.2 V at x1.25 (at most 2%), worst current density 58.4% of 70% of the limit on Metal1
   handoff        pass: 16 hand-off checks, every view read

The clk skew on its rising edge at slow grew from 0.405 to 0.556 ns against the sixth pass, with the same tree
before routing; the cause was not looked for. The sign-off's clock-pin slew at typical is 145.9 ps (134.3 ps in the
sixth pass, limit 150 ps).

What is left
------------

- Func setup at slow, -0.495 ns on 54 endpoints (-0.222 ns on 29 in the sixth pass). The closure stage's setup
  sizing trusts its own estimate of the nets it resizes.
- One SRAM input at fast, 9.5 ps over its limit, from the closure stage's slew aim at slow.
- The clock balance keeps a pass that widens the spread; clk skew misses the 0.3 ns aim.
- The ``tool:`` row on routing:top_layer stays.
