Second full pass: make signoff with the closure stage
=====================================================

``make signoff`` was run from the synthesized netlist to the sealed GDS, the hand-off views, the sign-off command
with every group (func, shift and capture at the slow, typical and fast corners, ``--record``) and the own checks.
RTL of commit 8762c8e. The layout is that of commit 0a2d3b2's flow (spare and delay cells joined to the supplies);
the closure stage is that of commit f62d028. ``make signoff`` itself stopped in the closure stage's routing session
(DRT-0352, below); the routing session was fixed in f62d028 and the remaining steps of ``make signoff`` were run in
its order from the repaired databases: ``make eco-route final-gds handoff``, ``signoff run signoff/pxr_chip.toml
-j 8 --record --out build/signoff/pxr_chip`` and ``make own-checks``. The repair sessions that fed it are those of
``make eco-repair`` at f62d028 (eco_repair.tcl did not change between the two commits). Eight threads throughout.

The verdict was SIGNOFF FAIL. The closure stage made setup and slew worse than the routed database it started
from: its repairs created long nets that they could not see (below).

Layout (make layout)
--------------------

.. code-block:: text

   1_2_yosys 0:47   2_1_floorplan 0:44   3_3_place_gp 2:49   3_4_place_resized 1:41   4_1_cts 2:31
   5_1_grt 12:23    5_2_route 2:12:08    6_report 3:19
   Total          3852270        575661           14.94%             0 /  0 /  0
   globalroute__timing__setup__ws -1.06995
   [INFO DRT-0199]   Number of violations = 0.
   finish__timing__setup__ws -1.99282   finish__timing__hold__ws 0.0689127   (both corners in one session)

Hold after the tree: func at the fast corner 159 buffers (-0.998 to +0.08 ns), shift 835 endpoints from -2.342 ns,
capture 264 buffers (-3.777 to +0.08 ns). Detailed routing took 2 h 12 min: twice it held 2 violations for over 20
iterations (a clock leaf net against a FIFO storage net on Metal2 at x = 397 um) before it reached 0.

Closure stage (make eco-repair, make eco-route)
-----------------------------------------------

