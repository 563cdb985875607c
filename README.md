# Serenje-PXR

Serenje-PXR (`pxr_chip`) is a pico-projector controller for a MEMS laser-scanning display. It resamples an
848x480, 60 Hz RGB raster along the trajectory of a mirror whose fast axis is resonant (15.84 kHz, drawn in both
directions) and whose slow axis is a linear ramp locked to the input's vertical sync. For each laser pulse it computes
the source position, filters the 4x4 source pixels around it with a separable Catmull-Rom kernel and sends three
10-bit laser codes and a valid flag on a forwarded half-rate clock. Registers sit behind an SPI target, and a march
BIST tests the line buffer. The chip is one flat level in IHP SG13G2 at 137.5 MHz: an 89-pad ring, 14
RM_IHPSG13_1P_256x48 SRAMs and about 38,700 logic cells.

<img src="doc/figures/layout.png" width="200" alt="pxr_chip after routing: pad ring, the column of 14 SRAMs, logic west and east of it, fill cells left out">

*The routed chip of the release 1.0 run (`make picture` on the closure stage's `6_final.odb`, fill cells left out):
the pad ring, the column of 14 SRAMs flipped in pairs with 200 um of rows west of it for the video input and its
FIFO, the logic (green) west and east of the column and in its channels, and the free rows (red) north and south.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan with the test that covers each fault is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes, pinout and spare-cell map are in
[doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/spare_cells.rst](doc/spare_cells.rst). Run records are in [runs/](runs/).

## Revision 2 (release 1.2, in progress)

`pxr_chip_rev2` is the second base-layer revision, for the next mask set: release 1.1's function with the same
pinout, pad ring, outline, package and board, and new base layers. Its RTL carries the first ECO's function in the
sources (design review C3, E6 and E9): each bank gate is closed by `scan_en` and has its test enable tied low by a
tie cell beside it, and synthesis connects the inferred gates' test enables to `scan_en`. Its capture mode times `scan_en` from
its pad within the tester's window of 5 to 10 ns after the rising edge (review E2, E3), and the flow repairs the
`scan_en` tree against that mode (E4). Its `clk` distribution is planned ahead of the tree builder (specification,
Distribution of clk): a trunk of two buffers from the pad to a root beside the macro column at the height of the load
centroid, six branches and 20 taps, one tap for each channel between SRAM pairs, and spread clock gates cloned per
group of registers. The bench passes unchanged on the revision's RTL, with coverage and mutants.

The plan was judged at the tree stage in trials A to I (runs/clock_plan.rst), each with its cause found in the paths
and the tree. On trial H, the plan of commit 591c783, the latest `clk` sink is at 3.26 ns at slow and the rising-edge
skew in func 0.58 ns, both on placement estimates, and func setup at slow misses by 0.50 ns on one adder; release
1.1's routed and extracted layout had its latest sink at 4.95 ns and a rising-edge skew of 0.550 ns. On the global
route of trial H, func setup at slow reads -0.950 ns, because two halves of the east strip's tree no longer meet, and
its detailed routing did not converge in the time left (179 violations after twelve iterations). So the revision has
no routed or extracted figure yet, none of its sign-off figures exist, and release 1.2 has not been made. On release
1.1's layout `scan_en` at the clock edge fails hold by up to 1.864 ns and passes within the window by 3.136 ns or more
(runs/scan_en_window.rst).

<img src="doc/figures/clock_plan.png" width="200" alt="clk trunk, root, branches and taps over the floorplan">

*The `clk` trunk (red), root (orange), branches (blue) and taps (green) over the macro column, drawn as lines from
each driver to its loads on trial F's tree-stage database (commit f9416ba, `make clock-picture`).*

`make signoff` builds the revision; `make signoff-1.1` builds release 1.1 (release 1.0 and its first ECO) from its
own files in build/release_1_1, after `scripts/release_files.sh` has checked that each of the 129 files that its
build reads equals commit 37a0519 (CI runs the same check, which fails on an edited copy: runs/release_files.rst).
The target's layout of the files equals the release 1.1 run's clone; the whole target has not been run since.

## Release 1.1

Release 1.1 is commit 37a0519: the release 1.0 database with the first ECO, which fixes design review C3. In
release 1.0 every clock gate takes `test_mode` as its test enable, so in scan shift the 14 line-buffer banks clock
their SRAMs on every shift edge while the port registers shift arbitrary bits, and in capture no gate's enable is
observed. After the ECO the 122 inferred gates take `scan_en` as their test enable, so in capture each follows its
functional enable, and each bank gate has its test enable tied low and its enable forced low while `scan_en` is
high, so that no SRAM sees a clock edge in shift. The specification (Test), doc/interface.rst and the integration
notes' test-mode section describe the new behaviour; the ECO's review is in doc/design_review.rst (ECO review).

The test enables are changed by connection alone: six `test_mode` subtrees that feed only test pins are re-rooted
on the nearest `scan_en` nets, 41 more test pins move one by one, and each bank gate's test enable moves to the
tie-low net of the spare group beside it. The bank enables are a functional change: two new `sg13g2_nor2_1` beside
each bank gate, in the place of 16 fill and decap cells, since the same enable built from the spare cells missed
func setup at slow by 0.198 ns (runs/eco1_metal_change.rst gives the paths). No other cell was moved, resized or removed
and no diode added. Of the 134 nets whose pins changed, 13 that only lost pins keep their wires cut back to the
junction, and the rest are routed again with every other net's wiring held; routed from scratch, such nets had
added enough coupling to release 1.0's worst func setup path (+0.006 ns there) to turn it into a 0.013 ns miss.

`make signoff` rebuilds release 1.0, which stays the base that make rebuilds from the frozen sources (RTL 8762c8e),
and then runs the ECO on its database: `make eco1` applies eco/pxr_chip_eco1.patch to a copy of the project and
synthesizes the patched RTL as the ECO's reference netlist (`eco1-source`, `eco1-synth`), makes the change
(`eco1-layout`: flow/eco1_connect.tcl, flow/eco1_route.tcl, flow/eco1_check.tcl) and writes the sealed GDS and
the hand-off views from the ECO's database (`eco1-gds`, `eco1-handoff`, into build/final/pxr_chip_eco1.gds and
build/handoff_eco1). The sign-off command then runs on `pxr_chip` and on `pxr_chip_eco1`
(signoff/pxr_chip_eco1.toml: the same limits, every mode, and a `[frozen]` table on the release 1.0 database), and
the own checks on both databases (`make own-checks`, `make own-checks-eco1`, which add the SRAM check to the scan
shift simulation and the capture test).

