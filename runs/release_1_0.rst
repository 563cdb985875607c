Release 1.0 run
===============

Release 1.0 is commit c9bbcce (RTL of commit 8762c8e, flow as in the eighth full pass). ``make signoff`` was
started from a clean clone of that commit with no build folder, on twelve threads (``NUM_CORES=12``), under
``env -i`` with only ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``NUM_CORES``. It ran from the sources
through the layout, the closure stage, the sealed GDS, the hand-off views, one complete sign-off run (with
``--record``) and the own checks, with no hand-run step, in 3 h 1 min (07:33 to 10:35 UTC on 2026-12-26), and
exited 0. The sign-off command was then run with ``--release`` on the same output (below).

The result repeats the eighth full pass in every figure that this record lists: the flow runs at a fixed thread
count, and nothing that it reads changed between commits 325bbeb and c9bbcce.

Layout
------

.. code-block:: text

   1_2_yosys 0:35   2_1_floorplan 0:47   3_3_place_gp 3:34   3_4_place_resized 2:21   3_5_place_dp 1:46
   4_1_cts 17:10   5_1_grt 8:30   5_2_route 1:07:43   6_report 3:44

   outline: die 1827 x 3705 um, core 1116.00 x 2993.76 um, utilization 52.11%
   balance: clk, pass 1, 354 buffers, sinks from 3.789 to 4.281 ns
   balance: clk, pass 2, 51 buffers, sinks from 4.172 to 4.925 ns
   sram inputs: 410 buffers on 148 nets whose SRAM pins span more than 300 um
   [INFO GRT-0018] Total wirelength: 5353394 um

Closure stage
-------------

.. code-block:: text

   eco func limits slow: setup before the rounds, worst setup -1.028, 96.426 ns under the margin of 0.10 ns in all
   eco func limits slow: setup round 5, worst setup -0.059, 0.227 ns under the margin in all, on the input's extraction
   eco route: 2034 nets to route again
   eco route: antenna round 0, 13 nets over the ratio
   eco route: antenna round 1, 0 nets over the ratio
   eco compare: PASS, none of 36 figures worse than the input (2 ps allowed on times)
   eco: result taken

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

The slew misses that the closure stage's judge counts are the pads that face the board (the laser outputs' 10 pF),
which the sign-off command judges by their delay tables' range.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  crossings    17 of 17 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  bench        17 of 17 items passed, 110 s
   PASS  grid         11 of 11 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 143 s
   PASS  electrical   28 of 28 items passed, 146 s
   PASS  corners      15 of 15 items passed, 146 s
   PASS  slack        51 of 51 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  clocks       21 of 21 items passed, 225 s
   PASS  exceptions   3 of 3 items passed, 225 s
   PASS  constrained  26 of 26 items passed, 225 s
   PASS  sdc          34 of 34 items passed, 226 s
   PASS  macros       7 of 7 items passed, 227 s
   PASS  power        5 of 5 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 462 s
   PASS  ir           2 of 2 items passed, 485 s
   OPEN  routing      5 of 6 items passed, 548 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 659 s
   PASS  rtl          7 of 7 items passed, 753 s
   PASS  lvs          24 of 24 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 1929 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN pxr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is routing:top_layer, which stands under the ``tool:`` row of signoff/pending: the check
counts the 69 signal ports, whose pins lie on the TopMetal2 bond pads, as routing above Metal5. The own check
``signal_layers`` stands in for it and passed. runs/signoff.csv is this run's record; it equals the eighth full
pass's record in every figure (setup slack +0.005976 ns, hold slack +0.109656 ns, power 102.1 mW, IR drop 0.533%).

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

The worst func setup path at slow is the half-cycle path from a BIST address register on the falling edge of clk
into an SRAM's BIST address, met by 6 ps; its cells are listed in runs/eighth_full_pass.rst and did not change.

Own checks
----------

``make own-checks`` passed every check:

