Release 1.1 run
===============

Release 1.1 is commit 37a0519: release 1.0 (RTL of commit 8762c8e, the flow of commit c9bbcce) and the first ECO
on its database, which fixes design review C3. ``make signoff`` was started from a clean clone of that commit
with no build folder, on twelve threads (``NUM_CORES=12``), under ``env -i`` with only ``PATH``, ``HOME``,
``PDK_ROOT``, ``FLOW_HOME`` and ``NUM_CORES``, at 03:21 UTC on 2026-12-27. It rebuilt release 1.0 from the sources
(layout, closure stage, sealed GDS, hand-off views), ran the sign-off command on ``pxr_chip`` with ``--record``
and the own checks on its database, then the ECO (``make eco1``: the patched copy and its synthesis, the change,
the sealed GDS and the hand-off views), the sign-off command on ``pxr_chip_eco1`` with ``--record`` and the own
checks on the ECO's database, with no hand-run step. It ran in 5 h 20 min (03:21 to 08:41 UTC) and exited 0. The sign-off command was then run with
``--release`` on the ECO's output (below).

For the first four hours two runs on three threads each shared the machine with it: the full sign-off command on
a development layout of the same scripts, and a CI rehearsal (``.ci/run`` on a clone of commit 2217ba6, passed).
They slowed the run and changed none of its results: the flow runs at a fixed thread count, and the rebuilt
release 1.0 DEF (``eco/6_final.def``) equals, byte for byte, that of the copy of the release 1.0 run's build on
which the ECO was developed.

Release 1.0, rebuilt
--------------------

.. code-block:: text

   SIGNOFF OPEN pxr_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  routing      5 of 6 items passed, 690 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ... [open: tool: ...]

Every other group passed (lock, design, size, structure, placement, antenna, crossings, equiv, parasitics, bench,
grid, slack 51 of 51, electrical, corners, macros, coverage, clocks, constrained, exceptions, sdc, power, gatesim 24
of 24, ir, mutants, rtl, lvs 24 of 24, drc 3 of 3, goals). The ``--record`` run left runs/signoff.csv's rows for
``pxr_chip`` as they were, and ``make own-checks`` passed all 13 checks with the lines of the release 1.0 run
(runs/release_1_0.rst): the design is release 1.0's.

The ECO
-------

The ECO's result is the same as that of the development layout of the same scripts (runs/eco1_metal_change.rst):
its DEF, netlist and connection report equal that layout's, line for line but the DEF's header.

.. code-block:: text

   eco1: 136 clock gates; 6 test_mode subtrees hold 81 synthesized gates' test pins, 41 more sit on nets with
     other loads, and there are 14 bank gates
   eco1: 13 of 19 nets that only lost pins keep their wires trimmed, the others their routing guides
   eco1: 134 nets changed their pins, 121 of them lose their wires, 14 bypassed enable nets removed: 148 nets in
     the plan
   [ERROR FLW-0991] 5 held nets lie in violations with changed nets; the next session routes them again: ...
   [ERROR FLW-0991] 1 held nets lie in violations with changed nets; the next session routes them again:
     u_core.u_lbuf.g_bank\[9\].u_bank.u_memory.write
   eco1 route: antenna round 0, 4 routed nets over the ratio: net22086, net22655, net21526, net21732
   eco1 route: antenna round 1, 0 routed nets over the ratio:
   eco1 route: 13 trimmed nets meet the antenna rule
   eco1 route: 134 changed nets and 6 released nets routed, every other net's wiring held, no cell changed
   eco1 check: no violation touches a routed net

The two FLW-0991 lines end routing sessions by design: a held net in a violation with a changed one is released to
the next session (three sessions in all). The check session's one violation that touches no routed net is release
1.0's own.

Sign-off on ``pxr_chip_eco1``, within ``make signoff`` (``--record``):

.. code-block:: text

   PASS  lock design size structure placement bench antenna crossings grid equiv parasitics corners
   PASS  slack        51 of 51 items passed, 185 s
   PASS  electrical   28 of 28 items passed, 186 s
   PASS  macros clocks exceptions sdc constrained coverage
   PASS  frozen       12 of 12 items passed, 285 s
           note: base_layers: frozen.except allows 44 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  power        5 of 5 items passed, 532 s
   PASS  gatesim      24 of 24 items passed, 633 s
   OPEN  routing      5 of 6 items passed, 644 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ... [open: tool: ...]
   PASS  ir mutants
   PASS  rtl          7 of 7 items passed, 909 s
   PASS  lvs          24 of 24 items passed, 2195 s
   PASS  drc          3 of 3 items passed, 2298 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pxr_chip_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The only open item is routing:top_layer, under the ``tool:`` row that it shares with ``pxr_chip``. The frozen
figures: 28 cells added, none removed, moved or resized (fill and decap left out), 153 nets rerouted (the goal
allows 162: the 148 nets of the plan and 14 released held nets); the base layers, pins, pin order, outline,
ports, placement and clock tree equal release 1.0's but for the named exceptions (the 28 new gates, the 16 fill and
decap cells that they replace, and the 14 bank gates, whose test and functional enables moved). The record run
rewrote four of runs/signoff.csv's rows for ``pxr_chip_eco1`` (setup slack -0.013144 to +0.003191 ns, hold slack
+0.109482 to +0.109422 ns, power 102.095 to 102.088 mW, wire length 4.31857e6 to 4.31859e6 um), which are
committed with this record.

Timing before and after, worst slack in ns (the two sign-off runs of this release run):