The release run (runs/release_1_1.rst) was `make signoff` from a clean clone of 37a0519 with an empty build
folder, on twelve threads, under `env -i`. It ran from the sources through release 1.0 (layout, closure stage, sealed GDS,
hand-off views, sign-off and own checks), then the ECO, its sign-off and its own checks, without a hand-run step,
in 5 h 20 min (two smaller runs shared the machine for the first four hours), and exited 0. Release 1.0 rebuilt
to the same DEF as its release run and gave SIGNOFF OPEN again (28 passed; routing open on its `tool:` row).
`pxr_chip_eco1` gave SIGNOFF OPEN: 29 groups passed, among them frozen, goals, equiv, rtl, gatesim, LVS and the
kit's DRC, and routing is open only on its `tool:` row. Every own check passed on both databases.
`signoff run signoff/pxr_chip_eco1.toml --release` on the same output gave SIGNOFF FAIL (exit 1): 30 passed,
record included, and routing failed on the same top_layer item, since the release bars let no pending item stand,
as in release 1.0.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | sign-off |
| Missed pulses in that workload | 0 | 0 | sign-off |
| Bench on the patched RTL, and on the ECO's synthesized and final netlists (gatesim) | all pass | 17 of 17; gatesim 24 of 24, BIST run included | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.4% lines, 98.7% branches; 93.3% of all and 85% of control mutants (the five survivors of release 1.0) | sign-off |
| Equivalence, RTL against final netlist, crossings, structure | pass | pass (rtl 7 of 7) | sign-off |
| Frozen against release 1.0; the ECO's goals | pass | 12 of 12; 8 of 8 (28 cells added, none removed, moved or resized, 153 nets rerouted of at most 162) | sign-off |
| Setup, func | 0 ns or better | +0.003 ns at slow (no endpoint misses); +0.689 typical, +1.231 fast | sign-off |
| Hold, func | 0 ns or better | pass at every corner (+0.116 ns at typical) | sign-off |
| Setup and hold, shift and capture | 0 ns or better | pass at every corner (worst hold +0.109 ns, shift at fast) | sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass at every corner in every mode (28 of 28 items) | sign-off |
| Clock-pin slew at typical, port-register skew | 150 ps; 3% of the period in test modes | 145.9 ps, no pin over; port skew passes in every mode | sign-off |
| Clock skew, clk rising edge at slow | aim 0.3 ns | 0.550 ns; 0.396 ns at fast; vid_clk 0.273, spi_sck 0.098 (release 1.0: 0.548) | own check |
| Static IR drop at the workload's power | 1.6% | 0.53% on VDD (102.09 mW in all) | sign-off |
| Static IR drop at 1.25x that power; DC current density | at most 2%; under 70% of the LEF limit | 0.666%; 58.5% of the 70% on Metal1 | own check |
| Decap | at least 4% of row area | 4.02% (two decap cells replaced by the new gates) | own check |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 136.1 um, 832 cells in 94 groups, 1.44% (the 14 used tie cells counted out) | own check |
| Scan shift through every chain with no SRAM clock edge; no unknown control output after reset | no mismatch; none | 24 chains, 7,093 flops, 15,034 bits compared, no clock edge at the 14 SRAMs in shift; 2,132 checks, none unknown | own check |
| Capture with the gate enables observed | every value as the patched RTL's netlist | 16 patterns: 113,488 register values and 224 bank pulses match; both enables seen at the 14 bank gates and in 6 units | own check |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | 0 router violations; no signal wire above Metal5 (own check; the sign-off item is the `tool:` row) | sign-off, own check |
| Antenna | clean | no net over the ratio | sign-off |
| DRC of the final GDS with pad ring, seal ring and fill | clean | clean | sign-off |
| LVS | clean | pass | sign-off |
| Power grid | connected | pass | sign-off |
| Die area | at most 6,769,035 um2 | 1827 x 3705 um, 6,769,035 um2; utilization 52.46% at the floorplan, 60.79% final without decap | own check |
| Hand-off views | every view read | 16 checks pass on the views written from the ECO's database | own check |