.. code-block:: text

   scan_shift     pass: 24 chains, 7093 flops, 15034 bits compared around a capture cycle
   fourstate      pass: 2132 checks, 0 failed
   decap          pass: decap covers 4.02% of the row area (88626 of 2203262 um2, at least 4.0%)
   spares         pass: 94 groups, 846 spare cells = 1.46% of 57895 instances, farthest flop 136.1 um from a group (at most 150), at least 2 groups in each of 7 channels
   utilization    pass: die 1827 x 3705 um, 6769035 um2 (at most 6769035); utilization floorplan 52.46%, final 63.43% with decap and 60.78% without
   signal_layers  pass: no signal net routed above Metal5
   clock_func_slow  pass: func at slow: clk 5795 sinks 3.864/4.159/4.941 ns skew 1.078 ns (by edge: rising 0.548, falling 0.391), clk_half 33 sinks 7.167/7.203/7.247 ns skew 0.080 ns (by edge: rising 0.080), vid_clk 1227 sinks 2.123/2.232/2.396 ns skew 0.273 ns (by edge: rising 0.273), spi_sck 66 sinks 1.247/1.315/1.345 ns skew 0.098 ns (by edge: rising 0.098)
   clock_func_fast  pass: func at fast: clk 5795 sinks 1.808/1.976/2.452 ns skew 0.644 ns (by edge: rising 0.394, falling 0.293), ...
   clock_shift_slow pass: shift at slow: clk 7121 sinks 3.731/4.192/4.941 ns skew 1.211 ns (by edge: rising 0.781, falling 0.391)
   clock_shift_fast pass: shift at fast: clk 7121 sinks 1.734/1.981/2.452 ns skew 0.718 ns (by edge: rising 0.469, falling 0.293)
   power_scaled   pass: worst drop 0.666% of 1.2 V at x1.25 (at most 2%), worst current density 58.5% of 70% of the limit on Metal1
   handoff        pass: 16 hand-off checks, every view read

The clock lines pass on the clock-pin slew that they read; the skew figures in them are reported, not judged.
The clk rising-edge skew at slow, 0.548 ns, is over the project's aim of 0.3 ns (see the README's open items).

Release bars
------------

``signoff run signoff/pxr_chip.toml --release -j 15 --out build/signoff/release`` was run in the same clone on
the release run's output, under ``env -i``, from 10:35 to 11:04 UTC. Its verdict is SIGNOFF FAIL, exit 1:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 486 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1001 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pxr_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails, so the ``tool:`` row on routing:top_layer turns the verdict from OPEN to
FAIL. Every other group passed as in the sign-off run above, and ``record`` found the run's 20 main figures within
its bounds of runs/signoff.csv. The drc group's note says that the kit's extra rules were left out of this run, as
the sign-off command does at a release of over 10,000 cells; the sign-off run within ``make signoff`` ran the main
and the extra rules (its drc folder holds the six extra decks' reports) and passed drc, 3 of 3.

Hand-off views and documents
----------------------------

``make handoff`` in this run wrote the GDS with pad ring, seal ring and fill, the LEF abstract, Liberty at slow,
typical and fast (each corner in a session of its own), the netlist, SPEF at each corner and the SDC of each
mode into build/handoff, and the own check ``handoff`` read every view (16 checks). doc/pinout.rst and
doc/spare_cells_table.rst were generated from this run's final database (``make pinout spare-table`` with
``PINOUT_ODB`` set to it and ``PINOUT_RUN="release 1.0 run"``; the pinout generator found side, order and cell of
all 89 pads as the specification and the interface give them), and ``make picture`` on it gave the committed
picture unchanged.

What is left
------------

- The ``tool:`` row on routing:top_layer.
- Setup at slow holds by 6 ps.
- Clk skew on its rising edge at slow, 0.548 ns against the 0.3 ns aim; the likely cause (the trunk from the last
  clk pad buffer to the tree roots detours 2,475 um out of the macro column) is in runs/eighth_full_pass.rst.
