# Serenje-PXR

Serenje-PXR (`pxr_chip`) is a pico-projector controller for a MEMS laser-scanning display. It resamples an
848x480, 60 Hz RGB raster along the trajectory of a mirror whose fast axis is resonant (15.84 kHz, drawn in both
directions) and whose slow axis is a linear ramp locked to the input's vertical sync. For each laser pulse it computes
the source position, filters the 4x4 source pixels around it with a separable Catmull-Rom kernel and sends three
10-bit laser codes and a valid flag on a forwarded half-rate clock. Registers sit behind an SPI target, and a march
BIST tests the line buffer. The chip is one flat level in IHP SG13G2 at 137.5 MHz: an 89-pad ring, 14
RM_IHPSG13_1P_256x48 SRAMs and about 37,000 logic cells.

<img src="doc/figures/layout.png" width="200" alt="pxr_chip after routing: pad ring, the column of 14 SRAMs, logic west and east of it, fill cells left out">

*The routed chip of the fourth full pass (`make picture` on the closure stage's `6_final.odb`, fill cells left out): the
pad ring, the column of 14 SRAMs flipped in pairs with 200 um of rows west of it for the video input and its FIFO,
the logic (green) west and east of the column and in its channels, and the free rows (red) north and south.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan with the test that covers each fault is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes, pinout and spare-cell map are in
[doc/integration.rst](doc/integration.rst), [doc/pinout.rst](doc/pinout.rst) and
[doc/spare_cells.rst](doc/spare_cells.rst). Run records are in [runs/](runs/).

## Status

The design is not signed off. The targets table below comes from the fourth full pass
(runs/fourth_full_pass.rst), the last one that reached a complete sign-off run: `make signoff` from a clean clone
of commit de116ec (RTL of commit 8762c8e) built the layout and stopped in the closure stage (FLW-0967, fixed in
commit 2ff17f9). The closure stage of commit 2ff17f9, with the sizing that commit dc9a225 makes the default, was
then run on that layout, and the remaining steps were run by hand in `make signoff`'s order: `make final-gds`,
`make handoff`, one complete `signoff run --record` over the func, shift and capture modes at the slow, typical and
fast corners, and `make own-checks`. The verdict was SIGNOFF OPEN: every failure stands under a row of
signoff/pending (slack, electrical, clocks and the `tool:` routing row), and every own check passed. The pinout,
spare-cell table and layout picture come from the same database.

The fifth full pass (runs/fifth_full_pass.rst), `make signoff` from a clean clone of commit 1407abb, routed with
func setup at -0.475 ns at slow (against -1.011 ns in the fourth pass) and global route within 0.06 ns of the
routed figure. It stopped in the closure stage, whose judge found func setup at slow worse after the stage
(-1.068 ns): a buffer sized up for setup was rerouted with twice the wire. The stage run again without its
setup sizing failed its judge on seven figures, so the reroute of the changed nets loses what the repairs gain.
No sign-off run was made on this pass.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | fourth full pass |
| Missed pulses in that workload | 0 | 0 | fourth full pass |
| Bench on the RTL, and on the synthesized and final netlists (gatesim) | all pass | 16 of 16; gatesim 22 of 22, BIST run included | fourth full pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass (3 of 3, 2 of 2 items) | fourth full pass |
| Equivalence, crossings, structure | pass | pass | fourth full pass |
| Setup, func | 0 ns or better | -0.879 ns at slow (187 of 8,868 endpoints); +0.736 typical, +1.358 fast | fourth full pass |
| Hold, func | 0 ns or better | pass at every corner (+0.051 ns at fast) | fourth full pass |
| Setup and hold, shift and capture | 0 ns or better | setup passes; hold -0.036 ns in capture at fast (one endpoint), passes elsewhere | fourth full pass |
| Slew, capacitance, fanout | Liberty's and the SDC's | 6 slew misses at slow (`u_pad_clk/p2c` 1.381 ns against 1.2, SRAM inputs), 5 at typical, 6 at fast; capacitance and fanout pass | fourth full pass |
| Clock-pin slew at typical, port-register skew | 150 ps; 3% of the period in test modes | 199.2 ps on 4 of 7,093 pins; port skew passes | fourth full pass |
| Clock skew, clk rising edge at slow | aim 0.3 ns | 0.721 ns routed; 0.467 ns at fast; vid_clk 0.171, spi_sck 0.096 | own check, fourth full pass |
| Static IR drop at the workload's power | 1.6% | 0.54% on VDD (100.9 mW in all) | fourth full pass |
| Static IR drop at 1.25x that power; DC current density | at most 2%; under 70% of the LEF limit | 0.670%; 48.9% of the 70% on Metal1 | own check, fourth full pass |
| Decap | at least 4% of row area | 4.02% | own check, fourth full pass |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 136.4 um, 846 cells in 94 groups, 1.53% | own check, fourth full pass |
| Scan shift through every chain; no unknown control output after reset | no mismatch; none | 24 chains, 7,093 flops, 15,034 bits compared; 2,132 checks, none unknown | own check, fourth full pass |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | 0 router violations; no signal wire above Metal5 (own check) | fourth full pass |
| Antenna | clean | no net over the ratio | fourth full pass |
| DRC of the final GDS with pad ring, seal ring and fill | clean | clean | fourth full pass |
| LVS | clean | pass | fourth full pass |
| Power grid | connected | pass | fourth full pass |
| Die area | at most 6,769,035 um2 | 1827 x 3705 um, 6,769,035 um2; utilization 52.35% at the floorplan | own check, fourth full pass |
| Hand-off views | every view read | 16 checks pass | own check, fourth full pass |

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
eight loads with a balance of their branches and test clock taps, hold repair by mode and corner, routing on
Metal2 to Metal5 with antenna repair, and fill; design repair with 30% margins on slew and load; a closure stage
that sizes in place on extracted wires, repairs hold by mode, routes what changed and judges its result against
its input in every mode and corner; hold in func at every corner and in shift; capacitance and fanout; the
port-register skew in the test modes; antennas, DRC and LVS; the spare-cell reach; the hand-off views at three
corners with an own check of each.

Open, and why:

- `make signoff` has not run through from a clean checkout. The fourth pass stopped in the closure stage on a
  fault of the stage (fixed in commit 2ff17f9), the fifth on the stage's own judge: a cell sized in place was
  rerouted with twice its wire, and the stage must keep a resized cell's routes.
- Func setup at slow: -0.879 ns signed off in the fourth pass, `load_bank[0]` through the SRAM read-data select
  into the tile cache. The fifth pass, with estimates at each corner's capacitance (commit 0ce26e1), routed at
  -0.475 ns (tns -22.25) before the closure stage, against -1.011 ns in the fourth.
- Capture hold at fast, -0.036 ns on one endpoint (`vid_r[7]`) in the fourth pass. The fifth pass's closure
  stage, with its 0.12 ns margin, left hold at -0.046 ns in shift at fast and -0.002 ns in capture and func, in
  its judge's extraction.
- Slew: in the fourth pass the clk pad's core output (1.381 ns against 1.2) and five SRAM inputs on the BIST
  address and write bus. Three buffers from the pad to the tree's root (commit 1407abb) took the pad's output to
  0.200 ns at slow on the fifth pass's routed database. On that database the BIST address inputs of banks 2 to 6
  read up to 1.315 ns against 0.595, and the scan enables (SCE) of eight clock gates up to 3.28 ns against
  2.507, both worse than in the fourth pass; their cause is not yet found.
- Clock skew: 0.721 ns routed at slow in the fourth pass against the 0.3 ns aim. Four clock pins exceed 150 ps at
  typical (199 ps), on registers that the tree builder hung on upper-level nets up to 900 um from their buffer;
  commit 0ff3bed gives such registers a buffer of their own, which is not yet through a layout.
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
