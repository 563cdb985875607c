# Serenje-PXR

Serenje-PXR (`pxr_chip`) is a pico-projector controller for a MEMS laser-scanning display. It resamples an
848x480, 60 Hz RGB raster along the trajectory of a mirror whose fast axis is resonant (15.84 kHz, drawn in both
directions) and whose slow axis is a linear ramp locked to the input's vertical sync. For each laser pulse it computes
the source position, filters the 4x4 source pixels around it with a separable Catmull-Rom kernel and sends three
10-bit laser codes and a valid flag on a forwarded half-rate clock. Registers sit behind an SPI target, and a march
BIST tests the line buffer. The chip is one flat level in IHP SG13G2 at 137.5 MHz: an 89-pad ring, 14
RM_IHPSG13_1P_256x48 SRAMs and about 37,000 logic cells.

<img src="doc/figures/layout.png" width="200" alt="pxr_chip after routing: pad ring, the column of 14 SRAMs, logic west and east of it, fill cells left out">

*The routed chip of the third full pass (`make picture` on the closure stage's `6_final.odb`, fill cells left out): the
pad ring, the column of 14 SRAMs flipped in pairs with 200 um of rows west of it for the video input and its FIFO,
the logic (green) west and east of the column and in its channels, and the free rows (red) north and south.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan with the test that covers each fault is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes, pinout and spare-cell map are in
[doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/spare_cells.rst](doc/spare_cells.rst). Run records are in [runs/](runs/).

## Status

The design is not signed off. The figures below come from the third full pass (runs/third_full_pass.rst): the
layout of commit 2f54f6f (RTL of commit 8762c8e), the closure stage of commit f789e6b, and one complete
`signoff run --record` over the func, shift and capture modes at the slow, typical and fast corners, whose verdict
was SIGNOFF FAIL: its only failures beyond the open rows were two pending rows (antenna, drc) that no longer fail, and they are now removed, so the misses left are slack, electrical, clocks and the `tool:` routing row. `make signoff` did not run through: its closure stage stopped it twice, once on a fault of the
stage (fixed in f789e6b, then `make signoff` was started again on the same layout) and once by the stage's own
judgement, because its result had one figure of 36 worse than its input (func setup at slow, -0.874 to -1.300 ns,
while hold closed in every mode and the total negative slack halved). The remaining steps (the flow's final
report and GDS, `make final-gds`, `make handoff`, the sign-off command and `make own-checks`) were then run by hand
in `make signoff`'s order on the stage's result. Every miss stands in signoff/pending. The pinout and spare-cell
pages were generated from the second pass's database and have not been regenerated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | third full pass |
| Missed pulses in that workload | 0 | 0 | third full pass |
| Bench on the RTL, and on the synthesized and final netlists (gatesim) | all pass | 16 of 16; gatesim 22 of 22, BIST run included | third full pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass (3 of 3, 2 of 2 items) | third full pass |
| Equivalence, crossings, structure | pass | pass | third full pass |
| Setup, func | 0 ns or better | -1.300 ns at slow (140 of 8,894 endpoints); typical and fast pass | third full pass |
| Hold, func | 0 ns or better | pass at every corner | third full pass |
| Setup and hold, shift and capture | 0 ns or better | pass at every corner | third full pass |
| Slew, capacitance, fanout | Liberty's and the SDC's | 187 slew (mostly the `scan_en` and `test_mode` trees), 13 capacitance (SRAM `A_DOUT`), 1 fanout miss (`clkbuf_0__41092_`, 16) at slow; SRAM `A_DIN` 0.685 ns at typical | third full pass |
| Clock-pin slew at typical, port-register skew | 150 ps; 3% of the period in test modes | 170.7 ps on 4 of 7,093 pins; port skew passes | third full pass |
| Clock skew, clk rising edge at slow | aim 0.3 ns | 0.724 ns routed (1.93 ns in the second pass); 0.464 ns at fast; vid_clk 0.200, spi_sck 0.114 | own check, third full pass |
| Static IR drop at the workload's power | 1.6% | 0.53% on VDD (99.7 mW in all, 54.7 mW core) | third full pass |
| Static IR drop at 1.25x that power; DC current density | at most 2%; under 70% of the LEF limit | 0.667%; 40.2% of the 70% on Metal1 | own check, third full pass |
| Decap | at least 4% of row area | 4.03% | own check, third full pass |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 152.6 um, 747 cells in 83 groups, 1.36% (fixed in the flow since, not yet rebuilt) | own check, third full pass |
| Scan shift through every chain; no unknown control output after reset | no mismatch; none | 24 chains, 7,093 flops, 15,034 bits compared; 2,132 checks, none unknown | own check, third full pass |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | 0 router violations; no signal wire above Metal5 (own check) | third full pass |
| Antenna | clean | no net over the ratio | third full pass |
| DRC of the final GDS with pad ring, seal ring and fill | clean | clean (863 rules with density) | third full pass |
| LVS | clean | pass | third full pass |
| Power grid | connected | pass | third full pass |
| Die area | at most 6,769,035 um2 | 1827 x 3705 um, 6,769,035 um2; utilization 52.35% at the floorplan | own check, third full pass |
| Hand-off views | every view read | 16 checks pass | own check, third full pass |

## RTL freeze

The RTL is frozen at commit 8762c8e: 38,011 logic cells in the synthesized netlist (49,127 cells with buffers and
ties, 7,093 registers). The outline is fixed at the figures that the freeze gave, 1827 x 3705 um (6,769,035 um2)
with a core of 1116 x 2994 um, and the flow reports the utilization that each netlist gives inside it. Later RTL
changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the full-size RTL with the specification, interface, design review and reference model; the self-checking
bench, its coverage and mutants; the constraints for the func, shift and capture modes; a flow from the RTL to the
sealed GDS with the pad ring, the macro column, the power grid, scan, decap, spare cells, clock trees with a
balance of their branches and test clock taps, hold repair by mode and corner, routing on Metal2 to Metal5 with
antenna repair, and fill; wire estimates matched to the extraction, so that global route predicts the routed slack
far better (runs/rc_correlation.rst); a closure stage that repairs without creating unseen nets and judges its
result against its input in every mode and corner; hold in every mode at every corner; the port-register skew
in the test modes; antennas; the Metal2 fill density; the hand-off views at three corners with an own check of
each.

Open, and why:

- Func setup at slow (-1.300 ns, 140 endpoints): the closure stage's setup session sized up the last gate of a 154 fF net on
  the SRAM read-data select, judging the move on placement estimates, which it applies to every net whose pins
  changed, so that weak driver got slower (runs/third_full_pass.rst). Before the stage the routed database read
  -0.874 ns; the paths left are the read-data select into the tile cache and the slow-axis step through
  `rebuffer` chains that the global-route repair strung. Keeping the extracted wires of resized cells' nets is the
  next fix.
- Spare-cell reach 152.6 um on this layout (limit 150): the west groups beside the wider west rows were dropped as
  overlaps; fixed in flow/rows.tcl since, and the continuous-integration placement passes, but not yet laid out in full.
- Slew: the `scan_en` and `test_mode` trees, built of `sg13g2_buf_1` by the placement repair, reach 3.1 ns after
  routing, and the closure stage repairs no slew. Capacitance on a few SRAM `A_DOUT` nets (up to 82.5 fF against
  64), `A_DIN` slew at typical on the write bus (0.685 ns against 0.476), and one clock net with 16 loads.
- Clock skew: the balance brings the rising-edge clk sinks within 0.22 ns in its placement estimate, but routing
  spread them to 0.73 ns; a balance pass on global-route estimates or on the routed tree is next. Four clock pins
  exceed 150 ps at typical.
- The closure stage's judge stopped `make signoff` on the setup figure above; `make signoff` has not yet run
  through from a clean checkout.
- The routing check counts the 69 signal ports on the TopMetal2 bond pads as routing above Metal5. It stands as a
  `tool:` row in signoff/pending (tried again with signoff 1.6d), and scripts/check_signal_layers.py stands in.
- The test enable of every clock gate is `test_mode`, so the SRAMs are clocked during shift and no gate enable can
  be observed in capture (design review C3); fixing it changes the RTL after the freeze.
- Mutant survivors that no port shows are listed in runs/mutants_1b18279.rst.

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
build/own/summary.tsv). It takes about five hours on eight threads. Other targets: `make synth`, `make place`,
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
