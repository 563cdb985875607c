Sixth full pass: the closure stage keeps its input routes
========================================================

``make signoff`` was started from a clean clone of commit d3cc415 (RTL of commit 8762c8e) with an empty build
folder, twelve threads (``NUM_CORES=12``), and ``env -i`` with only ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME``
and ``NUM_CORES``. Against the fifth pass it had a buffer beside registers far from their tree buffer (commit
0ff3bed) and a closure stage whose reroute gives each changed net its input guides back, whose hold session at fast
leaves setup-critical endpoints alone, and which rejects a result worse than its input (commit d3cc415).

Layout
------

.. code-block:: text

   1_2_yosys 0:36   2_1_floorplan 0:49   3_3_place_gp 4:12   3_4_place_resized 2:44   3_5_place_dp 1:51
   4_1_cts 19:49   5_1_grt 10:45   5_2_route 1:46:42 (detailed route, then antenna rounds on 126, 8, 1 and 1 nets)   6_report 3:25

   outline: die 1827 x 3705 um, core 1116.00 x 2993.76 um, utilization 52.11%
   [INFO RSZ-0038] Inserted 1679 buffers in 344 nets.
   cts: 42 buffers for sinks beyond 400 um on 38 clock nets
   balance: clk, 5795 sinks from 2.663 to 4.227 ns, target 4.014 ns (percentile 97)
   balance: clk, pass 1, 354 buffers, sinks from 3.789 to 4.281 ns
   balance: clk, pass 2, 51 buffers, sinks from 4.172 to 4.925 ns
   balance: clk, pass 3, 0 buffers, sinks from 4.172 to 4.925 ns

Synthesis gave 50,289 cells, as in the fifth pass. The balance's second pass on clk added 51 buffers and moved
every sink later, the latest by 0.64 ns (spread 0.49 ns after the first pass, 0.75 ns after the second); the fifth
pass ended at 3.958 to 4.390 ns. The cause is not yet found: each pass legalizes and routes the whole design
again, and a pass is kept even when it widens the spread.

Global route had no overflow (``0 / 0 / 0``; Metal2 27.0%, Metal3 17.0% of capacity). Its repair took func setup
(both corners, estimates) from -2.014 to -0.324 ns with 362 buffers and 537 cells sized up, and added 134 hold
buffers. Detailed routing converged to 0 violations, and the antenna rounds ended with ``ANT-0002 Found 0 net
violations``.

Closure stage
-------------

The stage's judge extracted the routed database (its input) and the stage's result at slow and fast, and timed
each in func, shift and capture (``eco_judgement.rpt``):

==================  ===========================  ===========================  ===============
Mode, corner        Setup (ns), input -> result  Hold (ns), input -> result   Slew misses
==================  ===========================  ===========================  ===============
func slow           -0.545 -> -0.222             +0.189 -> +0.248             89 -> 68
func fast           +1.186 -> +1.182             +0.033 -> +0.111             78 -> 68
shift slow          +1.097 -> +1.083             -0.045 -> +0.325             89 -> 68
shift fast          +5.586 -> +5.572             -0.394 -> +0.093             78 -> 68
capture slow        +1.097 -> +1.083             -0.320 -> +0.386             89 -> 68
capture fast        +5.586 -> +5.572             -0.427 -> +0.104             78 -> 68
==================  ===========================  ===========================  ===============

.. code-block:: text

   eco func limits slow: limits round 1, 13 drivers of nets over a limit, 11 sized up, 2 at their largest size or fixed
   [INFO RSZ-0051] Resized 47 instances: 47 up, 0 up match, 0 down, 0 VT
   eco func limits slow: 2118 endpoints with under 1.0 ns of setup slack at slow
   eco func hold fast: hold repair leaves 2118 endpoints near failing setup at slow alone
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO RSZ-0032] Inserted 371 hold buffers.
   eco route: 1519 nets to route again
   eco route: 817 of 1519 changed nets take their input guides, 606 of them extended to a pin
   eco route: antenna round 1, 0 nets over the ratio
   eco compare: PASS, none of 36 figures worse than the input (2 ps allowed on times)
   eco: result taken

Func setup TNS at slow fell from -21.09 to -2.42 ns, every hold figure passes in the judge's extraction, and the
capacitance misses (33 at slow, 32 at fast: the laser pads' board load and the SRAM outputs' table limit) are
unchanged. The stage took 28 minutes. The setup sizing at slow (47 cells) now survives its own reroute: in the
fifth pass the same sizing lost 0.59 ns when a buffer's nets came back from routing at twice their capacitance.

