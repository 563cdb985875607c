Fourth full pass: repair margins, split clock nets, closure stage with sizing
=============================================================================

``make signoff`` was started from a clean clone of commit de116ec (RTL of commit 8762c8e) with an empty build
folder, eight threads, ``env -i`` with only ``PATH``, ``HOME``, ``PDK_ROOT`` and ``FLOW_HOME``. Against the third
pass the layout had slew and load margins of 30% at every design repair (``SLEW_MARGIN``, ``CAP_MARGIN``), clock
nets split to eight loads after the tree, and the west spare groups placed against the macro column (commit
5a87a32); the closure stage sized drivers over a slew or load limit and repaired setup by sizing before the hold
sessions.

Layout
------

.. code-block:: text

   2_1_floorplan 0:58   3_3_place_gp 5:05   3_4_place_resized 2:30   3_5_place_dp 1:37   4_1_cts 7:44
   5_1_grt 11:44   5_2_route 1:40:52   6_report 3:39

   [INFO RSZ-0034] Found 178 slew violations.
   [INFO RSZ-0036] Found 111 capacitance violations.
   [INFO RSZ-0038] Inserted 1650 buffers in 324 nets.
   cts: clknet_0__41092_ drives 16 loads, split into 2 groups
   cts: clknet_0__41096_ drives 16 loads, split into 2 groups
   balance: clk, 5795 sinks from 2.293 to 3.430 ns, target 3.305 ns (percentile 97)
   balance: clk, 562 buffers in all

Global route had no overflow (``0 / 0 / 0``), and its repair took func setup (both corners, estimates) from
-1.607 to -0.436 ns. ``make stage-timing`` on that database, one corner a session:

==================  ===========  ===========  ===============
Mode, corner        Setup (ns)   Hold (ns)    Slew / load
==================  ===========  ===========  ===============
func slow           -0.513       +0.329       51 / 34
func fast           +1.520       +0.107       32 / 32
shift slow          +0.408       -0.706       51 / 34
shift fast          +5.196       -0.605       32 / 32
capture slow        +0.408       +0.026       51 / 34
capture fast        +5.196       -0.216       32 / 32
==================  ===========  ===========  ===============

Detailed routing converged to 0 violations and the flow's antenna rounds ended with ``ANT-0002 Found 0 net
violations``. The closure stage's judge then extracted the routed database (capacitance x1.12 at slow, x0.88 at
fast):

==================  ===========  ===========  ===============
Mode, corner        Setup (ns)   Hold (ns)    Slew / load
==================  ===========  ===========  ===============
func slow           -1.011       +0.303       81 / 33
func fast           +1.407       -0.006       40 / 32
shift slow          +0.082       -0.914       81 / 33
shift fast          +5.073       -0.827       40 / 32
capture slow        +0.082       -0.403       81 / 33
capture fast        +5.073       -0.427       40 / 32
==================  ===========  ===========  ===============

The margins took the slow corner's slew misses after routing from 223 to 81 (32 of them the laser pads' outside
pins at the 10 pF board load) and the load misses from 47 to 33 (32 of them the same pads).

Where global route and routing part
-----------------------------------

The routed worst path is ``load_bank[0]`` through the SRAM read-data select into ``u_tile_cache.cache_line[366]``.
Timed on the global-route database with the same constraints it had +0.017 ns; routed it has -1.011 ns. The clocks
moved by about the same (launch +0.40, capture +0.50 ns); the data path grew by 0.94 ns, on long nets with weak
drivers whose capacitance rose by 15 to 30%:

==========================  ============  ==============  ============  ==============
Driver                      Global route  Delay (ns)      Routed        Delay (ns)
==========================  ============  ==============  ============  ==============
``place16997`` (buf_2)      0.283 pF      0.769           0.337 pF      0.853
``_61073_`` (inv_1)         0.073 pF      0.928           0.097 pF      1.186
``_61105_`` (nor3_1)        0.016 pF      0.436           0.022 pF      0.555
``place16149`` (buf_2)      0.208 pF      0.690           0.222 pF      0.744
==========================  ============  ==============  ============  ==============

The wire values of flow/layer_rc.tcl were fitted to the nominal extraction (runs/rc_correlation.rst), while the
judge and sign-off time the slow corner with 12% more capacitance. With the estimates scaled per corner as the
extraction is (commit 0ce26e1), the same global-route database reads func setup -0.711 ns (tns -81.67) at slow
against -0.513 ns (tns -5.22) before and -1.011 ns (tns -99.25) routed; the repairs before routing now see most
of the difference. The rest is not explained here.

Closure stage and the stop
--------------------------

