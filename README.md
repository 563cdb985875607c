# Serenje-PXR

Serenje-PXR (`pxr_chip`) is a pico-projector controller for a MEMS laser-scanning display. It resamples an
848x480, 60 Hz RGB raster along the trajectory of a mirror whose fast axis is resonant (15.84 kHz, drawn in both
directions) and whose slow axis is a linear ramp locked to the input's vertical sync. For each laser pulse it computes
the source position, filters the 4x4 source pixels around it with a separable Catmull-Rom kernel and sends three
10-bit laser codes and a valid flag on a forwarded half-rate clock. Registers sit behind an SPI target, and a march
BIST tests the line buffer. The chip is one flat level in IHP SG13G2 at 137.5 MHz: an 89-pad ring, 14
RM_IHPSG13_1P_256x48 SRAMs and about 37,000 logic cells.

<img src="doc/figures/layout.png" width="200" alt="pxr_chip after routing: pad ring, the column of 14 SRAMs in the west half, logic and fill east of it">

*The routed chip of the second full pass (`make picture` on the closure stage's `6_final.odb`): the pad ring, the column of 14
SRAMs flipped in pairs in the west half of the core, the logic and fill cells around it. Wires are not drawn.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan with the test that covers each fault is in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The design is not signed off. The figures below come from the second full pass (runs/second_full_pass.rst):
`make signoff` with the layout flow of commit 0a2d3b2 and the closure stage of commit f62d028, RTL of commit 8762c8e,
and one complete `signoff run --record` over the func, shift and capture modes at the slow, typical and fast
corners, whose verdict was SIGNOFF FAIL. `make signoff` stopped once in the closure stage's routing (DRT-0352); the
routing session was fixed in f62d028 and the remaining steps ran in `make signoff`'s order from the repaired
databases. Every miss stands in signoff/pending. The closure stage made setup and slew worse than the routed
database it started from (the record gives the cause); its decap loss is fixed in the flow after that run and not
yet rebuilt.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | second full pass |
| Missed pulses in that workload | 0 | 0 | second full pass |
| Bench on the RTL, and on the synthesized and final netlists (gatesim) | all pass | 16 of 16; gatesim 22 of 22, BIST run included | second full pass |
| Coverage of the RTL by the bench | 90% of lines and of branches | 99.4% of lines, 98.7% of branches | second full pass |
| Mutants caught | 85% of all, 70% in control | 93% (28 of 30) and 80% (16 of 20) | second full pass |
| Equivalence, netlist against RTL, crossings, structure | pass | pass | second full pass |
| Setup, func | 0 ns or better | -8.932 ns slow, -3.679 typical, -1.155 fast (routed database before the closure stage: -1.99 ns, flow report) | second full pass |
| Hold, func | 0 ns or better | +0.035 ns (fast) | second full pass |
| Setup and hold, shift | 0 ns or better | setup +1.039 ns; hold -0.407 ns (36 endpoints at fast) | second full pass |
| Setup and hold, capture | 0 ns or better | setup +1.039 ns; hold -0.167 ns (7 endpoints at fast) | second full pass |
| Slew, capacitance, fanout | Liberty's and the SDC's | 685 slew, 113 capacitance, 1 fanout misses at slow | second full pass |
| Clock-pin slew at typical, port-register skew | 150 ps; 1.2 ns in test modes | 573 ps on 47 pins; 2.03 ns in shift and capture | second full pass |
| Clock skew, clk at slow | (reported) | 1.93 ns in func, 3.23 ns in shift | own check, second full pass |
| Static IR drop at the workload's power | 1.6% | 0.54% on VDD, 0.41% on VSS (97.5 mW) | second full pass |
| Static IR drop at 1.25x that power | at most 2% | 0.67% | own check, second full pass |
| DC current density at that load | under 70% of the LEF limit | 62.6% of the 70% on Metal1 | own check, second full pass |
| Decap | at least 4% of row area | 0.00% after the closure stage (4.10% in the first pass) | own check, second full pass |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 136.1 um, 846 cells in 94 groups, 1.56% | own check, second full pass |
| Scan shift through every chain, final netlist | no mismatch | 24 chains, 7,093 flops, no mismatch | own check, second full pass |
| No unknown control output after reset, final netlist | none | none in 2,132 checks | own check, second full pass |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | 0 router violations; no signal wire above Metal5 (own check) | second full pass |
| Antenna | clean | 7 nets over, worst ratio 213.86 against 200 | second full pass |
| DRC of the final GDS with pad ring, seal ring and fill | clean | 3 of 4 items; M2Fil.h in one 800 um window | second full pass |
| LVS | clean | pass | second full pass |
| Power grid | connected | pass | second full pass |
| Utilization at the floorplan | 52% | 52.35% (59.07% final) | own check, second full pass |

## RTL freeze

The RTL is frozen at commit 8762c8e: 38,011 logic cells in the synthesized netlist (49,127 cells with buffers and
ties, 7,093 registers). At 52% utilization it gives a die of 1827 x 3705 um, 6,769,035 um2, with a core of
1116 x 2994 um. Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the full-size RTL with the specification, interface, design review and reference model; the self-checking
bench, its coverage and mutants; the constraints for the func, shift and capture modes; a flow that runs from the
RTL to the merged GDS with the pad ring, the macro column, the power grid, scan, decap, spare cells, clock trees,
hold repair by mode and corner, routing on Metal2 to Metal5 with antenna repair, and fill cells; a closure stage on
the routed database whose routing converges (0 router violations); the seal ring and density fill of the final GDS;
the hand-off views (`make handoff`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC by mode); a
complete `make signoff` with LVS, grid, IR, power, equivalence, crossings and gatesim (BIST on the final netlist)
passing, and the own checks for scan shift, four-state reset, spare cells, utilization, signal layers, clock skew,
and IR drop and current density at 1.25x passing.

Open, and why:

- Setup in func and the slew and load misses: the closure stage's `repair_design` reads the extracted parasitics
  and has none for the nets that it creates or splits, so it strung loads up to 1.4 mm apart on single `buf_1`
  fanout buffers (969 fF, 6 ns edges), and setup fell from -1.99 ns to -8.93 ns. Giving those nets estimates beside
  the extracted ones stopped the tool (EST-0104). The clock gates' enables bind the rest of func setup, behind a
  clock skew of 1.9 ns between the gates' subtrees; `flow/clock_balance.tcl` balances it and is not yet taken.
- Hold in shift and capture (-0.41 and -0.17 ns), the clock-pin slew at typical (573 ps) and the port-register
  skew in the test modes (2.03 ns: registers on the vid_clk tree get clk through the test multiplexer).
- Decap: the closure stage took the fill cells out with `remove_fillers`, which took the decap cells too. The
  stage now removes only the fill cells; that change has run in a repair session (109,751 fill cells taken out, the
  decap kept) but not through routing and sign-off.
- Antenna on 7 nets (the closure stage's routing runs one antenna round) and one Metal2 coverage window in DRC.
- The routing check counts the 69 signal ports on the TopMetal2 bond pads as routing above Metal5. It stands as a
  `tool:` row in signoff/pending (tried again with signoff 1.6d), and scripts/check_signal_layers.py stands in.
- Mutant survivors that no port shows are listed in runs/mutants_1b18279.rst.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off checks that need only the sources (`lock`, `design`,
`bench`, `coverage`, `mutants`), the flow through global placement with its constraint, supply and floorplan checks and
`signoff run --early` on the placed database, and a four-state Icarus simulation of the synthesized netlist in which
no control output may be unknown after reset.

`make signoff` rebuilds everything from a clean checkout: the flow to the merged GDS (`make layout`), the closure
stage (`make eco`, which runs `make eco-repair` and then `make eco-route`), seal ring and fill (`make final-gds`), the hand-off views (`make handoff`), the sign-off command
on every mode and corner, and the own checks (`make own-checks`, summary in build/own/summary.tsv). It takes several
hours. Other targets: `make synth`, `make place`, `make report-groups`, `make laser-timing`, `make vectors`,
`make picture`.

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