.. code-block:: text

   eco func: before repair      worst slack max -1.99   worst slack min -4.41
   [INFO RSZ-0034] Found 98 slew violations.
   [INFO RSZ-0035] Found 50 fanout violations.
   [INFO RSZ-0038] Inserted 98 buffers in 181 nets.
   eco func: clknet_0__41092_ split, 8 of 16 loads moved behind a buffer
       final |       0 |      69 |        0 |      0 |    17 |    +0.0% |   -0.535 | ... | _82974_/GATE
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco shift: 227 hold buffers, worst slack min -0.31 -> 0.08
   eco route: 852 nets to route again
   Total          3094857         67597            2.18%             8 /  3 / 130
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 86 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The four repair sessions took under three minutes. In ``make signoff`` the routing session reached 0 violations,
then the antenna repair rerouted the diodes' nets with the session's global router, which still held the congestion
of the first plan (130 overflow, all at the SRAM column's east edge), and the detailed router refused the guides.
With the fix of f62d028 (the diodes' nets lose their wires and a new global route plans them), ``make eco-route``
ran through:

.. code-block:: text

   eco route: antenna repair, 30 nets with new diodes to route again
   Total          3042542         29430            0.97%             5 /  1 / 64
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 7 net violations.
   [INFO ANT-0001] Found 9 pin violations.

The routing session took 28 minutes. One antenna round is all that the session runs, and 7 nets still break the
rule (the flow's own routing needed two rounds).

Sign-off
--------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 192 s
           fail nets: 7 nets break an antenna rule: clknet_4_13__leaf__41020_ on Metal3 ... (ratio 201.59, at most 200.00), net16054 on Metal3 at place15995/A (ratio 213.86, at most 200.00) ...
   FAIL  grid         11 of 12 items passed, 249 s
           fail pending/*: nothing fails under the pending row pxr_chip:grid: remove the row
   FAIL  ir           2 of 3 items passed, 614 s
           fail pending/*: nothing fails under the pending row pxr_chip:ir: remove the row
   OPEN  electrical   1 of 28 items passed, 269 s
           fail slew/func/slow_1p08V_125C: 685 pins over; worst place17703/A 8.097 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 113 pins over; worst fanout24231/X 1165 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__41092_/X 9 (at most 8)
           fail slew/func/typ_1p20V_25C: 317 pins over; worst ...u_macro/A_DIN[22] 3.768 ns (at most 0.476)
   OPEN  slack        44 of 51 items passed, 269 s
           fail setup/func/slow_1p08V_125C: -8.9315 ns (at least 0), u_core.u_vid_in.u_fifo.read_select[9]$_DFFE_PN0P_/Q to u_core.slot_line[12]$_DFFE_PN0P_/D; 1329 of 8870 endpoints miss
           fail setup/func/typ_1p20V_25C: -3.6791 ns ... to ...g_bank[2]...u_macro/A_DIN[22]; 190 of 8870 endpoints miss
           fail setup/func/fast_1p32V_m40C: -1.1553 ns ... 9 of 8870 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.40365 ns ... next_line[9] to capture_pixel[17]/SCD; 36 of 8881 endpoints miss
           fail hold/capture/fast_1p32V_m40C: -0.16702 ns (at least 0), vid_b[5] to u_core.u_vid_in.capture_pixel[5]/D; 7 endpoints
   OPEN  clocks       14 of 21 items passed, 392 s
           fail slew/func/typ_1p20V_25C: 573.49 ps (at most 150), u_core.u_lbuf.u_arb.write_data[30]$_DFFE_PN0P_/CLK; 47 of 7093 pins over
           fail port_skew/shift/slow_1p08V_125C/clk: 2.0297 ns (at most 1.2), u_core.u_vid_in.u_fifo.storage[39]/CLK at 5.06, mean 3.03
   OPEN  routing      5 of 6 items passed, 724 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um ...
   PASS  lvs          24 of 24 items passed, 1782 s

Passing: lock, design, size, structure, placement, equiv, crossings, coverage, parasitics, corners, constrained,
bench, exceptions, sdc, macros, power, gatesim (22 of 22, BIST on the final netlist), rtl, mutants, lvs. The grid
and IR checks now pass: their failures are only the stale pending rows. The DRC result and the own checks are in
the section at the end.

Diagnosis
---------

- The worst setup path runs through ``fanout24237`` (``sg13g2_buf_1``, 969 fF, 6.09 ns edge), and the worst slew
  and load pins are on ``fanout24231`` and ``fanout24220``: buffers that the closure stage's ``repair_design``
  inserted. ``fanout24231`` drives 10 pins spread from y = 1610 um to y = 3042 um along the column's west side. The
  repair sessions read the extracted parasitics (``read_spef``) and have none for the nets that they create or
  split, so they saw those nets as loads without wire, and their own report (-0.535 ns after repair) was not what
  the routed nets give. The routed database before the stage read -1.99 ns (both corners, flow report).
- An attempt to give the new nets estimates, ``estimate_parasitics -placement`` ahead of ``read_spef`` in the repair
  session, stopped with ``[ERROR EST-0104] inconsistent parasitics state``: the tool keeps one parasitics source.
  Open; the next attempt is to repair with placement estimates throughout and judge at extraction, or to limit the
  fanout repair to loads within a distance.
- The SRAM A_DIN slew at typical (3.77 ns, limit 0.476) is on the same kind of net: a write-data register of
  bank 0 drives the inputs of banks 2 and 3.
- Clock-gate enables (``_82974_/GATE``) bind the func setup repair; the skew between the gates' subtrees (1.4 ns in
  the first pass) is still the cause.
- Port-register skew in shift and capture (2.03 ns at slow): the registers on the vid_clk tree, fed by clk through
  the test multiplexer, arrive 2 ns after those on the clk tree.
- Antenna: the routing session runs one antenna round.

DRC and own checks
------------------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2114 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.00) in pxr_chip
   SIGNOFF FAIL pxr_chip (not signed off): 21 passed; failed: grid, antenna, ir, drc; open: routing, slack, clocks, electrical

``finish_gds.py`` gave Metal2 37.3% overall (20.1% before fill); one 800 um window, in the logic east of the SRAM
column, stays under 25%. The record of the figures is runs/signoff.csv (``--record``).

``make own-checks`` first reported fourstate and the four clock reports as failed: the fourstate simulation passed
(``1 passed, 0 failed``) but its target prints no ``pass:`` line, and ``own_checks.sh`` passed the corner's full
name where ``clock_report.tcl`` takes ``slow`` or ``fast``. Both calls were corrected in ``own_checks.sh`` and the
own checks were run again on the same sign-off output:

============================  ==================================================================  ========
Check                         Figure                                                              Result
============================  ==================================================================  ========
scan_shift                    24 chains, 7,093 flops, 15,024 bits compared around a capture cycle  pass
fourstate (6_final.v)         2,132 checks, 0 failed                                              pass
decap                         0.00% of the row area (at least 4.0%)                               open
spares                        94 groups, 846 cells, 1.56% of 54,082 instances, 136.1 um           pass
utilization                   52.35% at the floorplan, 59.07% final                               pass
signal_layers                 no signal net routed above Metal5                                   pass
clock_func_slow               clk 5,795 sinks 2.305/2.803/4.233 ns, skew 1.928 ns                 pass
clock_func_fast               clk skew 1.107 ns; vid_clk 0.679 ns                                 pass
clock_shift_slow              clk 7,121 sinks, skew 3.229 ns                                      pass
clock_shift_fast              clk skew 1.599 ns                                                   pass
power_scaled                  drop 0.672% of 1.2 V at 1.25x; current density 62.6% of 70%         pass
============================  ==================================================================  ========

The decap check found none: the closure stage's ``remove_fillers`` removed the decap cells with the fill cells, and
the routing session puts back only fill cells. ``eco_repair.tcl`` now removes only the masters in FILL_CELLS; one
func repair session with it took out 109,751 fill cells and reached the same slack (-0.53 ns, its own view). It has
not run through routing and sign-off.

Fixes that follow from this run
-------------------------------

- The closure stage must see wires on the nets that it creates: repair with placement estimates throughout and
  judge at extraction, or limit the fanout repair to nearby loads. Until then it makes the design worse, and the
  routed database before it (-1.99 ns in the flow's two-corner report) is the better start.
- Two or more antenna rounds in the routing session.
- The clock gates' subtrees (skew 1.9 ns at slow in func) and the test multiplexer's latency into the vid_clk tree.
