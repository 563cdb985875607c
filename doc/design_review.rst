=============
Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pad counts against the floorplan, timing budgets across
clock boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case, and the plan was
fixed. A second review of the fixed plan found five more faults, listed after
the first fifteen. Later reviews of the clock structure and of the first ECO
are at the end.

The last column names the bench run or sign-off check that covers each fault.
Bench runs are named by their plusargs.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The phase compensation stopped at the laser-code register. The board
       captures one pulse later, and the output pad (about 4 ns at 10 pF)
       and the ``mir_sync`` synchronizer add more, 29.5 ns in all. At
       A = 572 that is 1.7 px per direction, so forward and reversed lines
       landed 3.4 px apart at the centre.
     - serious
     - Signed ``PHASE_OFFSET`` register whose default covers the pipeline,
       the capture edge, the pad and the synchronizer. The mirror period is
       averaged.
     - Bench runs ``test=lines_centre`` and ``test=lines_edges``, which
       compare forward and reversed lines with the reference model, and
       ``test=offset``.
   * - R2
     - The output frame started on a whole mirror line. Its offset from the
       input then drifted and, at 100 ppm, wrapped every 19 frames, which
       moved the picture by one line against a slow axis locked to
       ``vid_vsync``.
     - serious
     - y follows the input line timing, from the measured input line period
       and a programmable lag. Rows change mid-line without a stall, because
       the incoming row's weight is zero in the first fraction bin.
     - Bench runs ``test=mirror_fast`` and ``test=mirror_slow``, with the
       mirror 0.1% fast and 0.1% slow. They check the row crossings against
       the rows image and ``MISSED_COUNT`` = 0.
   * - R3
     - At 0.1% drift the preload of a reversed line ran about 900 clocks
       before its bottom line was complete. It read the old line still in
       that slot while a write hit the same bank.
     - minor
     - Fills read only lines whose complete flag is set. The lag is measured
       to the first read.
     - Bench runs ``test=mirror_fast`` and ``test=mirror_slow`` at the
       minimum lag. They check that ``ROW_LATE`` stays clear.
   * - R4
     - A 0 shifting through a reset synchronizer's stage reset about 8,000
       flops in mid-shift, which cleared every chain.
     - serious
     - Every synchronized reset is bypassed to ``rst_n`` in test mode. The
       reset crossing is declared for func, and test mode has its own entry.
     - Own scan shift simulation through every chain. Sign-off
       ``crossings``.
   * - R5
     - The macro forbids any access in the cycle before and after
       ``A_BIST_EN`` changes, and neither its Liberty nor its Verilog model
       checks it. A BIST start during video met a fill.
     - serious
     - The arbiter idles every bank around the change, video writes are
       dropped during BIST, and the output recovers at the next frame.
     - Assertion on every bank's enables around each ``A_BIST_EN`` change,
       in every bench run. Bench run ``test=bist`` starts BIST in
       mid-traffic.
   * - R6
     - With ``spi_sck`` stopped, the SPI reset synchronizer released only
       after two SPI edges. The first frame after reset lost two bits and
       wrote the wrong register.
     - serious
     - The SPI shift state is reset asynchronously while ``spi_cs_n`` is
       high. The register file is in ``clk``.
     - Bench runs ``test=registers`` and ``test=resets``, with an SPI
       access in the first frame after each reset ends.
   * - R7
     - Writing the amplitude mid-line moved x by 37 pairs, so every cache
       slot missed, and left the line's last pulse placed for the old
       amplitude. The line was cut or drawn with clamped pixels.
     - serious
     - Geometry takes effect from shadow copies loaded after a frame start.
       Reset values lie in range and writes are clamped.
     - Bench runs ``test=lines_centre`` and ``test=lines_edges``, which
       write amplitude and centre mid-frame and at the ends of their
       ranges.
   * - R8
     - At A = 424 the arcsine of 1 put the last pulse of one line and the
       first of the next 2 clocks apart, too short for the preload.
     - minor
     - Pixel-centre convention, and A limited to 426 .. 572, which keeps at
       least 268 clocks of turnaround.
     - Bench runs ``test=lines_centre`` (A = 426) and ``test=lines_edges``
       (A = 572).
   * - R9
     - No output pad of the kit meets its own Liberty limits at 10 pF. The
       30 mA pad is characterised to 2.63 pF and 1.2 ns, and its edge at
       10 pF is 2.44 ns. The plan had chosen none.
     - serious
     - ``sg13g2_IOPadOut30mA`` on every east output, with the outside pins
       listed under ``[[timing.macro_pin]]``.
     - Sign-off ``electrical`` and ``slack`` in func and shift.
   * - R10
     - One IOVDD and IOVSS pair served 32 outputs that switch 10 pF on one
       edge, about 750 mA at the fast corner.
     - serious
     - The east row gets 2 IOVDD and 2 IOVSS pads, and its core supply pair
       moves west (3 VDD and 3 VSS there).
     - Own IR-drop and current-density scripts. Sign-off ``ir``.
   * - R11
     - A falling-edge launch of ``spi_miso`` left 3.5 ns for the input pad,
       the clock tree, clock to output and a 2.7 ns output pad, 0.4 ns short
       at 1 pF.
     - serious
     - ``spi_miso`` is launched on the rising edge, which leaves about
       28 ns.
     - Sign-off ``slack`` in func. Bench run ``test=registers`` reads back
       every register.
   * - R12
     - The pads' rise and fall asymmetry under OCV left hold against the
       launching edge of ``las_clk`` about 0.47 ns short at the fast corner
       and 0.18 ns at the slow corner.
     - minor
     - Delay cells on all 31 data outputs. Setup keeps about 5 ns.
     - Sign-off ``slack`` items ``output_hold/func`` at both corners.
   * - R13
     - With the stock 40 um macro halo the 7 channels had no rows left for
       the bank registers, and channel flops were 298 um from any spare
       cell.
     - minor
     - Pin-edge halo of at most 10 um, backs of the macro pairs abutted, and
       two spare-cell groups in each channel.
     - Floorplan check in CI. Own spare-distance script.
   * - R14
     - With the divider's phase free after reset, the latency was 17 or 18
       clocks. The picture moved by 0.4 px between line directions from one
       reset to the next.
     - minor
     - The pulse cadence is taken from the divider, and the transfer into
       ``clk_half`` counts as 2 clocks.
     - Latency assertion (18 edges) in every bench run. Bench runs
       ``test=latency`` and ``test=resets`` repeat it after several
       resets.
   * - R15
     - ``A_DOUT`` arrives up to 5.57 ns after the clock and the inputs need
       up to 1.38 ns of hold at the slow corner. The clock pad's duty-cycle
       loss cuts the falling-edge setup to about 1.4 ns.
     - minor
     - Figures corrected in the plan. The constraints carry the duty-cycle
       tolerance.
     - Sign-off ``slack`` at the slow corner on the routed layout.

