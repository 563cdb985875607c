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

## Revision 2 (release 1.2, not signed off)

`pxr_chip_rev2` is the second base-layer revision, for the next mask set, with the same pinout, pad ring, outline,
package and board as releases 1.0 and 1.1. Its RTL carries release 1.1's function in the sources (design review C3,
E6 and E9): each bank gate is closed by `scan_en` and has its test enable tied low by a tie cell beside it, and
synthesis connects the inferred gates' test enables to `scan_en`. Its capture mode times `scan_en` from its pad
within the tester's window of 5 to 10 ns after the rising edge (review E2, E3), and the flow repairs the `scan_en`
tree in that mode (E4). It mends four faults that releases 1.0 and 1.1 carry (runs/rtl_mends.rst,
runs/spi_first_cycle.rst):

- An SPI write that reaches edge 32 while the `clk` domain is still in reset (`clk` stopped) is carried out once
  `clk` runs, where the interface says that it writes nothing. The revision's request synchronizer samples while
  the `clk` side is still in reset, so a frame whose last edge comes before the `clk` edge at which that side leaves
  reset is not carried out and one whose last edge comes after it is, down to the first `clk` cycle.
- At a frame wrap, a window row that needs a stand-in is drawn black from the new line 0's first word until its
  `line_done`, although complete lines remain.
- Samples drawn from black rows after a BIST run are counted as missed pulses.
- The func constraints time `spi_cs_n` and `spi_mosi` from the rising edge of `spi_sck`, 25 ns too loosely; they
  change after the falling edge.

The revision's layout uses release 1.1's `clk` distribution (pad buffers, the tree builder's trunk, the balance),
with every clock net routed on Metal3 to Metal5 and the balance planned on those layers (flow/route_layers.tcl).
After the tree is built, each clock gate whose output wire reaches beyond 60 um gets a buf_8 beside it to drive that
wire (flow/clock_gate_drivers.tcl), and each register farther than 250 um from its tree buffer gets a buffer of its
own (flow/clock_far_sinks.tcl). Each long SRAM input net feeds its bank groups through a chain of buf_16 repeaters
along the macro column (flow/sram_input_buffers.tcl). Antennas are repaired at global route, to a ratio 30% below
the limit (flow/grt_antennas.tcl); the route stage has no antenna rounds after detailed routing, and the closure
stage repairs any net still over the ratio after its reroute. The closure stage sizes on extracted wires, sizes
up the drivers of the nets in the routed input's violations, repairs hold by mode while keeping off every net under
1.5 ns of func setup slack at slow, then gives each endpoint under 1.0 ns of that slack that still misses hold delay
cells within that slack less 0.10 ns (flow/eco_hold_budget.tcl), buffers SRAM inputs and logic drivers left over a
limit, reroutes what changed and takes its result only if no figure is worse than its input's. A planned distribution with
a trunk, branches and taps stays behind `CLOCK_PLAN=1`; its detailed routing did not converge (runs/clock_plan.rst),
so it is not part of the revision.

### Where the revision stands

<img src="doc/figures/layout_rev2.png" width="200" alt="pxr_chip_rev2 after its closure stage: pad ring, SRAM column, logic west and east of it">

*The revision's layout after its closure stage (`make picture` on the closure stage's `6_final.odb` of the closure
run of a5e68ff on the fifth pass's routed database, fill cells left out).*

The revision is not signed off, release 1.2 has not been made, and the head's verdict is unknown: no layout built
by the head's flow has run to its verdict. The head's `make signoff` (runs/rev2_sixth_pass.rst) ran its layout stage
from a clean checkout in 2 h 58 min on 14 threads: detailed routing ended with no violation at its 13th iteration and
no antenna round. Its closure stage, at 192309c's flow (the head's), was in its second antenna round, with GDS,
hand-off views, the sign-off command and the own checks still to run, when this was written. On the routed
input the closure stage's judge read func setup -0.691 ns at slow, func hold -0.064 ns at fast, shift hold
-0.203 ns at fast and capture hold -0.091 ns at fast; its repair sessions estimated func setup -0.098 ns at slow and
hold +0.120 ns worst before the reroute, with one delay cell on `mir_sync`'s first register (-0.064 to
+0.178 ns). These are the closure stage's own estimates, not sign-off figures.