.. code-block:: text

   eco func setup slow: before repair, worst setup -1.011, worst hold 0.303, 81 slew and 33 load misses
   eco func setup slow: limits round 1, 11 drivers of nets over a limit, 10 sized up, 1 at their largest size or fixed
   eco func setup slow: after sizing for limits, worst setup -1.011, worst hold 0.303, 37 slew and 33 load misses
   [INFO RSZ-0051] Resized 84 instances: 84 up, 0 up match, 0 down, 0 VT
   eco func setup slow: after repair, changed nets estimated, worst setup -0.158, worst hold 0.303, 37 slew and 33 load misses
   eco func hold fast: before repair, worst setup 1.414, worst hold -0.006, 39 slew and 32 load misses
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco shift hold both: 12 supply pins joined
   [ERROR FLW-0967] A net of the input has no routing guides: an earlier repair session added cells.

``make signoff`` stopped here after 2 h 20 min (exit status 2). The func hold session at fast needed a buffer for a 6 ps miss, and
the stage let only its last session add cells, because the next session could not load the routing guides while
the new cells' nets had none. Commit 2ff17f9 ends every session that adds cells with a global route of the nets
without wires (228 nets on this database), and the shift session then loaded the guides and repaired hold. Since
commit d708bad the stage sizes no cells unless the settings ask (``ECO_SIZE_FOR_LIMITS``,
``ECO_SIZE_FOR_SETUP``), after the sizing trial on the third pass's database made routed figures worse
(runs/closure_sizing_trial.rst).

Closure stage on the same layout
--------------------------------