Every figure in the table is from the release 1.1 run: "sign-off" is the sign-off command's run on
`pxr_chip_eco1` within it, and "own check" is `make own-checks-eco1` on the ECO's final database.

Frozen figures against release 1.0 (the frozen check): 28 cells added (the two gates of each bank), none removed,
moved or resized (fill and decap left out of the count), 153 nets rerouted against a goal of at most 162, and
the base layers, pins, pin order, outline and clock tree equal to release 1.0's except where the frozen table names
the new gates, the 16 fill and decap cells that they replace and the 14 bank gates.

Open in release 1.1:

- The `tool:` rows on routing:top_layer for `pxr_chip` and `pxr_chip_eco1` (the bond-pad ports, as in release
  1.0); under the release bars they fail.
- Func setup at slow holds by 3 ps on release 1.0's worst path. The nets that gained pins (`scan_en` nets, the bank
  enables) are routed from a plan of their own, so their coupling is not steered.
- Review items E2 and E3 (the `scan_en` window, which no run times), E4 (a `scan_en` buffer over its load limit,
  static in every mode), E6 (the bypassed NAND2B left in place), E7 (two decap cells replaced, decap still 4.02%)
  and E9 (each bank gate's test enable on a tie net of about 120 to 132 um).
- The scan shift and capture tests were seen to fail on release 1.0's netlist (runs/eco1_metal_change.rst) in
  development runs, not in the release run.

## Release 1.0

Release 1.0 is commit c9bbcce (RTL of commit 8762c8e). It is not signed off: its sign-off verdict is SIGNOFF OPEN,
with one open item that stands as a `tool:` row, and the release bars fail on that item (below).

The release run (runs/release_1_0.rst) was `make signoff` from a clean clone of c9bbcce with an empty build folder,
on twelve threads, under `env -i`. It ran from the sources through the layout, the closure stage, the sealed GDS,
the hand-off views, one complete sign-off run and the own checks, without a hand-run step, in 3 h 1 min, and
exited 0. 28 groups passed; the one open group, routing, fails only its top_layer item. Every own check passed.
`signoff run signoff/pxr_chip.toml --release` on the same output gave SIGNOFF FAIL (exit 1): 29 passed, record
included, and routing failed on the same top_layer item, since the release bars let no pending item stand.

The targets table, runs/signoff.csv's rows for `pxr_chip` and the layout picture come from the release run's
final database and reports; the pinout, the spare-cell table and the integration notes now describe release 1.1. The release run's
figures equal those of the eighth full pass (runs/eighth_full_pass.rst), since the flow runs at a fixed thread count and nothing that it reads
changed between the two commits.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | sign-off |
| Missed pulses in that workload | 0 | 0 | sign-off |
| Bench on the RTL, and on the synthesized and final netlists (gatesim) | all pass | 17 of 17; gatesim 24 of 24, BIST run included | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.4% lines, 98.7% branches; 93.3% of all and 85% of control mutants (five survivors with reasons in runs/mutants_missed_count.rst) | sign-off |
| Equivalence, crossings, structure | pass | pass | sign-off |
| Setup, func | 0 ns or better | +0.006 ns at slow (no endpoint misses); +0.691 typical, +1.233 fast | sign-off |
| Hold, func | 0 ns or better | pass at every corner (+0.114 ns at typical) | sign-off |
| Setup and hold, shift and capture | 0 ns or better | pass at every corner (worst hold +0.110 ns, shift at fast) | sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass at every corner in every mode (28 of 28 items) | sign-off |
| Clock-pin slew at typical, port-register skew | 150 ps; 3% of the period in test modes | 145.9 ps, no pin over; port skew passes in every mode | sign-off |
| Clock skew, clk rising edge at slow | aim 0.3 ns | 0.548 ns; 0.394 ns at fast; vid_clk 0.273, spi_sck 0.098 | own check |
| Static IR drop at the workload's power | 1.6% | 0.53% on VDD (102.1 mW in all) | sign-off |
| Static IR drop at 1.25x that power; DC current density | at most 2%; under 70% of the LEF limit | 0.666%; 58.5% of the 70% on Metal1 | own check |
| Decap | at least 4% of row area | 4.02% | own check |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 136.1 um, 846 cells in 94 groups, 1.46% | own check |
| Scan shift through every chain; no unknown control output after reset | no mismatch; none | 24 chains, 7,093 flops, 15,034 bits compared; 2,132 checks, none unknown | own check |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | 0 router violations; no signal wire above Metal5 (own check; the sign-off item is the `tool:` row) | sign-off, own check |
| Antenna | clean | no net over the ratio | sign-off |
| DRC of the final GDS with pad ring, seal ring and fill | clean | clean | sign-off |
| LVS | clean | pass | sign-off |
| Power grid | connected | pass | sign-off |
| Die area | at most 6,769,035 um2 | 1827 x 3705 um, 6,769,035 um2; utilization 52.46% at the floorplan, 60.78% final without decap | own check |
| Hand-off views | every view read | 16 checks pass | own check |

Every figure in the table is from the release run: "sign-off" is the sign-off command's run within it, and "own
check" is `make own-checks` on its final database.

### Hand-off views

Chip integration receives these views, which are not committed. `make signoff` builds them from the closure
stage's final database, and each target below rebuilds its part from that database once `make eco final-gds` has
run:

| Target | What it writes |
|---|---|
| `make handoff` | build/handoff: `pxr_chip.gds` with pad ring, seal ring and fill; the LEF abstract `pxr_chip.lef`; Liberty at slow, typical and fast, each written in a session that loads that corner alone; the netlist `pxr_chip.v`; SPEF at each corner; the SDC of func, shift and capture as the sign-off run reads them |
| `make check-handoff` | opens every view with the installed tools (16 checks, runs/check_faults.rst shows it failing on a bad input) |
| `make final-gds` | the sealed and filled GDS that `make handoff` copies |
| `make pinout` | doc/pinout.rst, every pad in ring order; stops when the database and the specification's pad table differ |
| `make spare-table` | doc/spare_cells_table.rst, the spare-cell groups with their cells and farthest flop |
| `make picture` | doc/figures/layout.png |

The committed pinout and spare-cell table were written by `make pinout spare-table` with `PINOUT_ODB` set to the
release 1.1 run's ECO database, `SPARE_USED` to its `used_spares.txt` and `PINOUT_RUN="release 1.1 run"`, which
names the run in the pages; the spare table marks the 14 tie cells that the ECO used.

## RTL freeze

The RTL is frozen at commit 8762c8e: 38,011 logic cells in the synthesized netlist (49,127 cells with buffers and
ties, 7,093 registers). The outline is fixed at the figures that the freeze gave, 1827 x 3705 um (6,769,035 um2)
with a core of 1116 x 2994 um, and the flow reports the utilization that each netlist gives inside it. Later RTL
changes need a reason from a report, a review or a failing test. The synthesis setting of commit 63e0b55 (the Kogge-Stone carry map) changes the
netlist of the same RTL (50,289 cells at synthesis against 49,161); the fourth pass used the earlier synthesis.

The second base-layer revision (`pxr_chip_rev2`) changes the RTL once more, for design review C3, E6 and E9: release
1.1's function, which its ECO patched onto the release 1.0 database, is written into `rtl/lbuf_bank.sv`, `rtl/lbuf.sv`
and `rtl/pxr_core.sv`. Each bank gate is enabled by its port registers and not `scan_en`, with its test enable tied low,
and synthesis (flow/rev2/synth.tcl) connects the inferred gates' test enables to `scan_en`. The bench
passes unchanged on it. The released versions of the changed files are kept under releases/1.1/.

## What is closed and what is open

Closed: the full-size RTL with the specification, interface, design review and reference model; the self-checking
bench, its coverage and mutants; the constraints for the func, shift and capture modes; a flow from the RTL to the
sealed GDS with the pad ring, the macro column, the power grid, scan, decap, spare cells, clock trees split to
eight loads with a balance of their branches, buffers beside far registers and test clock taps, hold repair by mode
and corner, routing on Metal2 to Metal5 with antenna repair, and fill; design repair with 30% margins on slew and
load; a closure stage that sizes in place on extracted wires in rounds to a setup margin, buffers SRAM inputs left
over their aim, repairs hold by mode, reroutes what changed along its input guides and judges its result against
its input in every mode and corner; `make signoff` from a clean checkout to its verdict; setup and hold in every
mode at every corner; slew, capacitance and fanout; the clock-pin slew and the port-register skew; antennas, DRC
and LVS; IR drop; the spare-cell reach; the hand-off views at three corners with an own check of each; the pinout
and the spare-cell map generated from the final database; the release run from a clean checkout; the first ECO on
the release 1.0 database (scan enables of the clock gates, SRAMs idle in shift) with its own sign-off configuration,
frozen check, scan shift and capture tests, and the release 1.1 run.

Closed for the revision (`pxr_chip_rev2`): its RTL with release 1.1's function, which passes the bench unchanged
with coverage and mutants; its flow through the clock tree with the planned `clk` distribution, the bank gates and
their tie cells beside their macros (review E6 and E9 fixed, a dead-gate own check that fails on release 1.1's open
NAND2B), capture constraints that time `scan_en` within its window and a capture session that repairs its tree;
`scan_en` at the clock edge and within its window on release 1.1's layout; the check that release 1.1's build files
equal commit 37a0519, in CI; a CI rehearsal of the revision (runs/ci_rehearsal_rev2.rst); the review of the plan
and its first tree stage (design review, Revision review).

Open for the revision (`pxr_chip_rev2`), and why:

- The revision has not yet passed through routing, the closure stage and the sign-off command, so its targets
  (func setup at slow of at least +0.10 ns, hold in every mode and corner, `clk` skew of at most 0.3 ns per edge in
  func and shift, the latest `clk` sink at or under 4.0 ns, and every target that release 1.1 met) are not measured
  on a routed layout yet, and release 1.2 has not been made. Design review E2, E3 and E4 stay open until that run.
- The balance still overshoots its target on the revision's tree (design review C4 and R7): on trial H the latest
  `clk` sink rose from 2.990 to 3.257 ns while it added 545 buffers, and the `vid_clk` tree took 614 padding buffers.
  The plan's gated registers arrive later than the ungated ones of the same tap, which the padding pays for. Placing
  each padding buffer at its pin did not stop the overshoot; the balance measures on a fresh global route in each
  pass, whose detours move, which is the next suspect.
- Trial H's detailed routing did not converge (179 violations after twelve iterations), with the cause not found,
  and its global route shows the east strip's two branches 0.67 ns apart on a func path. The clk aims therefore stand
  after three attempts at the tree stage (trials F, H and I) without a routed figure; the next attempt balances the
  branches on the global route after the hold stages.
- Review items R2 to R7 of the revision review are open (design review, Revision review), R3 and R4 with an interface
  rule in place of a timed check.

Open for releases 1.0 and 1.1, and why:

- Pending row `pxr_chip:routing:top_layer` (`tool:`): the routing check counts the 69 signal ports, whose pins lie
  on the TopMetal2 bond pads, as routing above Metal5 (69 nets reported, the first `clk` at (914, 3600) um). Judged
  again with signoff 1.6d in the sixth, seventh and eighth passes, on the eighth pass's output in a run of its own
  and in the release run, with the same result. scripts/check_signal_layers.py stands in: no routed segment of a
  signal net lies above Metal5. This item alone keeps the verdict at SIGNOFF OPEN and fails the release bars.
- Func setup at slow is met by 6 ps only. The worst paths are the BIST address registers on the falling edge of
  clk into the SRAMs (+0.006 and +0.028 ns) and the tile cache's load from `load_bank[0]` (+0.036 ns).
- Clock skew: clk rising edge 0.548 ns at slow against the 0.3 ns aim. In the final database the net
  from the last clk pad buffer to the tree roots, all three in channels between SRAM pairs, leaves the column and
  runs 2,475 um for a span of about 700 um, and the roots read 0.53 to 0.62 ns on light loads; a detour like this
  moves with every full reroute, which fits the balance's second pass finding the trunk slower each time. Moving
  the roots beside the pad buffer, or the trunk out of the channels, has not been tried.
- Latent: the `test_mode` fanout tree to the clock gates' scan enables is repaired only at placement, since the
  repairs at the tree and at global route read it as a constant. The closure stage's limits sizing takes its
  drivers under their limit, and at sign-off no SCE pin is over it.
- In release 1.0 the test enable of every clock gate is `test_mode`, so the SRAMs are clocked during shift and no
  gate enable can be observed in capture (design review C3). Release 1.1 fixes it by the first ECO; its own open
  items are listed in its section above.
- Mutant survivors that no port shows are listed in runs/mutants_missed_count.rst.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the check that release 1.1's build files equal commit 37a0519, the sign-off
checks that need only the sources on the revision (`lock`, `design`, `bench`, `coverage`, `mutants`), the revision's
flow through global placement with its constraint, supply and floorplan checks and `signoff run --early` on the
placed database, and a four-state Icarus simulation of the synthesized netlist in which no control output may be
unknown after reset.

`make signoff` rebuilds the revision from a clean checkout: the flow to the merged GDS (`make layout`), the closure
stage (`make eco`, which runs `make eco-repair` and then `make eco-route`), seal ring and fill (`make final-gds`),
the hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC
by mode), the sign-off command on `pxr_chip_rev2` in every mode and corner, and the own checks (`make own-checks`,
summary in build/own/summary.tsv). `make signoff-1.1` lays out release 1.1's files in build/release_1_1 and runs its
own `make signoff` there: release 1.0's layout, sign-off and own checks, then the first ECO on that database
(`pxr_chip_eco1`). On twelve threads (`NUM_CORES=12`) that took 5 h 20 min in the release 1.1 run.
`make scan-en-case` times `scan_en` from its pad on that build, at the clock edge and within its window. Other targets: `make synth`, `make place`,
`make stage-timing` (one stage's database in every mode, one corner a session), `make report-groups`,
`make laser-timing`, `make check-handoff`, `make pinout`, `make spare-table`, `make vectors`, `make picture`,
`make clock-picture`.

Tools needed, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3 and
the IHP SG13G2 kit (`$PDK_ROOT`). Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `pxr_pkg.sv` holds `LANES` and the register map |
| tb/ | the self-checking top-level bench, run by the sign-off tool |
| model/ | the bit-accurate reference model and the vector generator |
| tests/cases/ | vector files written by the model's generator |
| tests/fourstate/ | the four-state reset check |
| tests/scan/ | the scan shift simulation, its chain tracer and the capture test |
| eco/ | the first ECO's patch to release 1.0's sources |
| flow/ | ORFS configuration, SDC files by mode, flow hooks; flow/rev2/ holds the revision's own settings and hooks |
| releases/1.1/ | release 1.1's Makefile and the other released files that the head has changed, and the manifest of its build files |
| scripts/ | floorplan check, GDS finishing, own sign-off checks, layout picture, table generators |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