The last layout that ran to its verdict is the closure run of commit a5e68ff (runs/rev2_fifth_pass_closure.rst):
the fifth full pass's routed database, taken through the steps of `make signoff` that follow `make layout` (closure
stage, GDS, hand-off views, the sign-off command, the own checks), on eleven threads under `env -i` with an empty
home. It is not a `make signoff` from a clean checkout. With the pending list in signoff/pending, which names each
of its misses, the sign-off command gave

    SIGNOFF OPEN pxr_chip_rev2 (not signed off): 26 passed; open: routing, slack, clocks

Open in routing is only the `top_layer` item under its `tool:` row. Every own check passed (`make own-checks`:
scan shift and capture, four-state reset, BIST fault on the RTL and the final netlist, decap, spares, utilization,
signal layers, dead gates, clock skew by mode and corner, IR drop at 1.25x, hand-off views). The rows of
runs/signoff.csv are that run's `--record` output.

| Target | Limit | Measured on the closure run of a5e68ff | Source |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | sign-off |
| Missed pulses in that workload | 0 | 0 | sign-off |
| Bench on the RTL, and on the synthesized and final netlists (gatesim) | all pass | 17 of 17; gatesim 24 of 24 | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 98.8% branches; 93.3% of all and 85% of control mutants (survivors listed in runs/mutants_missed_count.rst) | sign-off |
| Equivalence, crossings (the SPI request crossing included), structure, RTL against netlist | pass | pass (rtl 6 of 6, crossings 17 of 17, equiv 6 of 6) | sign-off |
| Setup, func | 0 ns or better | **-0.531 ns at slow** (`bank_rdata[318]` to bank 6's `bist_fail`, 13 of 8,901 endpoints, 1.646 ns in all); +0.510 typical, +1.127 fast | sign-off |
| Hold, func | 0 ns or better | +0.329 slow, +0.144 typical, +0.008 fast | sign-off |
| Setup and hold, shift and capture | 0 ns or better | setup passes (+0.435 ns at slow); **shift hold -0.027 ns at slow, -0.026 typical, -0.009 fast** (into `bank_rdata[316]` and `[312]`); **capture hold -0.021 ns at typical, -0.116 ns at fast** (`mir_sync`); capture hold +0.202 at slow | sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass, 28 of 28 items | sign-off |
| Clock-pin slew at typical, port-register skew | 150 ps; per clock and mode | **185.0 ps, 6 pins over** (`bank_rdata[316]/CLK` and five more on one leaf); port skew passes (clk in capture at slow 0.740 ns against 1.2) | sign-off |
| Clock skew, clk rising edge at slow | aim 0.3 ns | 1.095 ns in func (sinks 4.552 to 5.648 ns), 1.268 ns in shift; 0.512 ns in func at fast | own check |
| Static IR drop at the workload's power | 1.6% | 0.569% on VDD, 0.429% on VSS (103.1 mW in all) | sign-off |
| Static IR drop at 1.25x that power; DC current density | at most 2%; under 70% of the LEF limit | 0.711%; 53.7% of the 70% on Metal1 | own check |
| Decap | at least 4% of row area | 4.02% | own check |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 136.8 um, 846 cells in 94 groups, 1.39% | own check |
| Scan shift through every chain with no SRAM clock edge; no unknown control output after reset | no mismatch; none | 24 chains, 7,126 flops, 15,068 bits compared, no clock edge at the 14 SRAMs; 2,132 checks, none unknown | own check |
| Capture with the gate enables observed | every value as the RTL's netlist | 16 patterns: 114,016 register values and 224 bank pulses match | own check |
| BIST fault check | each faulty bank alone in `BIST_FAIL` | 19 of 19 runs on the RTL and on the final netlist | own check |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | clean, 0 router violations, 4,725,054 um of wire; no signal wire above Metal5 (own check; the top_layer item is the `tool:` row) | sign-off, own check |
| Antenna | clean | no net over the ratio | sign-off |
| DRC of the final GDS with pad ring, seal ring and fill | clean | clean (863 rules and density) | sign-off |
| LVS | clean | clean | sign-off |
| Power grid | connected | pass | sign-off |
| Die area | at most 6,769,035 um2 | 1827 x 3705 um, 6,769,035 um2; utilization 52.53% at the floorplan, 62.38% final without decap | own check |
| Hand-off views | every view read | 16 checks pass | own check |

Misses in bold; each is a row of signoff/pending with its figure and cause. Every figure in the table is from the
closure run of a5e68ff: "sign-off" is the sign-off command's run on its output, and "own check" is
`make own-checks` on its final database.

Causes, as read on that run's timing reports and database (runs/rev2_fifth_pass_closure.rst), and the mend that
the head's flow has for each; no sign-off run has judged the mends:

- Func setup at slow and the shift hold misses run through one clock gate, `_85403_` (sg13g2_slgcp_1, the kit's
  only size), which gates bank 6's 48 `bank_rdata` registers. Placement left it in the channel between banks 4 and
  5, 265 um from its tree's root in the channel between banks 6 and 7, and its output net read 232 fF, 1.47 ns of
  slew and 1.34 ns of delay at slow, so its registers were clocked 0.7 to 0.8 ns later than those behind the
  neighbouring gates: late as launch registers (setup into bank 6's `bist_fail`), late as capture registers (shift
  hold into `bank_rdata[312]` and `[316]`). Mend: every clock gate whose output wire reaches beyond 60 um gets a
  buf_8 beside it (flow/clock_gate_drivers.tcl).
- The clock-pin slew was one leaf of the same gated tree, whose buffer stood two SRAMs away (306 um on average) from
  its six registers; the tree builder clusters sinks without regard to the macros, and the far-sink rule, at 400 um,
  did not reach them. Mend: the far-sink reach is 250 um.
- Capture hold on `mir_sync` was the port against clk's insertion delay (about 2.1 ns at fast, 4.9 ns at slow); the
  closure stage's hold repair kept off it, since its func setup at slow had 0.43 ns. Mend: every endpoint that the
  hold repair keeps off and that still misses hold gets delay cells within its func setup slack at slow less
  0.10 ns (flow/eco_hold_budget.tcl).
- The route stage's antenna rounds left 12 shorts against the power stripes on the fourth and fifth passes (3, 6, 9
  and then 12 violations after 0 at the first routing); the closure stage cleared them by routing the named nets
  again after sizing their drivers. Mend: antennas are repaired at global route with a 30% margin, and the route
  stage has no rounds after detailed routing.
