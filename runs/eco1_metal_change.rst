First ECO on the release 1.0 database: development runs
=======================================================

The first ECO (release 1.1) fixes design review C3: the 122 inferred clock gates take ``scan_en`` as their test
enable, and the 14 bank gates have their test enable tied low and their enable forced low while ``scan_en`` is high,
so that no SRAM sees a clock edge in shift. It is made on the release 1.0 database (closure stage ``6_final.odb``
of commit c9bbcce) by ``make eco1``: ``eco1-source`` and ``eco1-synth`` apply ``eco/pxr_chip_eco1.patch`` to a copy
of the project and synthesize the patched RTL as the reference netlist, ``eco1-layout`` makes the change
(``flow/eco1_connect.tcl``, ``flow/eco1_route.tcl``, ``flow/eco1_check.tcl``), and ``eco1-gds`` and
``eco1-handoff`` write the sealed GDS and the hand-off views. The runs below were made on a copy of the release
1.0 build (the release run's own database, commit c9bbcce, twelve threads), with the ECO stages on eight threads,
on 2026-12-26. None of them is the release 1.1 run.

Connection plan
---------------

The connection session walks the ``test_mode`` buffer tree from its pad. Six of its subtrees feed only gates'
test pins (81 of them), so each is moved whole to the nearest ``scan_en`` net with room at its root buffer. The
other 41 test pins of inferred gates share nets with other loads and are moved one by one. Every ``scan_en`` net
keeps at most 8 loads. Each bank gate drives only its macro's two clock pins (checked in the session, so closing
it in shift cuts no chain), and each takes three cells of the spare group beside it in its channel.

.. code-block:: text

   eco1: 136 clock gates; 6 test_mode subtrees hold 81 synthesized gates' test pins, 41 more sit on nets with
     other loads, and there are 14 bank gates
   eco1: each bank gate drives only its macro's A_CLK and A_BIST_CLK
   eco1: bank 2 gate u_core.u_lbuf.g_bank\[2\].u_bank.u_clock_gate.u_gate takes spare group 2, 114.8 um away
   eco1: 151 nets changed their pins and lose their wires

56 spare cells are used: in each of groups 0 to 13 an inverter of ``scan_en``, a NAND with the old enable, an
inverter that drives GATE, and the tie cell whose net now holds the gate's test enable low.

Routing: what failed and what replaced it
-----------------------------------------

The first routing session took the closure stage's approach: drop the changed nets' wires, plan them, and run the
detailed router on the block. It converged (1,348 violations at the start, 0 after four iterations), but the
router had also rerouted unchanged nets around the changed ones, and three of those broke the antenna rule
(``net18771``, which the ECO never touched, among them). A metal-only change can't add the diodes that the closure
stage would insert. The routing session therefore holds every other routed net as special wiring, which the
router treats as a fixed obstacle, and routes the changed nets alone. Four problems followed, each with its fix:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Fix
   * - ``Signal 11`` in ``drt::io::Writer::updateDbAccessPoints`` when the router wrote back the access points
       (the routing itself had finished)
     - The stored access points of the standard cells are cleared before each detailed route; the router computes
       them again. The SRAMs keep theirs.
   * - ``[ERROR DRT-0218] Guide is not connected to design`` for a held net released within the session
     - The router reads the design once in a session. A held net that lies in a violation with a changed one (most
       often a wire laid over an open spare output pin) is written to a list, and the next session routes it with
       the changed nets, with its guides of the first routing.
   * - Shorts at spare output pins covered by other nets' Metal2 wires, on 8 of 14 groups
     - The connection session chooses each group's three cells among its inverter, NANDs and NORs so that the
       fewest nets lie over their outputs, a net that reaches an SRAM pin counting ten: on one trial an SRAM
       address net released this way could not be routed again beside its macro without a spacing violation.
   * - Five routed nets over the antenna ratio (four ``test_mode`` nets and one ``scan_en`` net, Metal3 partial
       ratio up to 374 against 200); the global router's jumpers (``repair_antennas -jumper_only``, margins 20 to
       95%) found only one of them, since the detailed routes round the held wiring are far longer than its plan
     - Within two gcells of each violating pin the net's Metal2 and Metal3 guides are cut out and Metal4 and
       Metal5 guides put in, so the long wire reaches the gate only through an upper layer. One round cleared all
       five.