Closure stage trial on the fifth pass's layout
----------------------------------------------

Before this pass the same stage (commit d3cc415) was run on the fifth pass's routed database
(``make eco ECO_VARIANT=ecoH NUM_CORES=3`` in that clone). It improved func setup at slow from -0.475 to -0.245 ns
(tns -22.25 to -5.56) and passed every hold figure (shift at fast -0.555 to +0.085 ns), but it found 71 slew
misses at fast against the input's 65 and rejected its result:

.. code-block:: text

   func     fast   max slew misses            65           71         +6  WORSE
   eco compare: FAIL, 3 of 36 figures worse than the input
   eco: result rejected, the routed input goes on unchanged

The six new misses at fast are SRAM inputs just over the 0.38 ns limit: ``A_DIN[37]`` of banks 10 to 13 (0.43 to
0.46 ns) and ``A_BIST_ADDR[2]`` of banks 2 and 3 (0.38 ns). Their drivers, ``load_slew26195`` and ``wire26345``,
were sized from buf_8 to buf_16 by the limits session at slow and moved by legalization (3.8 and 9.6 um). The
limits session sizes at slow only, where these nets then read better; the fast corner's SRAM input limit
(0.38 ns) is the tightest of the three, and no session checks it.

Sign-off
--------

The sign-off run of ``make signoff`` (``signoff run signoff/pxr_chip.toml -j 12 --record --out
build/signoff/pxr_chip``):

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 133 s
           fail slew/func/slow_1p08V_125C: 35 pins over; worst ...g_bank[13]...u_macro/A_BIST_ADDR[0] 1.175 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 36 pins over; worst ...g_bank[13]...u_macro/A_BIST_ADDR[0] 0.9958 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 36 pins over; worst ...g_bank[13]...u_macro/A_BIST_ADDR[0] 0.8493 ns (at most 0.38)
           (shift and capture the same)
   OPEN  slack        50 of 51 items passed, 134 s
           fail setup/func/slow_1p08V_125C: -0.22183 ns (at least 0), u_core.u_lbuf.bist_expect_odd$_DFF_PN0_/Q to
                u_core.u_lbuf.g_bank[13].u_bank.bist_fail$_DFFE_PN0P_/D; 29 of 8868 endpoints miss, by 2.419 ns in all
   FAIL  clocks       21 of 22 items passed, 180 s
           fail pending/*: nothing fails under the pending row pxr_chip:clocks: remove the row
   OPEN  routing      5 of 6 items passed, 470 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ...
   PASS  lvs          24 of 24 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 1761 s
   SIGNOFF FAIL pxr_chip (not signed off): 25 passed; failed: clocks; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exited 2 after 3 h 42 min, on the sign-off's exit status. Every other group passed: lock, design,
size, structure, placement, bench (16 of 16), antenna, equiv, crossings, parasitics, grid, corners, constrained,
exceptions, macros, sdc, coverage (99.4% of lines, 98.7% of branches), gatesim (22 of 22), power (101.9 mW), ir
(0.53% on VDD), mutants (93.3%, control 80%), rtl, lvs, drc and goals. The clocks group's only failure is its
pending row, which was written for the fourth pass's four clock pins over 150 ps at typical: this pass's worst
clock pin reads 134.3 ps, so the fix of commit 0ff3bed closed the item, and the row is removed (commit 38a736c).
Every hold check passes, in every mode at every corner. runs/signoff.csv is this run's record.

The same build was then judged again with the row removed (``signoff run signoff/pxr_chip.toml -j 12 --out
build/signoff/pxr_chip_rows`` in the clone, moved to commit 38a736c, whose only change to the flow's inputs is
signoff/pending):

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 135 s
   OPEN  slack        50 of 51 items passed, 138 s
   PASS  clocks       21 of 21 items passed, 198 s
   OPEN  routing      5 of 6 items passed, 425 s
   PASS  lvs          24 of 24 items passed, 1646 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN pxr_chip (not signed off): 27 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every failing item stands under its row of signoff/pending, and the record group found the figures equal to
runs/signoff.csv of the ``make signoff`` run.

Worst path of each mode and corner (the sign-off's timing reports, ``setup.rpt`` and ``hold.rpt``):

==================  =======  ===============================================================================
Mode, corner        Slack    Path
==================  =======  ===============================================================================
func slow setup     -0.222   ``u_lbuf.bist_expect_odd`` to ``g_bank[13].bist_fail``
func typ setup      +0.608   ``bist_address_port[0]`` (falling edge) to bank 13's SRAM
func fast setup     +1.182   ``bist_address_port[0]`` (falling edge) to bank 13's SRAM
func slow hold      +0.248   ``u_las_out.transfer_code[5]`` to ``code_blue[5]`` (clk_half)
func typ hold       +0.155   ``u_las_out.transfer_code[27]`` to ``code_red[7]`` (clk_half)
func fast hold      +0.111   ``u_las_out.transfer_active`` to ``las_valid_core`` (clk_half)
shift slow setup    +1.083   ``clk`` to the ``las_clk`` port (capture the same)
shift typ setup     +4.072   ``clk`` to the ``las_clk`` port (capture the same)
shift fast setup    +5.572   ``clk`` to the ``las_clk`` port (capture the same)
shift slow hold     +0.325   ``u_tile_cache.cache_line[91]`` to ``cache_line[283]``
shift typ hold      +0.199   ``u_fifo.storage[17]`` to ``storage[997]``
shift fast hold     +0.093   ``vid_r[1]`` to ``u_mirror.period_history[54]``
capture slow hold   +0.386   ``u_arb.write_data[13]`` to ``grant_data[13]``
capture typ hold    +0.208   ``u_mirror.align_phase[0]`` to ``phase_acc[0]``
capture fast hold   +0.104   ``vid_b[0]`` to ``u_vid_in.capture_pixel[0]``
==================  =======  ===============================================================================

The worst func setup path at slow:

.. code-block:: text

     1  634.8531    0.5865    0.4019    8.4522 v place16906/X (sg13g2_buf_4)
     1  145.5971    0.8397    2.0949   10.5472 ^ _84452_/Y (sg13g2_nand2_2)
     1    4.1084    0.1929    0.3260   10.8731 v _84455_/Y (sg13g2_a21oi_1)
                    0.1929    0.0003   10.8734 v u_core.u_lbuf.g_bank[13].u_bank.bist_fail$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                       10.6516   data required time
                                       -0.2218   slack (VIOLATED)

Own checks (``make own-checks``, build/own/summary.tsv) all passed:

.. code-block:: text

   scan_shift     pass: 24 chains, 7093 flops, 15034 bits compared around a capture cycle
   fourstate      pass: 2132 checks, 0 failed
   decap          pass: decap covers 4.02% of the row area (88626 of 2203262 um2, at least 4.0%)
   spares         pass: 94 groups, 846 spare cells = 1.47% of 57447 instances, farthest flop 136.1 um from a group (at most 150), at least 2 groups in each of 7 channels
   utilization    pass: die 1827 x 3705 um, 6769035 um2 (at most 6769035); utilization floorplan 52.46%, final 63.23% with decap and 60.57% without
   signal_layers  pass: no signal net routed above Metal5
   clock_func_slow  pass: func at slow: clk 5795 sinks 3.860/4.125/4.845 ns skew 0.984 ns (by edge: rising 0.405, falling 0.313), clk_half 33 sinks skew 0.074 ns, vid_clk 1227 sinks skew 0.242 ns, spi_sck 66 sinks skew 0.096 ns
   clock_func_fast  pass: func at fast: clk 5795 sinks 1.808/1.967/2.347 ns skew 0.539 ns (by edge: rising 0.342, falling 0.184), clk_half skew 0.039 ns, vid_clk skew 0.134 ns, spi_sck skew 0.054 ns
   clock_shift_slow pass: shift at slow: clk 7121 sinks 3.692/4.160/4.845 ns skew 1.153 ns (by edge: rising 0.767, falling 0.313)
   clock_shift_fast pass: shift at fast: clk 7121 sinks 1.728/1.974/2.347 ns skew 0.618 ns (by edge: rising 0.422, falling 0.184)
   power_scaled   pass: worst drop 0.658% of 1.2 V at x1.25 (at most 2%), worst current density 57.1% of 70% of the limit on Metal1
   handoff        pass: 16 hand-off checks, every view read

The clk skew on its rising edge at slow, 0.405 ns, misses the 0.3 ns aim (0.721 ns in the fourth pass). The clock
reports judge the tree's structure (every sink behind a tree buffer) and record the skew; they do not judge it
against the aim.

Causes found on this pass's routed database and the fifth's
-----------------------------------------------------------

- Clock-gate scan enables (SCE) over the slew limit: ``test_mode`` reaches the 135 clock gates, spread over the
  core, through a fanout tree that the placement stage's repair builds with its case analysis released
  (flow/test_pin_nets.tcl). With 8 loads a leaf, each leaf net spans about a seventeenth of the core: on the fifth
  pass ``fanout21527`` (buf_1) drives eight gates from (487, 1164) to (968, 2139) um. Every later repair (tree,
  global route, closure) reads the func constraints, in which ``test_mode`` is constant, so none of them sees
  the net's slew once it is routed, except the closure stage's limits sizing: in this pass it took
  ``fanout21527`` from buf_1 to buf_2 (``6_final.v`` of the routed database against the hand-off netlist), and at
  sign-off no SCE pin is over its limit. Releasing the case analysis for the design repair at global route and in the closure stage's limits
  session is the fix; it is not in this pass.
- SRAM BIST address inputs: on this pass's final database ``load_slew26306`` (buf_16) drives ``A_BIST_ADDR[0]``
  of banks 8 to 13, from y = 2011 to 2819 um along the column, together with 13 antenna diodes, and
  ``wire26407`` (buf_16) drives ``A_BIST_ADDR[3]`` of banks 2 to 6. The closure stage can only size such a
  driver, and these are at the largest size. They need a buffer per bank or pair of banks, placed before routing.
- The BIST's compare path to the far banks (this pass's worst setup path) runs from the central BIST registers
  over a buf_4 that drives 0.635 pF into one nand2_2. Its compare logic wants placing at the banks, or a register
  stage on the way.

Buffers at the SRAM inputs, tried to global route
-------------------------------------------------

``flow/sram_input_buffers.tcl`` (run in the tree stage's hook, ahead of its timing repair) gives every net whose
SRAM input pins span more than 300 um of the column a buf_4 for each group of pins within 300 um, at the group's
centre. It was run on this pass's placed database (``3_place.odb`` copied into a variant ``bistA``, then the tree
stage, the hold sessions by mode and global route on four threads, and ``make stage-timing`` on both):

.. code-block:: text

   sram inputs: 410 buffers on 148 nets whose SRAM pins span more than 300 um

==================  ===============================  ===============================  ===================
Mode, corner        Setup (ns), sixth pass -> bistA  Hold (ns), sixth pass -> bistA   Slew / load misses
==================  ===============================  ===============================  ===================
func slow           -0.395 (tns -7.53) -> -0.356      +0.091 -> +0.087                 83 / 33 -> 43 / 34
                    (tns -8.93)
func fast           +1.395 -> +1.468                  +0.065 -> +0.056                 66 / 32 -> 32 / 32
shift slow          +1.042 -> +0.994                  -0.017 -> -0.135                 83 / 33 -> 43 / 34
shift fast          +5.614 -> +5.587                  -0.304 -> -0.297                 66 / 32 -> 32 / 32
capture slow        +1.042 -> +0.994                  -0.212 -> -0.232                 83 / 33 -> 43 / 34
capture fast        +5.614 -> +5.587                  -0.326 -> -0.335                 66 / 32 -> 32 / 32
==================  ===============================  ===============================  ===================

In the global-route view no SRAM input is left over its slew limit: the 32 misses at fast are the laser pads,
whose board load stands under the sign-off's macro-pin settings, and the 11 others at slow are the six clock-gate
scan enables on ``fanout21527`` and its output (3.39 ns against 2.51), the scan_en pad's core output (1.22 ns),
and the spi_miso pad. The one new load miss is ``rebuffer26318`` (0.32 pF against 0.30). Global route had no
overflow (15.2% of capacity used, 14.7% in this pass). The hold misses in shift and capture are those that the
closure stage repairs. This change is in the flow from commit 2b4db53 and has not been through routing.

What is left
------------

- Slack and slew rows above: the SRAM input buffers, to be taken through a whole pass, and the BIST compare path.
- The clock balance keeps a pass that widens the spread; a pass should be kept only when it narrows it.
- The closure stage sizes for the slew limits at slow only, while the SRAM inputs' limit is tightest at fast
  (0.38 ns); on the fifth pass's layout that cost its result.
- The ``tool:`` row on routing:top_layer stays.