- Clock skew with clock nets on Metal3 to Metal5 (own check above, aim only) is the same tree's; no mend aims at it.

The head also differs from a5e68ff in its default thread count (14, where that run had 11), so even the stages it
shares with that run do not repeat it.

Releases 1.0 and 1.1 carry the four faults that the revision mends.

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

Release 1.1 builds at its own commit: in a checkout of 37a0519, `make signoff` rebuilds release 1.0 from the
frozen sources (RTL 8762c8e) and then runs the ECO on its database: `make eco1` applies eco/pxr_chip_eco1.patch to a copy of the project and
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

Release 1.0 is commit c9bbcce (RTL of commit 8762c8e), and `make signoff` in a checkout of it builds it. It is not signed off: its sign-off verdict is SIGNOFF OPEN,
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

The second base-layer revision (`pxr_chip_rev2`) changes the RTL twice more. For design review C3, E6 and E9,
release 1.1's function, which its ECO patched onto the release 1.0 database, is written into `rtl/lbuf_bank.sv`,
`rtl/lbuf.sv` and `rtl/pxr_core.sv`: each bank gate is enabled by its port registers and not `scan_en`, with its test
enable tied low, and synthesis (flow/rev2/synth.tcl) connects the inferred gates' test enables to `scan_en`. Commit
88a8b30 then mends three faults that the bench's new checks show (`rtl/spi_regs.sv`, `rtl/tile_fetch.sv`,
`rtl/tile_cache.sv`, `rtl/sample_path.sv`; runs/rtl_mends.rst), and commit 0764b36 makes the SPI settle a count, so
that synthesis does not merge it (runs/rev2_first_pass.rst). Release 1.1's Makefile and
the released versions of the files that the revision changed first stay under releases/1.1/, with a manifest that
scripts/release_files.sh checks against commit 37a0519; the later changes are not copied there, so release 1.1
builds at 37a0519 and neither the head's build nor CI reads those copies.

