First full pass to GDS and sign-off
===================================

The flow was taken from synthesis through clock trees, routing, fill cells and the merged GDS, the GDS was given its
seal ring and density fill, and ``signoff run signoff/pxr_chip.toml --record`` ran every group on it: func, shift
and capture modes at the slow, typical and fast corners. The verdict was SIGNOFF FAIL. Four layout attempts came
before the one that routed, and a closure stage written after the sign-off run did not converge in its detailed
routing before this record was written.

The routed run's flow is the one at commit 573da7b with three differences: the floorplan's stored global-routing
adjustments were 0.65, 0.5 and 0.15 (they steered placement; global routing used 0.2 and 0.05), the spare and delay
cells were not joined to the supplies, and no closure stage ran. Its RTL is that of commit 8762c8e.

Attempts before routing
-----------------------

- Detailed placement after the spare cells failed (DPL-0005, 18 overlaps): ``rows.tcl`` had reserved two rooms at one
  place where a grid point moved beside the macro column met a channel's room. It now keeps the first.
- After the tree, setup at the laser pads read -2.12 ns and hold into ``clk_half`` -3.47 ns, and the repair removed
  the delay cells and added 743 hold buffers. With both corners loaded, the generated clocks take one corner's
  latency at the other. The laser pads and hold into ``clk_half`` now leave that session; a session with the fast
  corner alone repairs that hold, and ``make laser-timing`` reads the laser pads one corner at a time.
- Global routing did not converge: ``scan_en_core`` had one driver for 7,094 loads (GRT-0281), and adjustments of
  0.65 on Metal2 and 0.5 on Metal3 left gcells at the pads' core-side pins and at the macro column's east edge with
  no capacity (1,126 of 1,334 overflowing gcells had capacity 0). The test pins' nets are now repaired with their
  case analysis released (``test_pin_nets.tcl``), and the adjustments are 0.2 on Metal2 and 0.05 above.

.. code-block:: text

   laser slow setup: 31 outputs, worst 3.493 ns, best 4.797 ns
   laser slow hold: 31 outputs, worst 1.350 ns, best 2.451 ns
   laser fast setup: 31 outputs, worst 5.869 ns, best 6.393 ns
   laser fast hold: 31 outputs, worst 0.289 ns, best 0.730 ns

(``make laser-timing`` after the tree, placement parasitics: the two delay cells of each laser pad hold at both
corners.)

The routed run
--------------

.. code-block:: text

   Metal2          756492        215680           28.51%             0 /  0 /  0
   Total          3852270        588200           15.27%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   PASS  lvs          24 of 24 items passed, 2178 s
   PASS  gatesim      22 of 22 items passed, 816 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  crossings    17 of 17 items passed, 167 s
   FAIL  slack        44 of 51 items passed, 224 s
           fail setup/func/slow_1p08V_125C: -3.0831 ns (at least 0), u_core.u_lbuf.u_arb.write_bank[0]$_DFFE_PN0P_/Q to _82979_/GATE
           fail hold/shift/fast_1p32V_m40C: -0.2183 ns (at least 0), ... to u_core.u_lbuf.u_arb.grant_data[37]$_DFFE_PN0P_/SCD
           fail hold/capture/slow_1p08V_125C: -0.11624 ns (at least 0), ...read_gray[3]... to ...u_read_pointer_sync.stage1[3]...
   FAIL  electrical   1 of 28 items passed
           fail slew/func/slow_1p08V_125C: 291 pins over; worst _82954_/SCE 4.555 ns (at most 2.507)
   FAIL  drc          3 of 5 items passed
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   SIGNOFF FAIL pxr_chip (not signed off): 22 passed; failed: grid, routing, ir, drc, slack, clocks, electrical

Diagnosis
---------

- The -3.08 ns setup path crosses a ``sg13g2_nand2_1`` driving 264 fF with a 2.47 ns edge. The slew misses are
  mostly on the trees of ``scan_en`` and ``test_mode``: the flow's repairs after placement pass over a net that a
  constant holds, and routing lengthened them. The SRAMs' A_DIN pins also see 0.85 ns edges at the typical corner,
  whose limit (0.476 ns) the flow, repairing at slow and fast only, does not hold.
- Shift and capture hold were repaired after the tree with placement parasitics and a 0.08 ns margin; routing took
  up to 0.30 ns from them.
- The clock skew at slow is 1.4 ns (own clock report with sign-off's parasitics), most of it between the clock
  gates' subtrees: a gate with a few hundred registers gets two more levels than one with eight, and the ungated
  registers sit 0.6 ns ahead of the largest gated groups.
- 1,628 supply pins of the spare and delay cells are on no net: dont_touch, set before ``global_connect``, stopped
  it. That also stopped the IR check.
- Metal2 fill reached 30.6% against 35%: the fill kept 1 um from every wire on the main vertical routing layer.
- The 69 signal ports are on the bond pads, which are TopMetal2, and the routing check counts them above Metal5.

Fixes that followed
-------------------

- ``make eco``: extraction in its own session, repair in func, shift and capture with the routed parasitics, and
  rerouting of only the changed nets. On this database the repair sessions, with changed nets estimated, reached
  func setup -0.13 ns and hold +0.10 ns, shift hold +0.08 ns and capture hold +0.09 ns (1,459 nets changed). Its
  detailed routing stopped improving at 135 to 231 violations after 29 iterations and was stopped; it is open.
- ``spare_cells.tcl`` and ``post_cts.tcl`` join the supplies before dont_touch.
- ``finish_gds.py`` fills Metal2 with four passes of smaller boxes 0.45 um from wires: 37.1% on this GDS, and
  ``signoff run --only drc`` on the refilled GDS then passed (3 of 3 items, 1795 s).
- ``clock_balance.tcl`` (CLOCK_BALANCE, off): on a trial of the same placement it brought the group median latencies
  to 3.35 to 3.48 ns with 720 buffers, and the bulk of the registers into 3.25 to 3.5 ns against 2.4 to 3.5 ns; that
  trial's global routing then read -0.75 ns at an SRAM input, so it is not yet taken.

Own checks on this database
---------------------------

============================  ======================================================  ========
Check                         Figure                                                  Result
============================  ======================================================  ========
scan_shift                    24 chains, 7,093 flops, 15,028 bits compared            pass
fourstate (6_final.v)         2,132 checks                                            pass
decap                         4.10% of row area                                       pass
spares                        94 groups, 846 cells, 1.58% of instances, 136.4 um      pass
utilization                   52.35% at the floorplan; 61.55% final with decap        pass
signal_layers                 no routed segment of a signal net above Metal5          pass
clock report                  clk skew 1.399 ns at slow; trees on every clock         pass
power_scaled                  no input: the sign-off ir check could not run           open
============================  ======================================================  ========

Not run on this database: the hand-off views (``make handoff``).
