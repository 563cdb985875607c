# Serenje-PXR

Serenje-PXR (`pxr_chip`) is a pico-projector controller for a MEMS laser-scanning display. It resamples an
848x480, 60 Hz RGB raster along the trajectory of a mirror whose fast axis is resonant (15.84 kHz, drawn in both
directions) and whose slow axis is a linear ramp locked to the input's vertical sync. For each laser pulse it computes
the source position, filters the 4x4 source pixels around it with a separable Catmull-Rom kernel and sends three
10-bit laser codes and a valid flag on a forwarded half-rate clock. Registers sit behind an SPI target, and a march
BIST tests the line buffer. The chip is one flat level in IHP SG13G2 at 137.5 MHz: an 89-pad ring, 14
RM_IHPSG13_1P_256x48 SRAMs and about 37,000 logic cells.

<img src="doc/figures/layout.png" width="200" alt="pxr_chip after routing: pad ring, the column of 14 SRAMs in the west half, logic and fill east of it">

*The routed chip of the first full pass (`make picture` on its `6_final.odb`): the pad ring, the column of 14
SRAMs flipped in pairs in the west half of the core, the logic and fill cells around it. Wires are not drawn.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan with the test that covers each fault is in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The design is not signed off. The figures below come from the first full pass (runs/first_full_pass.rst): the flow
of commit 573da7b with the differences that record lists, RTL of commit 8762c8e, and one complete
`signoff run --record` over the func, shift and capture modes at the slow, typical and fast corners, whose verdict
was SIGNOFF FAIL. Every miss stands in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | first full pass |
| Missed pulses in that workload | 0 | 0 | first full pass |
| Bench on the RTL, and on the synthesized and final netlists (gatesim) | all pass | 16 of 16; gatesim 22 of 22, BIST run included | first full pass |
| Coverage of the RTL by the bench | 90% of lines and of branches | 99.4% of lines, 98.7% of branches | first full pass |
| Mutants caught | 26 of 30, 14 of 20 in control | 93% and 80% | first full pass |
| Equivalence, netlist against RTL, crossings, structure | pass | pass | first full pass |
| Setup, func, slow corner | 0 ns or better | -3.083 ns (typical +0.455, fast +1.148) | first full pass |
| Hold, func | 0 ns or better | +0.047 ns (fast) | first full pass |
| Setup and hold, shift | 0 ns or better | setup +1.439 ns; hold -0.218 ns (25 endpoints at fast) | first full pass |
| Setup and hold, capture | 0 ns or better | setup +1.439 ns; hold -0.116 ns (1 endpoint) | first full pass |
| Slew, capacitance, fanout | Liberty's and the SDC's | 291 slew, 82 capacitance, 1 fanout misses at slow | first full pass |
| Clock-pin slew at typical, port-register skew | 150 ps; 1.2 ns in test modes | 537 ps on 35 pins; 2.09 ns in shift and capture | first full pass |
| Static IR drop at 1.25x workload power | at most 2% | not measured on the database (supply pins of spare cells unconnected) | first full pass |
| DC current density at that load | under 70% of the LEF limit | not measured on the database, as above | first full pass |
| Decap | at least 4% of row area | 4.10% | own check, first full pass |
| Spare-cell groups | within 150 um of every flop, about 1.5% | 136.4 um, 846 cells in 94 groups, 1.58% | own check, first full pass |
| Scan shift through every chain, final netlist | no mismatch | 24 chains, 7,093 flops, no mismatch | own check, first full pass |
| No unknown control output after reset, final netlist | none | none in 2,132 checks | own check, first full pass |
| Routing on Metal1 to Metal5, detailed-route DRC | clean | 0 router violations; no signal wire above Metal5 (own check) | first full pass |
| Antenna | clean | pass | first full pass |
| PDK fill density | kit's rules | pass; Metal2 37.1% with the finer Metal2 fill (30.6% in the full run) | `signoff --only drc` on the first full pass's GDS, refilled at 573da7b |
| DRC of the final GDS with pad ring, seal ring and fill | clean | pass, 3 of 3 items (the full run failed on Metal2 density only) | same |
| LVS | clean | pass | first full pass |
| Utilization at the floorplan | 52% | 52.35% | first full pass |

## RTL freeze

The RTL is frozen at commit 8762c8e: 38,011 logic cells in the synthesized netlist (49,127 cells with buffers and
ties, 7,093 registers). At 52% utilization it gives a die of 1827 x 3705 um, 6,769,035 um2, with a core of
1116 x 2994 um. Later RTL changes need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the full-size RTL with the specification, interface, design review and reference model; the self-checking
bench, its coverage and mutants; the constraints for the func, shift and capture modes; a flow that runs from the
RTL to the merged GDS with the pad ring, the macro column, the power grid, scan, decap, spare cells, clock trees,
hold repair by mode and corner, routing on Metal2 to Metal5 with antenna repair, and fill cells; the seal ring and
density fill of the final GDS; a complete sign-off run on it, with LVS, antenna, equivalence, crossings, gatesim
(BIST on the final netlist) and the own checks for scan shift, four-state reset, decap, spare cells, utilization and
clock skew passing.

Open, and why:

- Setup in func (-3.083 ns) and the slew, capacitance and fanout misses behind it, hold in shift and capture, the
  clock-pin slew at typical and the port-register skew in the test modes. The closure stage `make eco` repairs them
  on the routed database (its repair sessions reached -0.13 ns func setup and positive hold in every mode), but its
  first detailed routing stopped improving at 135 to 231 violations and was stopped. The clock skew (1.4 ns at slow,
  between the clock gates' subtrees) is the main cause of the setup misses; `flow/clock_balance.tcl` balances it
  and is not yet taken.
- The supply pins of the spare and delay cells were left unconnected in this run, so the grid check failed and the
  IR check could not run; the flow now connects them, and IR drop and current density at 1.25x still need a run.
- The routing check counts the 69 signal ports on the TopMetal2 bond pads as routing above Metal5. It stands as a
  `tool:` row in signoff/pending, and scripts/check_signal_layers.py stands in for it.
- `make handoff` (LEF, Liberty per corner, netlist, SPEF, SDC, GDS) has not been run.
- Mutant survivors that no port shows are listed in runs/mutants_1b18279.rst.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off checks that need only the sources (`lock`, `design`,
`bench`, `coverage`, `mutants`), the flow through global placement with its constraint, supply and floorplan checks and
`signoff run --early` on the placed database, and a four-state Icarus simulation of the synthesized netlist in which
no control output may be unknown after reset.

`make signoff` rebuilds everything from a clean checkout: the flow to the merged GDS (`make layout`), the closure
stage (`make eco`), seal ring and fill (`make final-gds`), the hand-off views (`make handoff`), the sign-off command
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