## What is closed and what is open

Each figure in this README names the run that made it and the commit that run built; the release tables come from
the release runs of commits c9bbcce (1.0) and 37a0519 (1.1), the revision's table from the closure run of commit
a5e68ff on the fifth pass's routed database (runs/rev2_fifth_pass_closure.rst), and the head's layout figures from
the sixth pass (runs/rev2_sixth_pass.rst); the earlier passes' figures are in their run records.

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

Closed for the revision (`pxr_chip_rev2`): its RTL with release 1.1's function and the three mended faults (SPI
handshake after reset, stand-in line, missed pulses in black rows), with a bench check of each that fails on the old
RTL (runs/rtl_mends.rst), the SPI frame that ends in the first `clk` cycle after the `clk` domain leaves reset,
with a bench check that fails on the previous RTL (runs/spi_first_cycle.rst) and the crossings check passing on the
closure run's final netlist, coverage and mutants; the SPI inputs timed from the falling edge in func mode and in a 5 to
10 ns window in test mode; the BIST fault check, which puts a stuck bit into one bank's SRAM and runs on the RTL in CI
and on the final netlist among the own checks (runs/bist_fault.rst: 19 of 19 runs on the RTL and on the first pass's
final netlist, fails with the compare removed, catches mutants 91 and 93); the bank gates and their tie cells beside
their macros (review E6 and E9 fixed, a dead-gate own check that fails on release 1.1's open NAND2B); capture
constraints that time `scan_en` within its window and sessions that repair its tree; `scan_en` at the clock edge
and within its window on release 1.1's layout; full passes from a clean checkout through sign-off and the own
checks (every own check passed on the fourth); the review of the planned clock tree (design review, Revision review); the interface's mirror period range and the
behaviours that it and the specification left open.

Open for the revision (`pxr_chip_rev2`), and why:

- Release 1.2 has not been made, the revision is not signed off, and the head's verdict is unknown. The last layout
  that ran to its verdict, the closure run of a5e68ff on the fifth pass's routed database (Revision 2 above),
  misses func setup at slow (-0.531 ns), shift hold at all three corners (-0.027 ns at worst), capture hold at
  typical and fast (-0.116 ns at worst, `mir_sync`) and the clock-pin slew at typical (185.0 ps on six pins); each
  is a row of signoff/pending with its figure and cause. The head's flow has a mend for each cause (Revision 2
  above) that no sign-off run has judged. Design review E2, E3 and E4 stay open until a layout signs off.
- No `make signoff` has run from a clean checkout to its verdict since the fourth pass (c0ba900). The head's
  (runs/rev2_sixth_pass.rst) finished its layout stage and had not finished its closure stage when this was
  written; its layout stage's stamp lets a later `make signoff` at 14 threads reuse it.
- Detailed routing leaves nets over the antenna ratio that the repair at global route, with its 30% margin, does not
  foresee: 156 on the sixth pass's routed database (check_antennas), 158 of their 194 violations on Metal4's
  cumulative area ratio. The route stage has no rounds for them, so the closure stage's antenna rounds take them
  (159 nets after its reroute, 151 of them the same). At 192309c the first round routed to 0 violations
  (from 7,874) and left 7 nets over the ratio, and the second round was running when this was written; how the
  rounds end, and whether they leave shorts as the route stage's rounds did on the fourth and fifth passes, is not
  known.
- On the sixth pass's global-route database at typical (estimate), four clock gates' clock pins read 122 to 202 ps
  of slew against the 150 ps of the clock-pin slew item, each a load of a clk_core leaf net whose other loads lie up
  to about 800 um away; no mend aims at them, and the routed layout's figure is not known.
- Func setup at slow on the BIST address into bank 11, a half-cycle path from the falling-edge port registers down
  the column, is the next worst path after the clock gate's (-0.235 ns on the fourth pass's closure result).
- Clock skew with clock nets on Metal3 to Metal5: 1.095 ns on the rising edge of clk at slow in func on the closure
  run, against 0.465 ns on the first pass.