==================  ==================  ==================
Mode, corner        Setup, 1.0 -> 1.1   Hold, 1.0 -> 1.1
==================  ==================  ==================
func slow           +0.006 -> +0.003    +0.162 -> +0.164
func typical        +0.691 -> +0.689    +0.114 -> +0.116
func fast           +1.233 -> +1.231    +0.118 -> +0.119
shift slow          +1.062 -> +1.058    +0.327 -> +0.328
shift typical       +4.068 -> +4.064    +0.203 -> +0.203
shift fast          +5.575 -> +5.572    +0.110 -> +0.109
capture slow        +1.062 -> +1.058    +0.397 -> +0.395
capture typical     +4.068 -> +4.064    +0.226 -> +0.226
capture fast        +5.575 -> +5.572    +0.120 -> +0.119
==================  ==================  ==================

The worst func setup path at slow is release 1.0's: ``bist_address_port[5]`` on the falling edge of clk to bank 7's
``A_BIST_ADDR[5]``, +0.003 ns. The 14 bank gates' enable pins (GATE) have +0.536 ns and more (bank 2; +0.567 ns in
release 1.0), read from the sign-off's endpoint table at func slow. Power is 102.09 mW against 102.10 mW, IR drop
0.532% against 0.533%.

Own checks
----------

``make own-checks-eco1`` on the ECO's database passed every check (build/own_eco1/summary.tsv):

.. code-block:: text

   scan_shift     pass: 24 chains, 7093 flops, 15034 bits compared around a capture cycle, no clock edge at 14
                  macros in shift
   scan_capture   pass: 16 patterns, 113488 register values and 224 bank pulses match the reference, both enables
                  at 14 bank gates and in 6 units
   fourstate      pass: 2132 checks, 0 failed
   decap          pass: decap covers 4.02% of the row area (88601 of 2203262 um2, at least 4.0%)
   spares         pass: 94 groups, 832 spare cells = 1.44% of 57923 instances, farthest flop 136.1 um from a group
                  (at most 150), at least 2 groups in each of 7 channels
   utilization    pass: die 1827 x 3705 um, 6769035 um2 (at most 6769035); utilization floorplan 52.46%, final
                  63.44% with decap and 60.79% without
   signal_layers  pass: no signal net routed above Metal5
   clock_func_slow  pass: func at slow: clk 5795 sinks 3.870/4.164/4.951 ns skew 1.081 ns (by edge: rising 0.550,
                  falling 0.394), clk_half 33 sinks skew 0.080 ns, vid_clk 1227 sinks skew 0.273 ns, spi_sck 66
                  sinks skew 0.098 ns
   clock_func_fast  pass: func at fast: clk 5795 sinks 1.812/1.979/2.458 ns skew 0.646 ns (by edge: rising 0.396,
                  falling 0.295), ...
   clock_shift_slow pass: shift at slow: clk 7093 sinks 3.735/4.197/4.951 ns skew 1.215 ns (by edge: rising 0.781,
                  falling 0.394)
   clock_shift_fast pass: shift at fast: clk 7093 sinks 1.737/1.984/2.458 ns skew 0.721 ns (by edge: rising 0.471,
                  falling 0.295)
   power_scaled   pass: worst drop 0.666% of 1.2 V at x1.25 (at most 2%), worst current density 58.5% of 70% of
                  the limit on Metal1
   handoff        pass: 16 hand-off checks, every view read

The spare check counts the 14 used tie cells out (846 spare cells in release 1.0). The scan shift simulation and
the capture test run on the ECO's final netlist, the capture test against the patched RTL's synthesized netlist;
both were seen to fail on release 1.0's netlist in development runs (runs/eco1_metal_change.rst), not in this run.
``scripts/check_eco1_ties.tcl`` on this run's ECO database, run by hand after it: ``pass: 14 tie cells and their
nets keep dont_touch, each holding one bank gate's test pin``.

doc/pinout.rst and doc/spare_cells_table.rst were generated from this run's ECO database (``make pinout
spare-table`` with ``PINOUT_ODB`` set to it, ``SPARE_USED`` to its ``used_spares.txt`` and ``PINOUT_RUN="release
1.1 run"``): the pinout generator found the 89 pads as in release 1.0, and the spare table marks the 14 used tie
cells. The hand-off views of release 1.1 are build/handoff_eco1, written from the ECO's database.

Release bars
------------

``signoff run signoff/pxr_chip_eco1.toml --release -j 12 --out build/signoff/release_eco1`` was run in the same
clone on the release run's output, under ``env -i``, from 08:33 to 09:08 UTC; it started when the ECO's sign-off
run ended, beside the ECO's own checks. Its verdict is SIGNOFF FAIL, exit 1:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 557 s
           fail top_layer: 69 nets above Metal5: clk on TopMetal2 at 914.000 3600.000 um, ... [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 861 s
   PASS  drc          3 of 3 items passed, 1142 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 2082 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pxr_chip_eco1 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

As in release 1.0, the release bars let no pending item stand, so the ``tool:`` row on routing:top_layer turns the
verdict from OPEN to FAIL. Every other group passed, slack (51 of 51) and frozen (12 of 12) among them, and
``record`` found the run's 20 main figures within their bounds of runs/signoff.csv as this run had recorded it.
The sign-off run within ``make signoff`` ran the kit's main and extra rules and passed drc, 3 of 3.

What is left
------------

- The ``tool:`` rows on routing:top_layer for ``pxr_chip`` and ``pxr_chip_eco1``.
- Func setup at slow holds by 3 ps (+0.003191 ns) on release 1.0's worst path.
- Review items E2, E3, E4, E6, E7 and E9 (doc/design_review.rst).
- The two new tests were seen to fail on release 1.0's netlist in development runs; this run ran them on the
  ECO's netlist alone.


