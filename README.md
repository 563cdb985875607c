# Serenje-PXR

Serenje-PXR (`pxr_chip`) is a pico-projector controller for a MEMS laser-scanning display. It resamples an
848x480, 60 Hz RGB raster along the trajectory of a mirror whose fast axis is resonant (15.84 kHz, drawn in both
directions) and whose slow axis is a linear ramp locked to the input's vertical sync. For each laser pulse it computes
the source position, filters the 4x4 source pixels around it with a separable Catmull-Rom kernel and sends three
10-bit laser codes and a valid flag on a forwarded half-rate clock. Registers sit behind an SPI target, and a march
BIST tests the line buffer. The chip is one flat level in IHP SG13G2 at 137.5 MHz: an 89-pad ring, 14
RM_IHPSG13_1P_256x48 SRAMs and about 37,000 logic cells.

<img src="doc/figures/layout.png" width="200" alt="pxr_chip after routing: pad ring, the column of 14 SRAMs, logic west and east of it, fill cells left out">

*The routed chip of the eighth full pass (`make picture` on the closure stage's `6_final.odb`, fill cells left out):
the pad ring, the column of 14 SRAMs flipped in pairs with 200 um of rows west of it for the video input and its
FIFO, the logic (green) west and east of the column and in its channels, and the free rows (red) north and south.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan with the test that covers each fault is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes, pinout and spare-cell map are in
[doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/spare_cells.rst](doc/spare_cells.rst). Run records are in [runs/](runs/).

## Status

The design is not signed off: the verdict is SIGNOFF OPEN, with one open item, a `tool:` row. The targets table
below comes from the eighth full pass (runs/eighth_full_pass.rst): `make signoff` from a clean clone of commit
325bbeb (RTL of commit 8762c8e), on twelve threads, ran from the sources through the layout, the closure stage,
the sealed GDS, the hand-off views, one complete sign-off run and the own checks, without a hand-run step, in
3 h 4 min, and exited 0. 28 groups passed; the one open group, routing, fails only its top_layer item, which stands
under the `tool:` row of signoff/pending. Every own check passed. runs/signoff.csv is that run's record, and the
pinout, the spare-cell table and the layout picture come from its final database.

Setup in func at slow is met by 6 ps (+0.006 ns), on a half-cycle path from a BIST address register into an
SRAM. The closure stage sizes setup in rounds on the input's extraction to a margin of 0.10 ns (commit 799cfc9),
which took the routed database from -1.028 to +0.006 ns (runs/closure_rounds_trial.rst,
runs/eighth_full_pass.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | eighth full pass |
| Missed pulses in that workload | 0 | 0 | eighth full pass |
| Bench on the RTL, and on the synthesized and final netlists (gatesim) | all pass | 17 of 17; gatesim 24 of 24, BIST run included | eighth full pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.4% lines, 98.7% branches; 93.3% of all and 85% of control mutants (five survivors with reasons in runs/mutants_missed_count.rst) | eighth full pass |
| Equivalence, crossings, structure | pass | pass | eighth full pass |
| Setup, func | 0 ns or better | +0.006 ns at slow (no endpoint misses); +0.691 typical, +1.233 fast | eighth full pass |
| Hold, func | 0 ns or better | pass at every corner (+0.114 ns at typical) | eighth full pass |
| Setup and hold, shift and capture | 0 ns or better | pass at every corner (worst hold +0.110 ns, shift at fast) | eighth full pass |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass at every corner in every mode (28 of 28 items) | eighth full pass |
| Clock-pin slew at typical, port-register skew | 150 ps; 3% of the period in test modes | 145.9 ps, no pin over; port skew passes in every mode | eighth full pass |
| Clock skew, clk rising edge at slow | aim 0.3 ns | 0.548 ns routed; 0.394 ns at fast; vid_clk 0.273, spi_sck 0.098 | own check, eighth full pass |
| Static IR drop at the workload's power | 1.6% | 0.53% on VDD (102.1 mW in all) | eighth full pass |
| Static IR drop at 1.25x that power; DC current density | at most 2%; under 70% of the LEF limit | 0.666%; 58.5% of the 70% on Metal1 | own check, eighth full pass |
| Decap | at least 4% of row area | 4.02% | own check, eighth full pass |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 136.1 um, 846 cells in 94 groups, 1.46% | own check, eighth full pass |
| Scan shift through every chain; no unknown control output after reset | no mismatch; none | 24 chains, 7,093 flops, 15,034 bits compared; 2,132 checks, none unknown | own check, eighth full pass |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | 0 router violations; no signal wire above Metal5 (own check; the sign-off item is the `tool:` row) | eighth full pass |
| Antenna | clean | no net over the ratio | eighth full pass |
| DRC of the final GDS with pad ring, seal ring and fill | clean | clean | eighth full pass |
| LVS | clean | pass | eighth full pass |
| Power grid | connected | pass | eighth full pass |
| Die area | at most 6,769,035 um2 | 1827 x 3705 um, 6,769,035 um2; utilization 52.46% at the floorplan, 60.78% final without decap | own check, eighth full pass |
| Hand-off views | every view read | 16 checks pass | own check, eighth full pass |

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
and LVS; IR drop;
the spare-cell reach; the hand-off views at three corners with an own check of each.

Open, and why:

- The routing check counts the 69 signal ports on the TopMetal2 bond pads as routing above Metal5. It stands as a
  `tool:` row in signoff/pending (judged again with signoff 1.6d in the sixth, seventh and eighth passes, same
  result), and scripts/check_signal_layers.py stands in: no routed segment of a signal net lies above Metal5.
- Func setup at slow is met by 6 ps only. The worst paths are the BIST address registers on the falling edge of
  clk into the SRAMs (+0.006 and +0.028 ns) and the tile cache's load from `load_bank[0]` (+0.036 ns).
- Clock skew: clk rising edge 0.548 ns at slow against the 0.3 ns aim. In the eighth pass's final database the net
  from the last clk pad buffer to the tree roots, all three in channels between SRAM pairs, leaves the column and
  runs 2,475 um for a span of about 700 um, and the roots read 0.53 to 0.62 ns on light loads; a detour like this
  moves with every full reroute, which fits the balance's second pass finding the trunk slower each time. Moving
  the roots beside the pad buffer, or the trunk out of the channels, has not been tried.
- Latent: the `test_mode` fanout tree to the clock gates' scan enables is repaired only at placement, since the
  repairs at the tree and at global route read it as a constant. The closure stage's limits sizing takes its
  drivers under their limit, and at sign-off no SCE pin is over it.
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
build/own/summary.tsv). It took 3 h 4 min on twelve threads (`NUM_CORES=12`) in the eighth pass, 2 h 50 min in
the seventh. Other targets: `make synth`, `make place`,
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
