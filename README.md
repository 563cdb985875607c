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

## Release 1.0

Release 1.0 is commit c9bbcce (RTL of commit 8762c8e). It is not signed off: its sign-off verdict is SIGNOFF OPEN,
with one open item that stands as a `tool:` row, and the release bars fail on that item (below).

The release run (runs/release_1_0.rst) was `make signoff` from a clean clone of c9bbcce with an empty build folder,
on twelve threads, under `env -i`. It ran from the sources through the layout, the closure stage, the sealed GDS,
the hand-off views, one complete sign-off run and the own checks, without a hand-run step, in 3 h 1 min, and
exited 0. 28 groups passed; the one open group, routing, fails only its top_layer item. Every own check passed.
`signoff run signoff/pxr_chip.toml --release` on the same output gave SIGNOFF FAIL (exit 1): 29 passed, record
included, and routing failed on the same top_layer item, since the release bars let no pending item stand.

The targets table, runs/signoff.csv, the pinout, the spare-cell table, the layout picture and the figures in the
integration notes come from the release run's final database and reports. Its figures equal those of the eighth
full pass (runs/eighth_full_pass.rst), since the flow runs at a fixed thread count and nothing that it reads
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
release run's final database and `PINOUT_RUN="release 1.0 run"`, which names the run in the pages. Their
generators are those of commit 42cddc3, which differ from the release commit's only in that naming and in giving
the database's path from build/.

## First ECO (release 1.1), in progress

Release 1.0 takes `test_mode` as the test enable of every clock gate, so in scan shift the 14 line-buffer banks
clock their SRAMs on every shift edge while the port registers shift arbitrary bits, and in capture no gate's
enable is observed (design review C3). The first ECO fixes this on the release 1.0 database. By connection alone
(metal only), the 122 inferred gates take `scan_en` as their test enable and each bank gate's test enable moves to
the tie-low net of the spare group beside it. Each bank gate's enable is forced low while `scan_en` is high by two
new `sg13g2_nor2_1` beside the gate, in the place of fill cells: a functional change, made because the same enable
built from the spare cells missed func setup at slow by 0.198 ns (the record gives the paths). The RTL change is
the patch eco/pxr_chip_eco1.patch, which make applies to a copy (build/eco1/source) and synthesizes as the ECO's
reference netlist; the frozen sources still rebuild release 1.0. The ECO has its own sign-off configuration,
signoff/pxr_chip_eco1.toml, with the same limits, a `[frozen]` table on the release 1.0 database (the 28 new gates
and the 16 fill cells that they replace are its named exceptions) and goals on the cells and nets changed.

`make eco1` runs the ECO after the closure stage: the patched copy and its synthesis (`eco1-source`,
`eco1-synth`), the change (`eco1-layout`: a connection session, which also cuts back the wires of the nets that only
lost pins, then routing sessions that hold every other net's wiring, keep the clock nets' non-default spacing and
route the changed nets alone, each followed by the router's rule check on the whole block), the sealed GDS and the hand-off views (`eco1-gds`, `eco1-handoff`). `make signoff`
runs it after release 1.0, then the sign-off command on `pxr_chip_eco1` and the own checks on its database
(`make own-checks-eco1`), which add the SRAM check to the scan shift simulation and the capture test,
scripts/scan_capture.sh.

The ECO is not finished, and release 1.1 has not been run. The figures below come from runs/eco1_metal_change.rst:
development runs on a copy of the release run's build, none of them a release run. The present result was made
by the scripts of commit 3fa35e1 (unchanged since) on twelve threads, and the sign-off command ran on it with
`--record`.

| Item | State |
|---|---|
| Bench, coverage, mutants on the patched RTL | pass (17 of 17, the same five survivors) |
| Scan shift with the SRAM check, and the capture test, on release 1.0's netlist | fail as they must (34,132 SRAM clock edges in shift; 27,836 of 113,488 captured values differ from the reference) |
| The same on the ECO's final netlist | pass on the present result (24 chains, no SRAM clock edge in shift; 113,488 values and 224 bank pulses match) |
| Sign-off on the present result | 28 groups pass, among them equiv, rtl, gatesim (24 of 24, the BIST included), frozen, goals, LVS and the kit's DRC; routing open on the `tool:` row |
| Frozen figures | 28 cells added (the two gates of each bank), none removed, moved or resized; 154 nets rerouted against a budget of 162; base layers equal to release 1.0's but for the new gates and the 16 fill and decap cells that they replace |
| Bank enables, func setup at slow | +0.517 ns and more (release 1.0: +0.567); the spare-cell form missed by 0.198 ns |
| Func setup at slow | -0.013 ns on the result of 3fa35e1, on release 1.0's worst path (+0.006 ns there), the BIST address bit 5 into bank 7, which the ECO does not touch: the nets routed again added coupling to its clock and data nets. With the wires of the nets that only lost pins cut back rather than routed again (13 of 19), and the rest keeping their first guides, a twelve-thread layout (runs/eco1_metal_change.rst, layout B, whose DEF the committed scripts of 37a0519 repeat) gave +0.003 ns (`--only slack`) |
| Hold, shift and capture | pass at every corner (worst hold +0.109 ns, shift at fast) |
| Power | 102.09 mW (release 1.0: 102.10 mW) |
| Own checks on the present result | all 13 pass, the spare check counting the 14 used tie cells out |
| Review of the bank enables' new gates | E6, E7 and E9 (dead NAND2B left in place, two decap cells replaced, long test-enable tie wire), minor, open; E8 (tie cells' dont_touch) fixed in 37a0519, scripts/check_eco1_ties.tcl |
| Release 1.1 run | not made |

