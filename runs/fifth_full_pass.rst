Fifth full pass: estimates at each corner's capacitance, clk pad buffers, sized closure
=====================================================================================

``make signoff`` was started from a clean clone of commit 1407abb (RTL of commit 8762c8e) with an empty build
folder, eight threads, and ``env -i`` with only ``PATH``, ``HOME``, ``PDK_ROOT`` and ``FLOW_HOME``. Against the
fourth pass it had the Kogge-Stone carry map in synthesis (commit 63e0b55), wire estimates scaled to each
corner's capacitance and the clock balance measured on global routes (commit 0ce26e1), a closure stage that sizes
for slew, load and setup by default and repairs hold to 0.12 ns (commit dc9a225), a closure session that plans
the nets of the cells it adds (commit 2ff17f9), and three buf_16 from the clk pad to the root of its tree (commit
1407abb).

Layout
------

.. code-block:: text

   1_2_yosys 0:32   2_1_floorplan 0:45   3_3_place_gp 3:45   3_4_place_resized 2:11   3_5_place_dp 1:31
   4_1_cts 20:09   5_1_grt 14:07   5_2_route 1:59:32 (detailed route 1:16:05, then four antenna rounds on 130, 9, 1 and 1 nets)   6_report 5:30

   outline: die 1827 x 3705 um, core 1116.00 x 2993.76 um, utilization 52.11%
   [INFO RSZ-0034] Found 186 slew violations.
   [INFO RSZ-0036] Found 136 capacitance violations.
   [INFO RSZ-0038] Inserted 1679 buffers in 344 nets.
   cts: clk pad drives its tree's root over 1645 um through 3 buffers: clk_pad_buffer_clk_023136 clk_pad_buffer_clk_123137 clk_pad_buffer_clk_223138
   cts: clknet_0__42220_ drives 16 loads, split into 2 groups
   balance: clk, 5795 sinks from 2.704 to 4.260 ns, target 4.050 ns (percentile 97)
   balance: clk, pass 3, 0 buffers, sinks from 3.958 to 4.390 ns
   balance: clk, 530 buffers in all
   balance: u_core.u_vid_clk_mux.u_mux, 506 buffers in all

Synthesis gave 50,289 cells (the carry map; 49,127 in the fourth pass). The balance now times its sinks on full
global routes at the slow corner's capacitance, so its latencies read higher than the fourth pass's placement
estimates (2.293 to 3.430 ns there).

Global route had no overflow (``0 / 0 / 0``). Its repair took func setup (both corners in one session, estimates)
from -2.003 to -0.338 ns with 322 buffers and 490 cells sized up. ``make stage-timing`` on that database, one
corner a session:

==================  ===========  ===========  ===============
Mode, corner        Setup (ns)   Hold (ns)    Slew / load
==================  ===========  ===========  ===============
func slow           -0.413       +0.077       84 / 33
func fast           +1.520       +0.004       65 / 32
shift slow          +0.585       -0.260       84 / 33
shift fast          +5.408       -0.516       65 / 32
capture slow        +0.585       -0.170       84 / 33
capture fast        +5.408       -0.292       65 / 32
==================  ===========  ===========  ===============

The worst path at global route is ``g_lane[1].u_vfilt_lane.column_value[14]`` to
``u_hfilt.inner_product[46]``, 7.0 ns of logic. Detailed routing converged to 0 violations, and the flow's
antenna rounds ended with ``ANT-0002 Found 0 net violations``. The closure stage's judge then extracted the routed
database:

==================  ===================  ===================  ===============
Mode, corner        Setup (ns)           Hold (ns)            Slew / load
==================  ===================  ===================  ===============
func slow           -0.475 (tns -22.25)  +0.150               79 / 33
func fast           +1.397               +0.010               65 / 32
shift slow          +0.685               -0.287               79 / 33
shift fast          +5.398               -0.555               65 / 32
capture slow        +0.685               -0.176               79 / 33
capture fast        +5.398               -0.338               65 / 32
==================  ===================  ===================  ===============

Global route now predicts the routed func setup at slow within 0.06 ns (-0.413 against -0.475 ns), where the
fourth pass read -0.513 against -1.011 ns. The routed worst slack is 0.54 ns better than the fourth pass's, and the
total 77 ns better.

Closure stage and the stop
--------------------------

.. code-block:: text

   eco func limits slow: limits round 1, 11 drivers of nets over a limit, 11 sized up, 0 at their largest size or fixed
   eco func limits slow: limits round 2, 7 drivers of nets over a limit, 0 sized up, 7 at their largest size or fixed
   eco func limits slow: after sizing for limits, worst setup -0.475, worst hold 0.150, 60 slew and 33 load misses
   [INFO RSZ-0051] Resized 44 instances: 44 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 40 hold buffers.
   [INFO RSZ-0032] Inserted 251 hold buffers.
   eco route: 1527 nets to route again
   eco route: antenna round 3, 0 nets over the ratio
   func     slow   setup worst (ns)       -0.475       -1.068     -0.594  WORSE
   func     slow   setup TNS (ns)        -22.250      -19.085     +3.164  ok
   eco compare: FAIL, 1 of 36 figures worse than the input