The review found these parts sound: the slot lookahead against the fill
latency, the seven-slot buffer across drift, the falling-edge SRAM input
paths, video input hold at the slow corner, the shared write and BIST buses
in half a cycle, the area and pad counts, and the static drop with TopMetal
straps.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - S1
     - Nothing tied the phase accumulator to ``mir_sync`` after start-up.
       An average period just 7/16 clock short makes the step 50 units per
       sample too large, and the phase then slips by a pulse about every
       five mirror periods without limit.
     - serious
     - The period is averaged as the sum of the last 16 measured periods,
       which has no rounding bias. At each ``mir_sync`` edge a quarter of
       the phase error is added to the accumulator, with the error taken
       half a step on for an edge in the second clock of a sample slot.
       Start-up, a gap of two periods without an edge, and an edge whose
       period moved by more than 4 clocks refill the period history and
       align the accumulator fully. The error settles at (16P - P16) / 4
       clocks, about 0.3 clock for a steady mirror.
     - Bench runs ``test=mirror_fast`` and ``test=mirror_slow`` check
       LOCKED and the sample positions against the reference model, and
       ``test=resets`` checks that LOCKED sets at the 5th edge.
       ``test=mirror_fast`` also steps the period by 0.1% and 0.6% and
       stops the mirror for more than two periods, and checks when LOCKED
       drops and returns and where the lines are drawn after it.
   * - S2
     - Raising ``spi_cs_n`` right after the 32nd bit reset the SPI front
       end before ``clk`` had taken the write, so the write was lost.
     - serious
     - ``spi_cs_n`` resets only the bit counter and the shift state. The
       completed address, data and request stay in registers that only
       ``rst_n`` clears, until ``clk`` has taken them.
     - Bench run ``test=registers`` with ``spi_cs_n`` raised 10 ns after
       edge 32.
   * - S3
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) was never timed. In
       that mode every clock is ``clk``, so a hold failure between former
       clock domains would corrupt the capture and still pass sign-off.
     - serious
     - A capture timing check with ``clk`` at 40 ns and no asynchronous
       clock groups, at both corners, with hold repaired there too. It joins
       the sign-off runs of the full layout.
     - Sign-off mode ``capture`` (``flow/sdc/pxr_chip_capture.sdc``) at
       the slow, typical and fast corners, and a hold repair session of its
       own after the tree and in ``make eco``. The first full sign-off run
       left one capture hold miss of 0.116 ns, listed as open.
   * - S4
     - Separate limits on amplitude and centre allowed A = 426 with
       C = 279. The line then ends at x = 705, the mirror never reaches the
       right edge of the picture, and the line window has no end.
     - serious
     - At the shadow load the centre is clamped to 424 - d .. 424 + d, with
       d = max(A - 427, 0). Both line ends then lie at least 2 px outside
       the picture.
     - Bench run ``test=lines_centre`` with A = 426 and C = 560, which the
       load clamps to 424.
   * - S5
     - The plan said both that a fill never reads an incomplete line and
       that a status flag reports a line read before it is complete, so the
       drawn content of an incomplete line was undefined.
     - minor
     - A fill replaces an incomplete row with the newest complete row,
       keeps its normal timing and sets ``ROW_LATE``. With no line complete
       the window row is black.
     - Bench run ``test=bist`` draws an overwritten line from the newest
       complete line and checks the codes and ``ROW_LATE``;
       ``test=resets`` checks black rows after a video reset in
       mid-traffic.

