# Serenje-PXR

Serenje-PXR (`pxr_chip`) is a pico-projector controller for a MEMS laser-scanning display. It resamples an
848x480, 60 Hz RGB raster along the trajectory of a mirror whose fast axis is resonant (15.84 kHz, drawn in both
directions) and whose slow axis is a linear ramp locked to the input's vertical sync. For each laser pulse it computes
the source position, filters the 4x4 source pixels around it with a separable Catmull-Rom kernel and sends three
10-bit laser codes and a valid flag on a forwarded half-rate clock. Registers sit behind an SPI target, and a march
BIST tests the line buffer. The chip is one flat level in IHP SG13G2 at 137.5 MHz: an 89-pad ring, 14
RM_IHPSG13_1P_256x48 SRAMs and about 37,000 logic cells.

<img src="doc/figures/layout.png" width="200" alt="pxr_chip after routing: pad ring, the column of 14 SRAMs, logic west and east of it, fill cells left out">

*The routed chip of the sixth full pass (`make picture` on the closure stage's `6_final.odb`, fill cells left out):
the pad ring, the column of 14 SRAMs flipped in pairs with 200 um of rows west of it for the video input and its
FIFO, the logic (green) west and east of the column and in its channels, and the free rows (red) north and south.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan with the test that covers each fault is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes, pinout and spare-cell map are in
[doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/spare_cells.rst](doc/spare_cells.rst). Run records are in [runs/](runs/).

## Status

The design is not signed off. The targets table below comes from the sixth full pass (runs/sixth_full_pass.rst):
`make signoff` from a clean clone of commit d3cc415 (RTL of commit 8762c8e), on twelve threads, ran from the
sources through the layout, the closure stage, the sealed GDS, the hand-off views, one complete sign-off run and
the own checks, without a hand-run step, in 3 h 42 min. The closure stage passed its own judge (no figure of any
mode or corner worse than its input) and took func setup at slow from -0.545 to -0.222 ns and every hold figure
to a pass. The sign-off verdict was SIGNOFF FAIL, and its only failure was a stale row: the clocks group passed
and its pending row had nothing left to cover. Every own check passed. runs/signoff.csv is that run's record.

With the row removed (commit 38a736c), the sign-off command was run again, whole, on the same build: SIGNOFF
OPEN, 27 groups passed, and every failure stands under a row of signoff/pending. The pinout, the spare-cell table
and the layout picture come from the same database.

The open items, each with its row in signoff/pending: func setup at slow (-0.222 ns on 29 endpoints, the memory
BIST's compare path to the far banks), slew at the SRAM BIST address inputs (34 pins at slow, 36 at typical and at
fast; at slow also the scan_en pad's core output, 1 ps over), and the `tool:` row on routing:top_layer.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | sixth full pass |
| Missed pulses in that workload | 0 | 0 | sixth full pass |
| Bench on the RTL, and on the synthesized and final netlists (gatesim) | all pass | 16 of 16; gatesim 22 of 22, BIST run included | sixth full pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.4% lines, 98.7% branches; 93.3% and 80% of mutants | sixth full pass |
| Equivalence, crossings, structure | pass | pass | sixth full pass |
| Setup, func | 0 ns or better | -0.222 ns at slow (29 of 8,868 endpoints, 2.42 ns in all); +0.608 typical, +1.182 fast | sixth full pass |
| Hold, func | 0 ns or better | pass at every corner (+0.111 ns at fast) | sixth full pass |
| Setup and hold, shift and capture | 0 ns or better | pass at every corner (worst hold +0.093 ns, shift at fast) | sixth full pass |
| Slew, capacitance, fanout | Liberty's and the SDC's | 35 slew misses at slow, 36 at typical, 36 at fast (SRAM BIST address inputs, worst 1.175 ns against 0.595 at slow; scan_en pad output 1.201 ns against 1.2); capacitance and fanout pass | sixth full pass |
| Clock-pin slew at typical, port-register skew | 150 ps; 3% of the period in test modes | 134.3 ps, no pin over; port skew passes in every mode | sixth full pass |
| Clock skew, clk rising edge at slow | aim 0.3 ns | 0.405 ns routed; 0.342 ns at fast; vid_clk 0.242, spi_sck 0.096 | own check, sixth full pass |
| Static IR drop at the workload's power | 1.6% | 0.53% on VDD (101.9 mW in all) | sixth full pass |
| Static IR drop at 1.25x that power; DC current density | at most 2%; under 70% of the LEF limit | 0.658%; 57.1% of the 70% on Metal1 | own check, sixth full pass |
| Decap | at least 4% of row area | 4.02% | own check, sixth full pass |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 136.1 um, 846 cells in 94 groups, 1.47% | own check, sixth full pass |
| Scan shift through every chain; no unknown control output after reset | no mismatch; none | 24 chains, 7,093 flops, 15,034 bits compared; 2,132 checks, none unknown | own check, sixth full pass |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | 0 router violations; no signal wire above Metal5 (own check) | sixth full pass |
| Antenna | clean | no net over the ratio | sixth full pass |
| DRC of the final GDS with pad ring, seal ring and fill | clean | clean | sixth full pass |
| LVS | clean | pass | sixth full pass |
| Power grid | connected | pass | sixth full pass |
| Die area | at most 6,769,035 um2 | 1827 x 3705 um, 6,769,035 um2; utilization 52.46% at the floorplan, 60.57% final without decap | own check, sixth full pass |
| Hand-off views | every view read | 16 checks pass | own check, sixth full pass |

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
load; a closure stage that sizes in place on extracted wires, repairs hold by mode, reroutes what changed along its
input guides and judges its result against its input in every mode and corner; `make signoff` from a clean
checkout to its verdict; hold in every mode at every corner; setup in shift and capture, and in func at typical
and fast; capacitance and fanout; the clock-pin slew and the port-register skew; antennas, DRC and LVS; IR drop;
the spare-cell reach; the hand-off views at three corners with an own check of each.

Open, and why:

- Func setup at slow, -0.222 ns on 29 endpoints (sixth pass; -0.879 ns in the fourth). The worst path is the
  memory BIST's compare into `g_bank[13].bist_fail`: a buf_4 drives a single load over 0.635 pF and the nand2_2
  after it takes 2.09 ns, since the compare logic for the far banks is spread along the macro column.
- Slew at the SRAM BIST address inputs: 34 to 36 pins, worst `g_bank[13]` `A_BIST_ADDR[0]` at 1.175 ns against
  0.595 ns at slow. One buf_16 repeater drives an address bit to six banks over up to 800 um, and the closure stage
  can only size it. Commit 2b4db53 gives such nets a buffer for each group of banks in the tree stage; on the sixth
  pass's placement it leaves no SRAM input over its limit at global route, and it has not yet been through a whole
  pass. The scan_en pad's core output is 1 ps over its 1.2 ns limit at slow.
- Clock skew: clk rising edge 0.405 ns at slow against the 0.3 ns aim (0.721 ns in the fourth pass). The balance's
  second pass on clk widened the sinks' spread from 0.49 to 0.75 ns in its global-route view and was kept; the
  cause is not yet found.
- Latent: the `test_mode` fanout tree to the clock gates' scan enables is repaired only at placement, since the
  repairs at the tree and at global route read it as a constant. At global route on the sixth pass's placement (the SRAM buffer trial) eight SCE pins
  read 3.39 ns against 2.51; the closure stage's limits sizing took their driver `fanout21527` from buf_1 to buf_2,
  and at sign-off no SCE pin is over its limit.
- The routing check counts the 69 signal ports on the TopMetal2 bond pads as routing above Metal5. It stands as a
  `tool:` row in signoff/pending (tried again with signoff 1.6d in the sixth pass), and
  scripts/check_signal_layers.py stands in.
- The test enable of every clock gate is `test_mode`, so the SRAMs are clocked during shift and no gate enable can
  be observed in capture (design review C3); fixing it changes the RTL after the freeze.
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
build/own/summary.tsv). It took 3 h 42 min on twelve threads (`NUM_CORES=12`) in the sixth pass. Other targets: `make synth`, `make place`,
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
| tests/scan/ | the scan shift simulation and its chain tracer |
| flow/ | ORFS configuration, SDC files by mode, flow hooks |
| scripts/ | floorplan check, GDS finishing, own sign-off checks, layout picture, table generators |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