``make signoff`` stopped here after 3 h 51 min (exit status 2), as the stage is meant to when its result is worse
than its input in any mode and corner. Hold improved in every mode (shift at fast -0.555 to -0.046 ns, capture at
fast -0.338 to -0.002 ns, func at fast +0.010 to -0.002 ns) and the slew misses at slow fell from 79 to 62, but the
worst setup path at slow lost 0.59 ns. That path, ``load_bank[0]`` to ``u_tile_cache.cache_line[346]``, runs
through ``place17095``, which the setup sizing took from buf_1 to buf_2. Its pins moved, so both of its nets were
routed again, and both came back about twice as heavy:

==================================  ==================  ==================
Net (slow extraction)               Input               Result
==================================  ==================  ==================
``_23409_`` (nor3_1 into the buffer)  0.034 pF            0.073 pF
``net17094`` (the buffer's output)    0.086 pF            0.194 pF
==================================  ==================  ==================

The nor3_1 then takes 1.215 ns and the buffer 0.897 ns. The same loss was seen on the third pass's database
(runs/closure_sizing_trial.rst) and on the fourth pass, where the stage still passed because its worst path was
not among the resized ones. A cell sized in place must keep its routes, or have them rerouted no longer than
they were; that is the next change to the stage.

Closure stage without the setup sizing
--------------------------------------

The stage was run again on the same routed database without its setup sizing (``make eco ECO_VARIANT=eco6l
ECO_SIZE_FOR_SETUP=0 NUM_CORES=4``), to see whether the sizing alone caused the loss. Its own views after each
session read as before the route (func setup -0.475 ns, hold 0.120 ns), but its judge failed on seven figures:

.. code-block:: text

   func     slow   setup worst (ns)       -0.475       -0.711     -0.236  WORSE
   func     slow   setup TNS (ns)        -22.250      -31.000     -8.750  WORSE
   func     fast   hold worst (ns)         0.010       -0.127     -0.137  WORSE
   shift    slow   hold worst (ns)        -0.287       -0.336     -0.048  WORSE
   shift    fast   hold TNS (ns)          -2.805       -4.835     -2.029  WORSE
   eco compare: FAIL, 7 of 36 figures worse than the input

So the reroute of the touched nets (1,490 of them here) loses setup and hold whatever the repair was: the limits
sizing of 11 drivers and 253 hold buffers were enough. A repair that is right in the stage's view does not
survive its own routing, and the stage's routing of changed nets is the cause to fix first.


The routed database before the closure stage
--------------------------------------------

Read at slow with the stage's extraction of the input (``input_slow.spef``) in func mode:

- The clk pad's core output has 0.200 ns of slew (1.381 ns in the fourth pass, limit 1.2 ns). The three buffers
  take 0.65 ns from the pad to the tree's root.
- Twelve register clock pins read over 170 ps at slow. The worst, ``u_tile_cache.tag_late[0]`` (0.297 ns) and
  ``tag_row[9]`` (0.289 ns), hang on ``clknet_4_0_0__42228_``, a level-four tree net whose buffer stands at
  (944, 2149) um while its loads lie 400 to 800 um away at (535 to 727, 1551 to 1714) um. This is the fault that
  commit 0ff3bed addresses; it is not in this pass.
- The BIST address inputs of banks 2 to 6 read up to 1.315 ns against 0.595 ns. ``wire26349`` (buf_8), a
  repeater of the global-route repair at (804, 947) um, drives all five banks and a buffer at (863, 1866) um on
  one net of 0.568 pF.
- The scan enables of eight clock gates read up to 3.28 ns against 2.507 ns: ``fanout21527`` (buf_1) drives
  them over 0.507 pF, from (539, 1419) um to gates as far as (969, 2141) um. The SCE pins are held
  constant by the func constraints, and only the placement stage's repair releases their case analysis
  (flow/test_pin_nets.tcl); why that repair left this net is not yet found.

The closure stage's limits session sized 11 drivers and left 7 at their largest size; these nets need buffers,
which the stage does not add.

What is left
------------

- The closure stage's reroute of the nets it changes must not come back longer than their input routes (keep
  the routes of a cell sized in place, undo a change whose reroute made a net heavier), before ``make signoff``
  can run through on this layout.
- The BIST address and clock-gate scan-enable nets above need buffers near their far loads.
- Registers on upper tree levels: commit 0ff3bed, through global route only (worst register clock pin at typical
  222.9 to 72.9 ps in the global-route view of the fourth pass's tree).
- No sign-off run was made on this pass, so runs/signoff.csv and the README's table still come from the fourth
  pass.