Clock structure review
======================

The clock structure (gating granularity, tree settings, the balance after the
tree and the test clock taps, in the specification's "Clock trees" section)
changed the plan, so it was reviewed the same way, by a reader who had no part
in it and worked cases through it with the kit's Liberty views and the
project's wire values.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ``vid_clk`` multiplexer's ``clk`` input, moved to the pad's own
       net, hung an unbuffered branch of about 2.1 mm (0.92 kOhm, 0.39 pF)
       on it. The slew at the tree's root buffer rose from 0.05 to 0.54 ns
       at typical, against the 150 ps clock pin limit, and at the
       multiplexer's input to 0.65 ns.
     - serious
     - A moved tap's branch gets a ``sg13g2_buf_16`` every 200 um on an L
       from the multiplexer. On the second pass's tree: 6 buffers, 0.04 ns
       of slew at the input, arrival 1.21 ns.
     - ``balance:`` lines of the tree step in the third full pass's record;
       sign-off ``clocks`` (slew at typical) on the final layout.
   * - C2
     - The gating derivation left out the balance's own buffers. The
       earliest group behind a small gate gets six ``sg13g2_buf_4`` of about
       6 uW each at its clock input, more than the 24 to 29 uW that a gate on
       8 registers saves. Recomputed, the 75 gates on fewer than 32 registers
       save 3.1 to 3.7 mW, and the 393 padding buffers of ``clk`` draw about
       2.4 mW.
     - minor
     - The derivation in the specification now counts the padding. The
       gates stay, since the padding mostly sits above several gates and
       registers at once. The workload's power, which sets the IR-drop
       load, is measured on the final netlist with the padding in it.
     - Sign-off ``power`` and ``ir`` on the final layout.
   * - C3
     - Every clock gate's test enable is ``test_mode``. In shift the 14 bank
       gates are open, so ``A_CLK`` and ``A_BIST_CLK`` pulse on every shift
       edge while the ``A_BIST_EN`` and ``A_MEN`` port registers shift
       arbitrary bits, which makes accesses that the macro's datasheet
       forbids. In capture every gate is forced open, so no enable cone of
       the 136 gates can be observed.
     - minor
     - Fixed in release 1.1 by an ECO on the release 1.0 database (the ECO
       review below). The 122 inferred gates take ``scan_en`` as their test
       enable by a metal-only change, and the bank gates have their test
       enable tied low and their enable forced low while ``scan_en`` is
       high, by two new gates beside each bank gate (E1).
     - The scan shift simulation with the SRAM check and the capture test,
       both on the ECO's final netlist, which fail on release 1.0's
       (runs/eco1_metal_change.rst). Closed by the release 1.1 run
       (runs/release_1_1.rst), where both pass on the ECO's final netlist
       and the sign-off of ``pxr_chip_eco1`` is open only on its ``tool:``
       row.
   * - C4
     - The balance overshoots: a padded branch carries a fixed 0.128 ns per
       buffer down to its sub-branches, so on some branches the late end
       rose to 3.12 ns against a latest sink of 3.02 ns before balance,
       leaving 0.11 ns of the 0.3 ns skew aim for routing.
     - minor
     - None yet. The fix is to estimate again before descending into a
       padded branch, and to take out a buffer where a branch's earliest
       sink is more than half a step past the target.
     - The clock report of the final layout (skew by edge).

ECO review
==========

The first ECO (release 1.1, the fix of C3) was reviewed the same way, by a
reader who had no part in it, with the patched RTL, the ECO scripts, the
release 1.0 database and a routing of the changed nets made outside the flow.
The reader worked shift through every chain, a capture with a gate closed,
the BIST and the bench in func, a reset in test mode, the load and slew of
the ``scan_en`` tree, and the func setup of the bank enables. No fault was
found in the chains (all 7,093 scan flops reach ``clk``, none behind a bank
gate or behind a gate whose test enable is not ``scan_en``), in func
behaviour or in a reset in test mode, and the ``scan_en`` tree has at most
8 loads a net with a routed slew of 2.243 ns at slow against 2.507 ns.

The functional form of the bank enables (E1) was reviewed again on its routed result by a reader who had no part
in it. The reader traced every bank's GATE net back to its registers by name, through buffers only, and found
(enable OR BIST enable) AND NOT ``scan_en`` on all 14 banks, the function of the patched RTL. The same trace judged
on release 1.0 fails, as it must. No scan flop pin other than a test enable changed, no ``scan_en`` net has more
than 8 loads, and the scan shift simulation with the SRAM check and the capture test passed on the result's
netlist. Items E6 to E9 are that reader's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first form of the change put the bank enable through the spare
       group's ``sg13g2_mux2_1``, about 115 um from the gate. On the
       reviewer's routing, bank 2's enable (from the falling-edge port
       registers to GATE, half a period) fell from +0.567 ns to -0.034 ns
       at slow in func: the mux took 0.416 ns and the longer wire on the
       enable's NAND 0.150 ns. Banks 1 and 0 kept +0.005 and +0.066 ns.
     - serious
     - The enable passed three of the group's gates instead (an inverter
       of ``scan_en``, a NAND with the enable and an inverter that drives
       GATE). Routed, that still missed by -0.198 ns on bank 2, since the
       group is about 100 um from the gate. The ECO therefore places two
       ``sg13g2_nor2_1`` beside each bank gate in the place of fill cells:
       the first NORs the two port registers' nets, the second NORs that
       with ``scan_en`` and drives GATE, and the synthesized NAND2B is left
       with its output open.
     - Sign-off setup in func at slow on the ECO's database
       (runs/eco1_metal_change.rst).
   * - E2
     - The shift and capture constraints let the tester move ``scan_en`` at
       the rising edge of ``clk``. The gates' latches close at their own
       clock arrival, up to 1.86 ns after the pin's edge at fast, and
       ``scan_en`` reaches some of them sooner: with ``scan_en`` timed as
       an input, hold fails at 19 inferred gates' test pins (worst
       -0.852 ns) and at 8 bank GATE pins. A gate whose enable is low then
       drops the last shift edge for its whole group. No mode times this,
       since each holds ``scan_en`` constant.
     - serious
     - The interface now gives the tester a window of 5 to 10 ns after the
       rising edge for ``scan_en``. At 10 ns the worst setup from
       ``scan_en`` still has +4.96 ns (falling-edge flops, slow).
     - Release 1.1's layout timed with ``scan_en`` from its pad, in capture
       at every corner (runs/scan_en_window.rst): hold fails by up to
       -1.864 ns with ``scan_en`` at the clock edge and passes within the
       window (+3.136 ns at slow, +3.773 ns at fast). The revision's
       capture mode times the window at sign-off
       (``flow/rev2/pxr_chip_capture.sdc``), and its flow repairs hold
       against it. Open until the revision's sign-off run.
   * - E3
     - Release 1.0 has the race of E2 at the scan flops' test enables: with
       ``scan_en`` at the edge, 550 pins fail hold at slow (worst
       -1.780 ns) and 5,041 at fast.
     - serious
     - The same window as E2. A change 5 ns after the edge covers the
       worst pin.
     - As E2: the scan flops' test enables are the worst endpoints of the
       edge case on release 1.1's layout (runs/scan_en_window.rst). Open
       until the revision's sign-off run.
   * - E4
     - ``fanout22334/X`` on the ``scan_en`` tree drives 0.357 pF against
       its 0.300 pF limit at slow, in release 1.0 as after the ECO. The
       slew and load checks leave it out, since ``scan_en`` is constant in
       every mode.
     - minor
     - In the revision the capture mode times ``scan_en``, so the flow
       repairs its tree's slew and load in that mode after the clock tree
       (``flow/rev2/mode_limits.tcl``), and the sign-off ``electrical``
       check reads it there. On the revision's tree-stage database that
       session found 43 slew, 29 fanout and 15 load misses at slow, the
       ``scan_en`` nets among them, and left only the laser pads' board
       loads. Open until the revision's sign-off run.
   * - E5
     - In capture an enabled bank clocks its macro once. The falling-edge
       port registers, ``A_BIST_EN`` among them, take new values 20 ns
       before that edge and change again in the next shift cycle, so the
       access can fall in the cycle before or after a change of
       ``A_BIST_EN``, which the macro forbids. With random fill about half
       the patterns break the rule in about half the banks.
     - minor
     - Accepted, since the SRAM contents are not needed after scan and no
       scan flop captures the read data before the next shift edge. The
       interface gives the pattern rule for production test: load 0 into
       ``bist_enable`` and into every bank's grant registers, so that no
       bank is enabled at a capture edge. A bank gate's enable is therefore
       not observed by scan.
     - The capture test checks that each bank clocks its macro exactly when
       its enable says; its SRAM model does not check the rule.
   * - E6
     - The synthesized NAND2B that made each bank's enable stays in place
       with its output open. It still loads the enable register's net on
       the half-cycle path, and its faults cannot be tested.
     - minor
     - Accepted for the ECO. The revision synthesizes the bank enable as
       one cone, with nothing left beside it.
     - Fixed in the revision. ``scripts/check_dead_gates.tcl`` (an own
       check) finds no logic cell without a load on the revision's tree
       stage and the 14 NAND2B on release 1.1's final database.
   * - E7
     - Two of the 16 cells that the new gates replace are
       ``sg13g2_decap_8``, which count toward the 4% of decap. The share
       falls from 4.0225% to 4.0213%.
     - minor
     - Accepted: the share still exceeds 4%. The frozen table names both.
     - The frozen check and the decap check of the own checks.
   * - E8
     - The connection session clears the dont_touch marking of the 14 tie
       cells that now hold the bank gates' test enables and of their nets,
       and leaves it cleared, so a later repair step could size or remove
       them.
     - minor
     - Mark them again at the end of the connection session.
     - Fixed: the connection session marks each tie cell and its net
       again once the test pin is on the net.
       ``scripts/check_eco1_ties.tcl`` passes on the ECO's layout with the
       trimmed wires and fails on the result of 3fa35e1 (14 of 14
       unmarked), runs/eco1_metal_change.rst.
   * - E9
     - Each bank gate's test enable hangs on its spare group's tie net,
       about 120 to 132 um long where the net spanned 19 um before. A
       coupled glitch on it near the rising clock edge would open the gate.
       No check times crosstalk.
     - minor
     - A tie cell beside the gate, placed like the two new gates. In the
       revision the floorplan gives each bank gate a tie cell of its own and
       the placement puts it beside the gate, in the gate's row at the
       macro's clock pins.
     - Fixed in the revision (``flow/rev2/floorplan_hook.tcl`` and
       ``flow/rev2/global_place_hook.tcl``). The scan shift simulation with
       the SRAM check covers the gate closed in shift.