The closure stage of commit 2ff17f9 was then run on the fourth pass's routed database, twice side by side:
``make eco FLOW_VARIANT=p5 ECO_VARIANT=eco5 NUM_CORES=8`` with hold repair alone (that commit's settings), and
``ECO_VARIANT=eco5s NUM_CORES=4 ECO_SIZE_FOR_LIMITS=1 ECO_SIZE_FOR_SETUP=1`` with the sizing of commit de116ec in
front of it. The rule set before either finished was to carry on with the one that the stage's judge passes, and
with the better func setup at slow if both did.

.. code-block:: text

   eco func limits slow: limits round 1, 11 drivers of nets over a limit, 10 sized up, 1 at their largest size or fixed
   eco func limits slow: after sizing for limits, worst setup -1.011, worst hold 0.303, 37 slew and 33 load misses
   [INFO RSZ-0051] Resized 84 instances: 84 up, 0 up match, 0 down, 0 VT
   eco func limits slow: after repair, changed nets estimated, worst setup -0.158, worst hold 0.303, 37 slew and 33 load misses
   eco func hold fast: before repair, worst setup 1.414, worst hold -0.006, 39 slew and 32 load misses
   [INFO GRT-0014] Routed nets: 228
   eco shift hold both, capture too: before repair, worst setup 0.082, worst hold -0.914, 41 slew and 34 load misses
   [INFO RSZ-0032] Inserted 145 hold buffers.
   eco route: 717 nets to route again
   eco route: antenna round 0, 13 nets over the ratio
   eco route: antenna round 2, 0 nets over the ratio
   eco compare: PASS, none of 36 figures worse than the input (2 ps allowed on times)

======================  ==================  ===========================  ===========================
Mode, corner            Input               Hold repair alone (eco5)     Sizing and hold (eco5s)
======================  ==================  ===========================  ===========================
func slow setup         -1.011 (tns -99.3)  -1.004 (tns -101.4, worse)   -0.879
func fast hold          -0.006              +0.047                       +0.051
shift slow / fast hold  -0.914 / -0.827     +0.194 / +0.019              +0.205 / +0.002
capture slow / fast     -0.403 / -0.427     +0.358 / -0.030              +0.358 / -0.036
slew misses slow, fast  81, 40              61, 40                       39, 38
judge                                       FAIL, 1 of 36 worse          PASS
======================  ==================  ===========================  ===========================

The session's own view read func setup -0.158 ns after the sizing, and the routed result -0.879 ns: the rerouted
nets gave back most of the gain, as on the third pass, but no figure ended worse than the input. The hold of
capture at fast stays 36 ps short: the combined shift and capture session repairs to a margin of 0.05 ns on
estimates for the new buffers' nets, and routing took more than that. The eco5s result was taken on, and the rest
of ``make signoff``'s steps were run by hand in its order on it: ``make final-gds``, ``make handoff``,
``signoff run signoff/pxr_chip.toml -j 8 --record --out build/signoff/pxr_chip`` and ``make own-checks``, with
the fourth pass's layout as the ``base`` variant and eco5s as ``eco``.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 178 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_pad_clk/p2c 1.381 ns (at most 1.2), ...g_bank[8]...u_macro/A_BIST_ADDR[4] 0.7388 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 5 pins over; worst ...g_bank[8]...u_macro/A_BIST_ADDR[4] 0.6217 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 6 pins over; worst ...g_bank[8]...u_macro/A_BIST_ADDR[4] 0.5303 ns (at most 0.38)
   OPEN  slack        49 of 51 items passed, 194 s
           fail setup/func/slow_1p08V_125C: -0.87883 ns (at least 0), u_core.u_sample_path.load_bank[0]$_DFF_PN0_/Q to
                u_core.u_sample_path.u_tile_cache.cache_line[452]$_DFFE_PN0P_/D; 187 of 8868 endpoints miss, by 38.42 ns in all
           fail hold/capture/fast_1p32V_m40C: -0.035847 ns (at least 0), vid_r[7] to u_core.u_vid_in.capture_pixel[23]$_DFF_PN0_/D
   OPEN  clocks       18 of 21 items passed, 279 s
           fail slew/func/typ_1p20V_25C: 199.23 ps (at most 150), u_core.u_sample_path.u_tile_cache.check_substituted[3]$_DFF_PN0_/CLK; 4 of 7093 pins over
   OPEN  routing      5 of 6 items passed, 418 s
   PASS  lvs          24 of 24 items passed, 1589 s
   PASS  drc          3 of 3 items passed, 1814 s
   SIGNOFF OPEN pxr_chip (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed: lock, design, size, structure, placement, antenna, crossings, equiv, bench (16 of 16),
parasitics, corners, grid, constrained, exceptions, sdc, coverage, power (100.9 mW), macros, gatesim (22 of 22), ir
(0.54% on VDD), rtl, mutants, lvs, drc and goals. Each open group stands under its row in signoff/pending, so the
verdict is OPEN rather than FAIL. runs/signoff.csv is this run's record. The capacitance and fanout items now pass,
and the slew misses fell from 187 to 6 at slow.

Worst path of each mode and corner (the sign-off's timing reports):

==================  =======  ===============================================================================
Mode, corner        Slack    Path
==================  =======  ===============================================================================
func slow setup     -0.879   ``load_bank[0]`` to ``u_tile_cache.cache_line[452]``
func typ setup      +0.736   ``bist_address_port[4]`` (falling edge) to bank 12's SRAM
func fast setup     +1.358   ``bist_address_port[4]`` to bank 8's SRAM
func slow hold      +0.358   ``u_pos_gen.negate2`` to ``negate3``
func typ hold       +0.175   ``u_mirror.addend[96]`` to ``phase_advanced[1]``
func fast hold      +0.051   ``u_mirror.addend[96]`` to ``phase_advanced[1]``
shift slow setup    +0.067   ``clk`` to the ``las_clk`` port (capture the same)
shift typ setup     +3.371   ``clk`` to the ``las_clk`` port (capture the same)
shift fast setup    +5.063   ``clk`` to the ``las_clk`` port (capture the same)
shift typ hold      +0.122   ``u_step_divider.remainder[2]`` to ``u_mirror.running``
capture slow hold   +0.358   ``u_pos_gen.negate2`` to ``negate3``
shift slow hold     +0.205   ``u_las_out.transfer_code[21]`` to ``code[23]``
shift fast hold     +0.002   ``vid_b[7]`` to ``g_lane[0].u_vfilt_lane.inner_product[73]``
capture fast hold   -0.036   ``vid_r[7]`` to ``u_vid_in.capture_pixel[23]``
capture typ hold    +0.128   ``vid_r[7]`` to ``u_vid_in.capture_pixel[23]``
==================  =======  ===============================================================================

Own checks (``make own-checks``) all passed: scan shift through 24 chains (15,034 bits), four-state reset (2,132
checks), decap 4.02% of row area, spare cells (94 groups, 846 cells, 1.53%, farthest flop 136.4 um), utilization
(52.35% at the floorplan, 59.63% final without decap), no signal net above Metal5, the scaled IR drop (0.670%) and
current density (48.9% of the 70%), and the 16 hand-off checks. The script itself exited 1 because the spare-cell
row still stood in signoff/pending; that row is removed.

The clock report on the sign-off's slow parasitics:

.. code-block:: text

   func at slow: clk 5795 sinks 3.978/4.304/5.051 ns skew 1.073 ns (by edge: rising 0.721, falling 0.507),
     clk_half 33 sinks skew 0.047 ns, vid_clk 1227 sinks skew 0.171 ns, spi_sck 66 sinks skew 0.096 ns
   func at fast: clk 5795 sinks 1.906/2.088/2.481 ns skew 0.575 ns (by edge: rising 0.467, falling 0.294)

The rising-edge skew of clk at slow is 0.721 ns, as in the third pass (0.724 ns): the balance still measured on
placement estimates. Commit 0ce26e1 measures it on global routes (0.342 ns in the global-route view on this
placement, not yet routed).

What is left
------------

- Func setup at slow, -0.879 ns. Commit 0ce26e1 estimates wires at each corner's capacitance, so the repairs before
  routing see the slow corner as sign-off does; it has not been through a layout.
- Capture hold at fast, -0.036 ns. The closure stage now repairs hold to 0.12 ns (commit dc9a225).
- Slew on the clk pad's core output and on five SRAM inputs; the pad's net needs a buffer beside the pad.
- Clock-pin slew at typical on four pins (199 ps).
- ``make signoff`` did not run through: it stopped in the closure stage, and the steps after it were run by hand.
  The next pass is a whole ``make signoff`` from a clean checkout with commits 2ff17f9 to dc9a225 and 63e0b55.