The ECO's review (doc/design_review.rst, ECO review) also asks the tester to move `scan_en` 5 to 10 ns after the
rising edge of `clk`, which doc/interface.rst now states, and accepts that a capture access can meet a change of
`A_BIST_EN`, with a pattern rule for production test.

## RTL freeze

The RTL is frozen at commit 8762c8e: 38,011 logic cells in the synthesized netlist (49,127 cells with buffers and
ties, 7,093 registers). The outline is fixed at the figures that the freeze gave, 1827 x 3705 um (6,769,035 um2)
with a core of 1116 x 2994 um, and the flow reports the utilization that each netlist gives inside it. Later RTL
changes need a reason from a report, a review or a failing test. The synthesis setting of commit 63e0b55 (the Kogge-Stone carry map) changes the
netlist of the same RTL (50,289 cells at synthesis against 49,161); the fourth pass used the earlier synthesis.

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
and the spare-cell map generated from the final database; the release run from a clean checkout.

Open, and why:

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
- The test enable of every clock gate is `test_mode`, so the SRAMs are clocked during shift and no gate enable can
  be observed in capture (design review C3). The first ECO, above, fixes it on the release 1.0 database and is not
  finished: its result misses func setup at slow by 0.013 ns on release 1.0's worst path, and release 1.1 has not
  been run.
- Mutant survivors that no port shows are listed in runs/mutants_missed_count.rst.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off checks that need only the sources (`lock`, `design`,
`bench`, `coverage`, `mutants`), the flow through global placement with its constraint, supply and floorplan checks and
`signoff run --early` on the placed database, and a four-state Icarus simulation of the synthesized netlist in which
no control output may be unknown after reset.

`make signoff` rebuilds everything from a clean checkout: the flow to the merged GDS (`make layout`), the closure
stage (`make eco`, which runs `make eco-repair` and then `make eco-route`), seal ring and fill (`make final-gds`),
the hand-off views (`make handoff`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC
by mode), the sign-off command on every mode and corner, and the own checks (`make own-checks`, summary in
build/own/summary.tsv). It took 3 h 1 min on twelve threads (`NUM_CORES=12`) in the release run, 3 h 4 min in the
eighth pass. Other targets: `make synth`, `make place`,
`make stage-timing` (one stage's database in every mode, one corner a session), `make report-groups`,
`make laser-timing`, `make check-handoff`, `make pinout`, `make spare-table`, `make vectors`, `make picture`.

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
| eco/ | the first ECO's patch to the frozen sources |
| flow/ | ORFS configuration, SDC files by mode, flow hooks |
| scripts/ | floorplan check, GDS finishing, own sign-off checks, layout picture, table generators |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