Revision review
===============

The second base-layer revision (``pxr_chip_rev2``) was reviewed by a reader who
had no part in it, on its plan, its RTL and scripts and its first tree-stage
database (commit f9416ba's plan, trial F of runs/clock_plan.rst), with short
single-thread timing scripts on placement estimates. Nothing was routed or
extracted for the review, and no simulation was run. The reader worked
through the clock tree in func, shift and capture, a reset in test mode, the
BIST at speed, ``scan_en`` at both ends of its window, a bank gate closed
through shift and the half-cycle paths, and found no fault in these:

- The 215 clones keep their original's enable and take ``scan_en`` as their
  test enable, with no pin unconnected, and the worst clock-gating setup at
  slow in func is +0.047 ns.
- All 14 bank GATE pins compute (enable OR BIST enable) AND NOT ``scan_en``.
- With ``scan_en`` at either end of its window, hold is at least +4.594 ns
  and setup at least +2.258 ns, at the scan flops' test enables, the gates'
  test pins and the bank GATE pins.
- With ``scan_en`` high no SRAM clock pin is clocked, and every change of
  ``scan_en`` reaches the bank gates while their latches are closed.
- The half-cycle paths into the macros hold by +2.587 ns at slow and
  +3.240 ns at fast. The BIST at speed has +0.220 ns on its tightest path
  apart from R1.
- In shift and capture the four trees' rising-edge sinks arrive at 2.285 to
  3.309 ns at slow.

The revision is now built with the release's ``clk`` distribution, and the
planned one stays in the flow behind ``CLOCK_PLAN=1``. R1, R2, R5, R6 and R7
apply to that plan, and R3, R4 and R8 to the revision as built.

The 13 sinks without a tree buffer and the one tree buffer that drove
nothing, which the reader also found, were already removed by the scripts of
commit b3c970b, which the reader read but did not run. The failing cases:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAM read paths have no margin left. From ``A_DOUT`` into
       ``bank_rdata`` the setup slack at slow in func is +0.019 ns on bank 4
       (``A_DOUT[17]`` to ``bank_rdata[209]``) and +0.174 to +0.550 ns on
       the other banks, against the revision's goal of
       +0.10 ns for ``setup_slack_func_slow_1p08V_125C_ns``. The macro
       clocks are the latest rising sinks in the design, 2.845 to 3.327 ns
       (the 97th percentile of all rising ``clk`` sinks is 2.928 ns), while
       the 672 ``bank_rdata`` registers that take ``A_DOUT`` one cycle later
       are clocked at 2.312 to 2.865 ns. Two steps of the
       plan add the difference. The balance puts 4 or 5 ``sg13g2_buf_4``
       directly in front of every bank gate's CLK (0.680 ns on bank 4), and
       the tree builder, which is given each bank gate's GCLK net, puts three
       ``sg13g2_buf_16`` between every gate and its two macro pins (14 of 14,
       0.266 ns on bank 4). The specification says that
       the gated clock net is a few microns long.
     - serious
     - The revision's bank gates are ``clock_gate`` wrappers again (R8), so
       the balance passes through them and balances the macro pins as sinks,
       and the clock plan drives each macro's two pins from one buffer
       beside its gate, with the gate's net left out of the tree builder's
       list. A target of their own for the macro pins was not tried.
     - Open until the revision's routed sign-off: setup in func at slow with
       its goal of +0.10 ns.
   * - R2
     - Not every port register shares its macro's clock down to the channel
       tap, as the specification says. 29 of the 238 bank-own falling-edge
       port registers (18 ``address_port``, 8 ``bist_even_port``, 3
       ``bist_odd_port`` in 10 of the 14 banks) are placed at x 506 to
       545 um, just west of the column's edge at 556 um. ``zone_of`` counts
       them in the west zone, so they hang on ``clk_tap_west_north_0_0``,
       ``clk_tap_west_south_0_1`` and ``clk_tap_west_south_0_2``
      . The 48 write data and 8 BIST address port
       registers feed all 14 macros and cannot share a channel tap. These 85
       registers share only the pad, the trunk and the root with their
       macro, a reconvergence credit of 0.088 ns at slow against 0.145 to
       0.179 ns through a channel tap. The worst
       half-cycle setup into a macro starts at them: ``write_data[9]`` into
       bank 12's ``A_DIN[9]`` at +0.873 ns, and bank 11's
       ``bist_odd_port`` into its macro at +1.031 ns.
     - minor
     - Not done. The specification now says that these registers share only
       the pad, the trunk and the root with the macros.
     - Open. Sign-off setup in func at slow.
   * - R3
     - No mode times the release of ``rst_n`` in test mode, and the
       interface gives the tester no rule for it. Shift and capture hold
       ``rst_n`` at 1, while in test mode it reaches all 6,799 reset pins
       directly, at 1.5 to 10.4 ns at slow. With the capture constraints and
       ``rst_n`` released at the ``clk`` edge, removal fails at 43 reset
       pins at fast (worst -0.576 ns at ``u_rst_spi.stage1``) and at 11 at
       slow (worst -1.016 ns), so registers leave reset in different cycles.
       Released 5 to 10 ns after the rising edge, removal has +4.424 ns
       (fast) and +3.984 ns (slow) and recovery +20.903 ns at slow
      .
     - minor
     - Not done: the interface's Test pins now ask for the ``scan_en`` window
       for a release of ``rst_n`` in test mode, and no mode times it.
     - Open. The reviewer's timing of the window on the tree-stage database
       (+3.984 ns removal at slow) is not part of the flow.
   * - R4
     - Read from the RTL and the interface, not simulated. The port
       registers have no reset, and ``lbuf_bank.sv`` relies on every reset
       spanning a falling edge, while the interface says that no clock needs
       to run during reset. If ``clk`` stops low while ``rst_n`` is low, the
       first edge afterwards is a rising one. The bank gate's latch is open
       while ``clk`` is low, so any bank whose ``enable_port`` or
       ``bist_enable_port`` still holds 1 from before the reset, or holds it
       at random after power-up, makes an access with the old address, data
       and ``A_BIST_EN``. ``rst_clk_n`` still holds ``lbuf`` in reset at
       that edge, so the RTL assertion does not look. The next falling edge
       clears ``bist_mode_port`` and can change ``A_BIST_EN`` in the cycle
       after that access, which the macro forbids. The same holds in test
       mode with ``scan_en`` low. It is unchanged from release 1.1.
     - minor
     - Not done. Unchanged from release 1.1.
     - Open.
   * - R5
     - The plan leaves the divider where the placer put it. ``pulse_phase``
       sits at (1059, 730) um and ``u_clk_half_mux`` at (1175, 1682) um,
       about 1,070 um apart on the dont-touch net ``u_core.pulse_phase``
      . The slew at the multiplexer's A0 is
       0.756 ns at slow, the multiplexer takes 0.799 ns, and its output
       slew is 0.449 ns. The ``clk_half`` registers are clocked at 5.377 to
       5.520 ns at slow and 2.359 to 2.415 ns at fast, about 2.75 ns and
       1.15 ns after the mean of the ``clk`` sinks (the project's clock
       logs). Hold from ``clk`` into
       ``clk_half`` reads -2.531 ns at slow and -0.990 ns at fast at this
       stage, and removal into ``u_rst_half`` -1.967 ns at slow. The repair
       session at the fast corner alone has to add delay that covers the
       slow corner too.
     - minor
     - Not done.
     - Open. The hold stage after the tree repairs these paths at the fast
       corner; sign-off hold at slow covers them.
   * - R6
     - The upper levels carry slow edges. At the typical corner 13 clock
       pins see more than 150 ps, the limit that C1
       applied to a tree root's input: the 8 loads of ``clk_root``'s net
       (0.171 to 0.217 ns, 0.696 pF at slow), 3 loads of the
       ``clk_branch_west_south_0`` net (0.183 to 0.197 ns) and 2 loads on
       the ``clk_half`` multiplexer's output (0.274 ns). That branch stands
       at (1163, 1130) um on the column's east edge, while its three taps
       and 1,041 sinks lie at x 413 to 915 um, because ``east_of_column``
       moves any point over the column to the east edge whatever its side
      . Register clock pins stay at or
       below 0.060 ns at typical, so the sign-off bar passes on these
       estimates.
     - minor
     - A west group's branch over the column now goes to the column's west
       edge. The root's fanout and the ``clk_half`` multiplexer's output are
       as they were.
     - Open until sign-off ``clocks`` on the routed layout.
   * - R7
     - The balance adds 1,266 ``sg13g2_buf_4`` (819 on ``clk``, 431 on
       ``vid_clk``, 13 on ``clk_half`` and 3 on ``spi_sck``), where the
       specification's Balance section gives 393, 314 and 3. 656 of them
       pad 630 single registers, 279 sit in front of tree buffers, 214 in
       front of inferred gates and clones, 60 in front of the bank gates and
       32 in front of planned taps and branches. At C2's
       figure of about 6 uW a buffer the ``clk`` padding draws about
       4.9 mW, more than the 3.1 to 3.7 mW that the 75 small gates save,
       and the 215 clones add about 0.5 mW at 2.3 uW a gate. The Clock
       gating section does not count the padding, although C2's fix says it
       does. The latest sink still rises, from 3.135 to 3.249 ns (C4).
     - minor
     - Not done. The balance buffers are counted in the run records.
     - Open. Sign-off ``power`` and ``ir`` on the final layout.
   * - R8
     - ``lbuf_bank.sv`` instantiates the kit's ``sg13g2_lgcp_1`` directly,
       and the ``clock_gate`` wrapper is no longer in ``rtl/``. The
       requirements put clock gates behind wrappers.
     - minor
     - Fixed: ``lbuf_bank`` instantiates ``clock_gate`` (``sg13g2_slgcp_1``)
       with its test enable tied low, synthesis leaves that pin alone, and the
       floorplan gives each bank gate a tie cell of its own, which the
       placement puts beside the gate.
     - The bench on the revision's RTL, and the scan shift simulation with
       the SRAM check on the revision's final netlist.