- The planned `clk` distribution (`CLOCK_PLAN=1`) was not routed to convergence, and its aims (skew of 0.3 ns per
  edge, latest sink 4.0 ns) are not claimed for the revision, which uses the release's tree (0.548 ns of rising-edge
  skew at slow on release 1.0). Review items R1, R2, R5, R6 and R7 concern that plan; R3 and R4 are open for the
  revision as built, with an interface rule in place of a timed check.
- The BIST fault check models single stuck bits only, and its netlist form has run on the passes' final
  netlists, not on a released one.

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
- Five mutants survive the sign-off command's mutant check, each listed with its reason in
  runs/mutants_missed_count.rst. No port shows three of them (26, 28 and 92). The other two (91 and 93, in the memory
  BIST) change `BIST_FAIL` and `BIST_STATUS.PASS` only when a macro has a fault, which the command's benches cannot
  inject. The project's own check `bist_fault_rtl` (scripts/bist_fault.sh) injects such faults and catches both.
- Releases 1.0 and 1.1 carry the four faults that the revision mends (Revision 2 above): an SPI write completed while
  `clk` is stopped in reset is carried out, a stand-in row is drawn black at a frame wrap, samples from black rows
  after BIST count as missed pulses, and `spi_cs_n` and `spi_mosi` are timed from the wrong edge of `spi_sck`.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off checks that need only the sources on the revision (`lock`,
`design`, `bench`, `coverage`, `mutants`), the test of the stage reuse below (`make stage-test`), the BIST fault
check on the RTL (`make bist-fault`), the revision's flow through global placement with its constraint, supply and
floorplan checks and `signoff run --early` on the placed database, and a four-state Icarus simulation of the
synthesized netlist in which no control output may be unknown after reset.

`make signoff` rebuilds the revision from a clean checkout: the flow to the merged GDS (`make layout`), the closure
stage (`make eco`, which runs `make eco-repair` and then `make eco-route`), seal ring and fill (`make final-gds`),
the hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC
by mode), the sign-off command on `pxr_chip_rev2` in every mode and corner, and the own checks (`make own-checks`,
summary in build/own/summary.tsv). The flow repeats its result exactly only at a fixed thread count: the Makefile's
default is `NUM_CORES=14`. Each of the first four steps is a stage of scripts/stage.sh, which keys it by a SHA-256
over the thread count, the tools' executables, the flow scripts and platform of `$FLOW_HOME`, the content of the
committed files that the stage reads and the key of the stage before it, and writes the key to build/stamps/ when
the stage ends. A stage whose stamp holds its key is reused, not run again, so a `make signoff` that was stopped
goes on from the first stage whose inputs changed or that did not finish; a stage that runs clears its outputs and
the stamps of the stages after it. The stamp's second line says when, from which commit and on how many threads the
stage was built. `STAGE_BUILD` names another build folder. The sign-off command and the own checks always run.
On the build machine (15 cores at 2.0 GHz) the layout stage takes about three hours at 14 threads.
Releases 1.0 and 1.1 build with `make signoff` in checkouts of their own
commits, c9bbcce and 37a0519. `make scan-en-case RELEASE_1_1=DIR` times `scan_en` from its pad on a release 1.1
build in DIR, at the clock edge and within its window. Other targets: `make synth`, `make place`,
`make stage-timing` (one stage's database in every mode, one corner a session), `make report-groups`,
`make laser-timing`, `make check-handoff`, `make pinout`, `make spare-table`, `make vectors`, `make picture`,
`make clock-picture` (the planned distribution, with `CLOCK_PLAN=1`).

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
| tests/bist_fault/ | the BIST fault check's bench, SRAM fault model and run list |
| eco/ | the first ECO's patch to release 1.0's sources (run at commit 37a0519) |
| flow/ | ORFS configuration, SDC files by mode, flow hooks; flow/rev2/ holds the revision's own settings and hooks; the first ECO's scripts (flow/eco1_*.tcl, flow/def_*.py, scripts/check_eco1_ties.tcl) run at commit 37a0519 and are outside the head's build and CI |
| releases/1.1/ | copies of release 1.1's Makefile and of released files that the revision changed first, with the manifest of its build files (run at commit 37a0519, outside the head's build and CI) |
| scripts/ | floorplan check, GDS finishing, own sign-off checks, layout picture, table generators |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