The sign-off run on the first result found 26 Metal2 spacing violations between routed and held nets that the
router had not reported. A check session now runs the router's own rule check (``drt::check_drc``) on the whole
block after each routing session; on the first result it found the same 26, and each held net in one is released
to the next routing session.

``make eco1-layout`` from the start with that loop (19:31 to 20:18 UTC) did not converge. Five routing sessions
released 13 nets, the check then released 25, and five more sessions released 22 more, whose new routes each met
other held nets. The tenth session routed the 151 changed and 60 released nets with no violation the router saw,
and the check found 17 new ones, so the stage stopped at its limit of ten sessions:

.. code-block:: text

   eco1 route: 151 changed nets and 60 released nets routed, every other net's wiring held, no cell changed
   eco1 check: 17 violations touch a routed net, 0 lie elsewhere
   [ERROR FLW-0998] 16 held nets lie in violations with routed nets; the next routing session routes them again: ...

The cause was then found. The held wiring is copied from each net's wire with ``odb::dbWirePathItr``, which
gives the segments and vias but leaves out the router's patches (the wire's RECT records, added for minimum area
beside vias). On ``_00000_`` the iterator gave 9 shapes where the wire holds 3 segments, 6 vias and 2 patches. One
of the 17 violations, between the routed ``net21526`` and the held ``net26161`` at (969.02, 2140.84) to
(969.22, 2141.01) um on Metal2, lies against such a patch of ``net26161`` at its via at (969.12, 2141.58) um, which
the router could not see. Neither the Tcl nor the Python binding of ``dbWireDecoder::getRect`` returns the patch's
offsets, so the routing session now writes the DEF of its input, takes every net's patches from it
(``flow/def_patches.py``: 94,676 patches on the release database, 74,415 of them on Metal2) and holds them with
the net's other shapes. Releasing nets alone does not help, since every new route meets other unseen patches.

``make eco1-layout`` from the start with the patches held (20:38 to 21:00 UTC) converged: five routing sessions
released 14 nets that lay over new pins or in violations with changed nets, the fifth routed clean, the lifted
guides cleared the same five antenna violations in one round, and the check found nothing on a routed net:

.. code-block:: text

   eco1 route: 56523 nets held as special wiring, 1038254 shapes
   [ERROR FLW-0991] 8 held nets lie in violations with changed nets; the next session routes them again: ...
   ...
   eco1 route: antenna round 0, 5 routed nets over the ratio: net21526, net21525, net21518, net21542, net21732
   eco1 route: antenna round 1, 0 routed nets over the ratio:
   eco1 route: 151 changed nets and 14 released nets routed, every other net's wiring held, no cell changed
   eco1 check: 0 violations touch a routed net, 1 lie elsewhere
   eco1 check: no violation touches a routed net

The one violation elsewhere lies between two nets that the ECO did not touch, and the check found it on the first
result too.

``signoff run signoff/pxr_chip_eco1.toml -j 14 --only routing,antenna,frozen,goals,slack,electrical`` on this
second result (21:02 to 21:07 UTC):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  frozen       12 of 13 items passed
           fail pending/*: nothing fails under the pending row pxr_chip_eco1:frozen: remove the row
           note: clock_tree: frozen.except allows 14 changes
   FAIL  routing      5 of 7 items passed
           fail pending/rules*: nothing fails under the pending row pxr_chip_eco1:routing:rules*: remove the row
           fail top_layer: 69 nets above Metal5 (the tool: row)
   OPEN  slack        50 of 51 items passed
           fail setup/func/slow_1p08V_125C: -0.19816 ns, ... g_bank[2] ... GATE; 4 of 8868 endpoints miss, by 0.3397 ns
   ERROR goals        4 of 8 items passed
           fail nets_rerouted: 164 (at most 151)
   figures: setup_slack_ns=-0.19816 hold_slack_ns=0.10805

The rule check of the routing now passes, and so does every frozen item with the corrected table: the ports, the
placement, the base layers, the pins, their order, the outline, the clock tree but for the 14 bank gates' test
pins, and the grid and pad layers TopVia1 to TopMetal2. The goals of no cell added, removed, moved or resized
passed; the others need figures that this partial run does not measure. The two pending rows that covered nothing
were removed. The kit's DRC, LVS and the rest of the sign-off groups were not run on this second result, nor the
own checks and the two tests (they passed on the first result, whose netlist has the same connections).

Review and the bank enables' timing
-----------------------------------

The review of the change (doc/design_review.rst, ECO review) found that the first form, with the spare group's
multiplexer on each bank gate's enable, cost that half-cycle path about 0.6 ns. The enable now passes a NAND and an
inverter instead. On the first complete result the sign-off timing still failed func setup at slow on banks 0 to
2 (these paths run from the falling-edge port registers to the gate's GATE pin, half a period):

.. code-block:: text

   FAIL  slack        50 of 51 items passed
           fail setup/func/slow_1p08V_125C: -0.20012 ns (at least 0), u_core.u_lbuf.g_bank[2].u_bank.enable_port$_DFF_N_/Q
           to u_core.u_lbuf.g_bank[2].u_bank.u_clock_gate.u_gate/GATE; 4 of 8868 endpoints miss, by 0.352 ns in all

   enable_port$_DFF_N_/Q (sdfrbpq_1)   0.493  8.8465
   load_slew21405/X (buf_2)            0.247  9.0931
   _83508_/Y (nand2b_1)                0.385  9.4784   about 115 um to the spare group
   spare_2_nand_a/Y (nand2_1)          0.165  9.6433
   spare_2_nand_b/Y (nand2_1)          0.318  9.9610   about 115 um back to the gate
   library setup time                 -0.289
   slack                                     -0.2001

The same paths, timed with the sign-off command's own timing script on the release 1.0 database and on this
result (slow corner, func):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 14 14

   * - Bank
     - Release 1.0 (ns)
     - ECO (ns)
     - Bank
     - Release 1.0 (ns)
     - ECO (ns)
   * - 0
     - +0.706
     - -0.113
     - 7
     - +0.786
     - +0.201
   * - 1
     - +0.663
     - -0.030
     - 8
     - +0.909
     - +0.182
   * - 2
     - +0.567
     - -0.200
     - 9
     - +0.853
     - +0.246
   * - 3
     - +0.740
     - +0.070
     - 10
     - +0.844
     - +0.049
   * - 4
     - +0.836
     - +0.142
     - 11
     - +0.771
     - +0.134
   * - 5
     - +0.760
     - +0.184
     - 12
     - +0.901
     - +0.228
   * - 6
     - +0.808
     - +0.082
     - 13
     - +0.900
     - +0.189

The two wires of about 115 um between the gate in the macro column and the spare group beside it, with the
group's one-fold cells, cost 0.6 to 0.8 ns on every bank. No choice among the group's cells recovers the 0.2 ns of
bank 2 and a margin: an inverter in place of the joined NAND as the driver would save about 0.1 ns. This is the
case that the ECO's rules leave to a functional change: new cells beside each bank gate, in the place of fill
cells, with the spare tie cell holding the test enable low. The second result (below, with the routing held
whole) missed by the same amount: -0.198 ns on bank 2.

Functional change: new gates beside the bank gates
--------------------------------------------------

The bank enable's path runs from the falling-edge port registers to the gate's GATE pin in half a period, and its
launch clock arrives about 1.4 ns after the gate's own, so it has the least margin of the enables. Two forms of a
new gate beside each bank gate were routed (connection and routing sessions as above, twelve threads):

- A ``sg13g2_nor2b_1`` after the synthesized NAND2B (``scan_en`` on A, the old enable on B_N), in the place of a
  run of fill cells of its width (two cells) chosen nearest to the gate with no other net's Metal1 in the way and
  no Metal2 over its pins. The bank enables' setup, timed as above with the sign-off command's timing script: bank
  2 +0.444 ns, bank 5 +0.536 ns, the least of the 14. In the project's own func constraints
  (``flow/sdc/pxr_chip_func.sdc``, which charge half-cycle paths with the clock's duty-cycle and pad losses on
  top of the uncertainty) and OpenSTA on the flow's extraction: bank 2 -0.106 ns (release 1.0 +0.065 ns there),
  bank 5 -0.014 ns. The NOR2B's B_N input passes an inverter inside the cell, 0.16 to 0.21 ns on this path.
- Two ``sg13g2_nor2_1`` that bypass the NAND2B: ``eco1_bank_N_enable_nor`` NORs the NAND2B's A_N net (the
  enable register, buffered) with the input of the inverter that drives its B (the BIST enable register), and
  ``eco1_bank_N_shift_hold`` NORs that with a ``scan_en`` net and drives GATE. The enable is then
  (enable OR BIST enable) AND NOT ``scan_en`` through two single-stage gates, the NAND2B keeps its inputs with its
  output open, and its output net is removed. In the project's func constraints bank 2 has +0.015 ns and every
  other bank +0.116 ns or more; this form was taken.

.. code-block:: text

   eco1: bank 2 gate takes eco1_bank_2_enable_nor and eco1_bank_2_shift_hold at 858.72 1217.16 in place of 2 fill
     cells, tie-low from spare group 2
   eco1: 134 nets changed their pins and lose their wires, 14 bypassed enable nets removed: 148 nets in the plan

The two gates of a bank sit side by side in a run of fill cells 3.84 um wide (16 fill cells for the 14 banks),
4 to 27 um from the bank gate. ``eco1_bank_N_shift_hold``'s B takes the nearest ``scan_en`` net with room (at most
8 loads). The spare groups' logic cells stay unused; the ECO uses their tie-low cells (14).

The sign-off command on this result (``-j 8 --record``, 22:17 to 22:49 UTC) passed 27 groups, among them equiv,
rtl, gatesim (24 of 24, the BIST included), frozen (12 of 12: the base layers with the 28 new cells and 16 removed
fill cells as exceptions), LVS and the kit's DRC. Two items failed:

.. code-block:: text

   OPEN  slack        50 of 51 items passed
           fail setup/func/slow_1p08V_125C: -0.01616 ns (at least 0), u_core.u_lbuf.bist_address_port[5]$_DFF_N_/Q
           to u_core.u_lbuf.g_bank[7].u_bank.u_memory.u_macro/A_BIST_ADDR[5]; 1 of 8868 endpoints miss
   OPEN  goals        7 of 8 items passed
           fail nets_rerouted: 155 (at most 148)

The bank enables had +0.517 ns and more. The failing path is release 1.0's worst (+0.006 ns there); the ECO touched
none of its cells or nets. Its clock arrivals moved: the clock pad's buffer chain (``clk_pad_clk_123136``,
``clk_pad_clk_223137``) loaded 28 fF and 14 fF more, and the falling-edge launch branch arrived 58 ps later against
36 ps on the capture branch. The routed wires showed the cause: ``net21543``, a ``scan_en`` net that gained a bank
gate's new gate and lost two bank gates' test pins, was routed again from scratch and ran 450 um on the track
beside those two clock nets, where release 1.0 had it beside a leaf net. The goal on rerouted nets had counted the
plan as the 134 changed nets and left out the 14 removed ones; with them the plan holds 148 nets, and the goal's
allowance for released held nets (14, as many as the metal-only form released) is added to that.

The cause is the clock tree's non-default rule. Its 417 trunk nets were routed with twice the spacing (0.42 um on
Metal2 to Metal5), which left the tracks beside them free, and the routing session held them to the default
spacing alone, so a net routed again could take those tracks. Three forms of a remedy were run:

- Every clock net's segments on Metal2 to Metal5 widened by a pitch each side, and a segment left as it was where
  it came within 1.5 um of a pin of a net to route: -0.0068 ns on the same path. The long segments of the pad
  chain pass near such pins, so ``net21543`` kept 79 um beside ``clk_pad_clk_223137``.
- Two pitches on trunks and one on leaves, the copy cut only round those pins: the router could not keep clear of
  the copies at 52 places and released 30 held nets, clock nets among them. Stopped; with violations that lie only
  beside a copy left as they are (below), 24 held nets were still released, and that run was stopped too.
- The rule's own spacing on the nets that carry it: each held segment of such a net on Metal2 to Metal5 gets a
  copy widened by the rule's spacing less the layer's (0.21 um each side), cut round the pins of nets to route,
  and a violation that lies only beside a copy, farther than the layer's minimum spacing from the net's real
  wiring, releases nothing, since the check session judges the real wiring without the copies. Two routing
  sessions, 7 held nets released, none of them a clock net: -0.0131 ns on the same path. This form was taken.

The remaining miss is spread over many nets, each by a few femtofarads:

.. code-block:: text

   net driven by                    release 1.0   ECO      delay
   clk_pad_buffer_clk_023136/X      127.24 fF     134.07   +0.7 ps  (falling, launch)
   clk_pad_buffer_clk_123137/X      170.51        170.87   +4.2
   clkbuf_1_0_1_clk_core_regs/X     133.88        138.92   +1.1
   clkbuf_1_0_2_clk_core_regs/X      30.19         30.87   +4.2
   clkbuf_2_0_0_clk_core_regs/X      46.15         51.68   +1.7
   wire26285/X (data)               613.20        620.73   +1.9
   place20175/X (data)              322.97        322.95   +7.9
   launch clock +14.8 ps, capture clock +6.5 ps, data path +11.0 ps: slack +0.0060 -> -0.0131 ns

A list of the start's critical paths was also tried, to give their nets a copy widened by a pitch: the 15
endpoints with less than 0.3 ns of func setup slack in the flow's nominal extraction (where release 1.0's worst
endpoint reads +0.18 ns), with their data nets and their launch and capture clock paths (215 nets). With those
nets held like the rest, the router could not keep clear of the copies beside the bank gates' SRAM clock nets and
released them (15 held nets in three sessions, beyond the budget below), and the third session's router stopped
on a guide (``DRT-0229 genGuides_split split_indices is empty on Metal2``) while lifting an antenna-violating
released net. With those nets never released, the same three changed nets stayed in violations through four
rounds (FLW-0985). With the data nets alone (77), the router stopped on the same DRT-0229 in the antenna round.
None of the three produced a result, and the list is not part of the flow.

Result of the functional change
-------------------------------

``make eco1-layout`` with the scripts of the commit that adds this section, on twelve threads, and then
``eco1-gds``, ``eco1-handoff`` and ``signoff run signoff/pxr_chip_eco1.toml -j 8 --record`` (00:50 to 01:32 UTC
on 2026-12-27). The same scripts run a second time, on a second copy of the start, gave the same DEF, connection
report and net lists.

.. code-block:: text

   eco1: 134 nets changed their pins and lose their wires, 14 bypassed enable nets removed: 148 nets in the plan
   eco1 route: 7348 widened copies of segments of nets with a non-default rule, 245 segments cut round pins of
     nets to route
   [ERROR FLW-0991] 6 held nets lie in violations with changed nets; the next session routes them again: ...
   eco1 route: 134 changed nets and 7 released nets routed, every other net's wiring held, no cell changed
   eco1 check: no violation touches a routed net

   PASS  lock design size structure placement antenna crossings grid bench equiv parasitics electrical corners
   FAIL  slack        50 of 51 items passed
           fail setup/func/slow_1p08V_125C: -0.013144 ns (at least 0), u_core.u_lbuf.bist_address_port[5]$_DFF_N_/Q
           to u_core.u_lbuf.g_bank[7].u_bank.u_memory.u_macro/A_BIST_ADDR[5]; 1 of 8868 endpoints miss
   PASS  frozen       12 of 12 items passed
           note: base_layers: frozen.except allows 44 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  coverage macros clocks exceptions sdc constrained power ir
   OPEN  routing      5 of 6 items passed (top_layer, the tool: row)
   PASS  gatesim      24 of 24 items passed
   PASS  rtl mutants
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pxr_chip_eco1 (not signed off): 28 passed; failed: slack; open: routing

The slack row was added to the pending list while the run was going, after the command had read the list, so the
run reports the miss as failed rather than open. Frozen figures: 28 cells added, none removed, moved or resized (the
figures leave fill and decap out), 154 nets rerouted.

Timing of release 1.0 (its release run) and of this result, worst slack in ns, sign-off timing:

==================  ==================  ==================
Mode, corner        Setup, 1.0 -> ECO   Hold, 1.0 -> ECO
==================  ==================  ==================
func slow           +0.006 -> -0.013    +0.162 -> +0.172
func typical        +0.691 -> +0.677    +0.114 -> +0.120
func fast           +1.233 -> +1.222    +0.118 -> +0.116
shift slow          +1.062 -> +1.059    +0.327 -> +0.328
shift typical       +4.068 -> +4.065    +0.203 -> +0.204
shift fast          +5.575 -> +5.572    +0.110 -> +0.109
capture slow        +1.062 -> +1.059    +0.397 -> +0.390
capture typical     +4.068 -> +4.065    +0.226 -> +0.226
capture fast        +5.575 -> +5.572    +0.120 -> +0.116
==================  ==================  ==================

The 14 bank enables (GATE pins) have +0.517 ns (bank 2) and more in func at slow. Power is 102.09 mW against
102.10 mW.

``make own-checks-eco1`` on this result (01:33 to 01:44 UTC) passed all 13 checks:

.. code-block:: text

   scan_shift     pass: 24 chains, 7093 flops, 15034 bits compared around a capture cycle, no clock edge at 14
                  macros in shift
   scan_capture   pass: 16 patterns, 113488 register values and 224 bank pulses match the reference, both enables
                  at 14 bank gates and in 6 units
   fourstate      pass: 2132 checks, 0 failed
   decap          pass: decap covers 4.02% of the row area (88601 of 2203262 um2, at least 4.0%)
   spares         pass: 94 groups, 832 spare cells = 1.44% of 57923 instances, farthest flop 136.1 um from a group
   utilization    pass: final 63.44% with decap and 60.79% without
   signal_layers  pass: no signal net routed above Metal5
   clock_*        pass (func and shift, slow and fast)
   power_scaled   pass: worst drop 0.666% of 1.2 V at x1.25 (at most 2%)
   handoff        pass: 16 hand-off checks, every view read

The spare check counts the 14 used tie cells out (846 spare cells in release 1.0).

Trimmed wires for the nets that only lost pins
----------------------------------------------

The coupling that the rerouted nets added was read from the sign-off command's own extraction at slow
(``parasitics/slow_1p08V_125C.spef`` of release 1.0's release run and of the result above), net by net along the
failing path: for each net of its launch clock, data and capture clock, the coupling capacitance to every other
net, before and after. Figures are in fF, with the file's unit of 1.12 pF applied:

.. code-block:: text

   victim (driver)                     aggressor   release 1.0   3fa35e1   kind of aggressor
   net26284 (wire26285/X, data)        net21524    0             8.38      test_mode net, lost two test pins
   net26284 (wire26285/X, data)        net21530    0             6.13      test_mode net, lost two test pins
   net26550 (rebuffer26551/X, data)    net21517    0             3.93      test_mode net, lost a subtree and two pins
   clknet_2_0_0_clk_core_regs (launch) net21526    1.75          8.86      test_mode net, lost two bank gates' pins
   clknet_1_0_1_clk_core_regs (launch) net22086    0             6.66      scan_en net, gained a shift-hold gate
   clk_pad_clk_123136 (pad chain)      net21543    total +6.8, lumped to ground by the extraction; the wires show
                                                   235 um of net21543 on Metal3 at 0.64 um from it

Four of the five named aggressors are ``test_mode`` nets that only lost pins. They had been routed again from a
plan of their own, so they took new tracks, some beside the path's nets. The connection session now keeps such a
net's wire and cuts away only the branches to its lost pins (``flow/eco1_trim.tcl``): the DEF writer gives the
net's segments, vias and patches (``flow/def_routes.py``), an element is cut when it touches no remaining pin and
its loss parts nothing, starting at the lost pins and working back to the junction, and the cut wire must touch
every remaining pin, hold together, touch no lost pin nor lie over one on the layer above (where it would block
the access of the pin's new net), and meet the antenna rule. A net that fails any of these is routed again, with
its guides of the first routing, which still reach all its pins (``guided_nets.txt``). Both sessions read these
lists; trimmed nets are held like every other net and checked against the antenna rule again after the routing.

Two guards fired on real nets while the cut was written: the first form, which did not let a pin join the wires
that reach it, reported ``net21524`` as falling into pieces (its route reaches one pin at two points), and the second,
which cut only elements with one neighbour, left the via on a lost pin in place, hanging from a Metal2 wire that
runs past the pin, and the check on lost pins refused it. On the same net, cut by hand in a session of its own,
the cut wire's DEF statements were the release's minus those of the branch (66 statements, 49 kept, every kept one
unchanged).

Two layouts on twelve threads, each followed by ``signoff run signoff/pxr_chip_eco1.toml -j 12 --only slack``:

.. code-block:: text

   A: trimming only (the antenna rule checked after the routing, no kept guides)
   eco1: 14 of 19 nets that only lost pins keep their wires trimmed
   [ERROR FLW-0987] 1 trimmed nets break the antenna rule; the next session routes them again: net21526
   eco1 route: 134 changed nets and 7 released nets routed, every other net's wiring held, no cell changed
   fail setup/func/slow_1p08V_125C: -0.0027 ns ... to u_core.u_lbuf.g_bank[7].u_bank.u_memory.u_macro/A_BIST_ADDR[5]

   B: the antenna rule checked on the cut wire, and the nets that can't be cut keep their first guides
   eco1: 13 of 19 nets that only lost pins keep their wires trimmed, the others their routing guides
   eco1 route: 6 nets that only lost pins keep their guides of the first routing
   eco1 route: 134 changed nets and 6 released nets routed, every other net's wiring held, no cell changed
   eco1 check: no violation touches a routed net
   figures: period_ns=7.2727 setup_slack_ns=0.003191 hold_slack_ns=0.10942

In A the three test_mode nets that lie over a lost pin (``net21524``, ``net21517``, ``net21536``) were still routed
from their own plan and put 8.38, 5.10 and 8.71 fF on the data nets ``net26284``, ``net26550`` and
``net20174_sram_0_net``. In B the same nets keep their first guides; what is left on the path is 3.93 fF of
``net21517`` on ``net26550``, 1.00 and 0.85 fF of ``net22086`` on two launch clock nets, and the pad chain's
6.8 fF, which both clock edges cross. The worst func setup path at slow is release 1.0's, at +0.0032 ns (+0.0060 ns in release 1.0);
the pending row for it is dropped. B took three routing sessions (six held nets released), A four.

The tie cells that hold the bank gates' test enables, and their nets, are marked dont_touch again once the test pin
is on the net (review item E8). ``scripts/check_eco1_ties.tcl`` reads the ECO's database and its list of used
spares: on layout B it passes (14 tie cells and their nets marked, each net holding one bank gate's test pin); on
the result of 3fa35e1 it fails (14 of 14 unmarked).

The full sign-off command on the layout of the committed scripts (``signoff run signoff/pxr_chip_eco1.toml -j 3``,
03:45 to 05:10 UTC, on three threads beside the release 1.1 run's twelve) passed 29 groups, among them frozen (12
of 12), goals (8 of 8), slack (51 of 51), antenna, LVS, the kit's DRC, gatesim (24 of 24), equiv, mutants and
record; routing stayed open on its ``tool:`` row, and rtl failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 4663 s
           fail registers: 2095 of 7101 registers' next states differ from the RTL: u_core.u_pos_gen.u_arcsine.bound, ...
           note: 101 registers of the RTL have no partner: ...
           note: 38 registers of the final netlist have no partner: ...

The final netlist of this layout is the same file, byte for byte, as that of 3fa35e1's result, on which rtl passed
(6 of 6, -j 8 on an otherwise idle machine, its proof done 23 minutes after it read the RTL). The check's folder
shows why the verdicts differ: here it read the RTL a second time in another form (``read_slang-optimised``) an
hour after the first reading, and that form left 139 registers unpaired; on 3fa35e1's result it used the first
form alone. The failure is therefore taken to come from the load beside the release run, not from the layout; the
release run's own sign-off, with nothing else running, is the run that counts.

The other sign-off groups of the first result
---------------------------------------------

``signoff run signoff/pxr_chip_eco1.toml -j 12`` on the first result (19:07 to 19:37 UTC):

.. code-block:: text

   PASS  lock design size structure placement antenna bench crossings equiv parasitics corners
   FAIL  slack        50 of 51 items passed (above)
   PASS  electrical   28 of 28 items passed
   PASS  grid coverage clocks sdc exceptions constrained
   FAIL  frozen       6 of 16 items passed
   PASS  macros power
   PASS  gatesim      24 of 24 items passed (the BIST run on the ECO's synthesized and final netlists included)
   PASS  ir
   FAIL  routing      4 of 6 items passed: 26 Metal2 spacing violations (above), and top_layer (the pxr_chip tool: row)
   PASS  mutants rtl
   PASS  lvs          24 of 24 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M2.b: 26 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (506.50, 1733.58) ...
   FAIL  goals        7 of 8 items passed
           fail nets_rerouted: 163 (at most 110)
   ERROR record       runs/signoff.csv has no row for pxr_chip_eco1
   SIGNOFF FAIL pxr_chip_eco1 (not signed off): 25 passed; failed: frozen, routing, drc, slack, goals, record

   figures: power_mw=102.11 setup_slack_ns=-0.20012 hold_slack_ns=0.10849 cell_area_um2=1.0388e+06
            wire_length_um=4.3214e+06

The kit's DRC found the same 26 spacing violations as the routing check (rule M2.b). The goals of no cell added,
removed, moved or resized passed, and so did the frozen items ports, placement, base layers, pins, pin order and
outline: the change kept every cell and every base layer. The goal on rerouted nets then stood at 110, the count of
an earlier plan; the present plan changes 151 nets, and the routing released 13 more (163 counted). Hold and power
are those of release 1.0 (+0.110 ns and 102.1 mW there).

The frozen table of that run named the layers that may change where it must name those that may not; the ports,
placement, base layers, pins, pin order and outline passed, and the clock tree reported the 14 bank gates, whose
test enable moved to a tie net. The table now keeps TopVia1 to TopMetal2 and names the bank gates as the clock
tree's exception.

Tests of the change on release 1.0
----------------------------------

Both new tests were run on release 1.0's final netlist (the closure stage's ``6_final.v``), where each must fail,
with the patched RTL's synthesized netlist as the capture test's reference:

.. code-block:: text

   $ SRAM_IDLE=1 scripts/scan_shift.sh build/flow/results/ihp-sg13g2/pxr_chip/eco/6_final.v ...
   scan: sram scan_shift_tb.dut.u_core.u_lbuf.g_bank[0].u_bank.u_memory.u_macro: 1219 A_CLK and 1219 A_BIST_CLK
     rising edges with scan_en high, 908 and 908 of them with A_MEN or A_BIST_MEN high
   fail: 14 of 14 macros saw 34132 clock edges with scan_en high, 25568 with A_MEN or A_BIST_MEN high

   $ scripts/scan_capture.sh build/flow/results/ihp-sg13g2/pxr_chip/eco/6_final.v build/eco1/source/.../1_2_yosys.v ...
   capture: 14 of 14 bank gates saw both enables, 67 of 224 bank pulses differed from the reference
   capture: 113488 register values compared (113200 through the chains), 27836 mismatches, 0 unknown values
   fail: 27836 of 113488 register values and 67 of 224 bank pulses differ from the reference, 0 unknown

On the first ECO result (its hand-off netlist, written from the routed database) both passed:

.. code-block:: text

   pass: 24 chains, 7093 flops, 15034 bits compared around a capture cycle, no clock edge at 14 macros in shift

   capture: unit u_core.u_vid_in: 4 of 20 inferred gates saw both enables
   capture: unit u_core.u_sample_path: 13 of 13 inferred gates saw both enables
   capture: unit u_core: 16 of 28 inferred gates saw both enables
   capture: unit u_core.u_spi_regs: 2 of 4 inferred gates saw both enables
   capture: unit u_core.u_lbuf: 17 of 18 inferred gates saw both enables
   capture: unit u_core.u_pos_gen: 26 of 39 inferred gates saw both enables
   capture: 14 of 14 bank gates saw both enables, 0 of 224 bank pulses differed from the reference
   capture: 113488 register values compared (113200 through the chains), 0 mismatches, 0 unknown values
   pass: 16 patterns, 113488 register values and 224 bank pulses match the reference, both enables at 14 bank
     gates and in 6 units

The capture test reads 18 registers from their flops directly (the last falling-edge flop of 18 chains, whose
captured value the next flop overwrites in the same cycle), and Verilator has no unknown value, so its count of
unknown values cannot be other than 0. 78 of the 122 inferred gates saw both enables in its 16 patterns.

The bench, coverage and mutants passed on the patched RTL (``signoff run signoff/pxr_chip_eco1.toml --only
lock,design,bench,coverage,mutants``: 17 of 17 bench runs, the same five mutant survivors as release 1.0).

Not done or not checked here
----------------------------

- Func setup at slow on release 1.0's worst path: -0.0131 ns on the result of 3fa35e1, +0.0032 ns on layout B
  with the trimmed wires (above), which is thin. The nets that gained pins (``scan_en`` nets, the bank enables) are
  still routed from a plan of their own, and their coupling is not steered.
- Layout B was checked by ``--only slack`` alone. The scripts were then committed (37a0519) with the DEF reading
  and two repeated loops folded into shared code; the layout of the committed scripts, on twelve threads on a
  second copy of the start, wrote a DEF equal to layout B's in every line but the header.
- Release 1.1 was run from commit 37a0519 (runs/release_1_1.rst); the development runs above are not release runs.
- The ``scan_en`` window of review items E2 and E3 is not timed by any run.
