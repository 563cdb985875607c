# Serenje-PXR

Serenje-PXR (`pxr_chip`) is a pico-projector controller for a MEMS laser-scanning display. It resamples an
848x480, 60 Hz RGB raster along the trajectory of a mirror whose fast axis is resonant (15.84 kHz, drawn in both
directions) and whose slow axis is a linear ramp locked to the input's vertical sync. For each laser pulse it computes
the source position, filters the 4x4 source pixels around it with a separable Catmull-Rom kernel and sends three
10-bit laser codes and a valid flag on a forwarded half-rate clock. Registers sit behind an SPI target, and a march
BIST tests the line buffer. The chip is one flat level in IHP SG13G2 at 137.5 MHz: an 89-pad ring, 14
RM_IHPSG13_1P_256x48 SRAMs and about 37,000 logic cells.

<img src="doc/figures/placement.png" width="200" alt="pxr_chip after global placement: pad ring, the column of 14 SRAMs in the west half, logic east of it">

*The chip after global placement at commit 1b18279 (`make picture`): the pad ring, the column of 14 SRAMs
flipped in pairs in the west half of the core, the logic east of it.*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan with the test that covers each fault is in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

Figures from the runs named, at the commit given. A target is closed only when its figure is met on the final layout;
until routing, sign-off and the final GDS exist, most targets below are open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench throughput, Nyquist checkerboard with continuous writes | at least 500 samples per 1000 clocks | 500 | `signoff --only bench`, workload run, 1b18279 |
| Missed pulses in that workload | 0 | 0 | same |
| Bench runs pass on the RTL | all | 16 of 16 items | CI rehearsal, 1b18279 |
| Coverage of the RTL by the bench | 90% of lines and of branches | 99.4% of lines, 98.7% of branches | `signoff --only coverage`, 1b18279 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93%), 16 of 20 in control (80%) | CI rehearsal, 1b18279 |
| Latency phase_q to laser-code register | at most 18 clocks | 18, checked by an RTL assertion in every run | bench, 1b18279 |
| Logic cells (plan estimate 33,000), LANES = 2 | nearest of LANES 2 to 4 | 36,863 (3: 40,390; 4: 44,568) | runs/lane_count.rst, ce15871 |
| Utilization at the floorplan | 52% | 52.35% | CI rehearsal, 1b18279 |
| Die outline | from the pad rows and 52% | 1826 x 3705 um (core 1116 x 2994 um) | CI rehearsal, 1b18279 |
| Placed clk WNS, slow corner, scan, clock gates, 5% OCV, 3% uncertainty | no worse than -0.36 ns | -0.028 ns after placement repair (-0.370 ns at global placement) | runs/placement_1b18279.rst, 1b18279 |
| Constraints: every endpoint constrained, no unmatched name, SDC against the limits | pass | pass (`signoff --early`: constrained, sdc, exceptions) | CI rehearsal, 1b18279 |
| No unknown control output after reset (four-state, synthesized netlist) | none | none in 2,132 checks | CI rehearsal, 1b18279 |
| Decap room | at least 4% of row area | 4.04% reserved before placement (not yet inserted) | runs/first_placement.rst, 3738c7f |
| Spare-cell reach | 150 um from every flop | 135 um to a reserved site (cells not yet placed) | runs/spare_reach.rst, 3738c7f |
| Setup and hold closed in both modes | met | not run (no clock tree or routing yet) | - |
| Static IR drop at 1.25x workload power | at most 2% | not run | - |
| DC current density | under 70% of the LEF limit | not run | - |
| PDK fill, antenna, DRC, LVS on the final GDS | clean | not run (no GDS yet) | - |
| BIST on the final netlist | passes | passes in RTL (bench run bist); netlist not run | - |


## What is closed and what is open

Closed: the full-size RTL of every unit in the plan's table, with 14 SRAM banks, at `LANES = 2`; the
specification, interface and design review; the bit-accurate reference model with its vectors; the self-checking
top-level bench (11 runs, all passing on the RTL, mutants caught as in the table); the constraints for the func and
shift modes; the flow through placement with the pad ring, the macro column, the power grid, scan flops and
stitching, decap and spare-cell room; and placed timing within 5% of the period at the slow corner.

Open, and why:

- Nothing after placement is part of the flow yet: clock trees, routing, fill, seal ring, GDS and a full
  `make signoff`. A trial of the stock clock-tree and global-route steps (runs/first_cts_trial.rst) missed setup by
  0.161 ns and hold by up to 4.9 ns on the laser outputs, with no routing overflow. So
  setup and hold in both modes, IR drop, current density, antenna, DRC, LVS, the scan shift simulation and BIST on
  the final netlist are not measured, and the design is not signed off.
- The scan capture mode (test_mode = 1, scan_en = 0) is not timed yet. The specification asks for it at both corners
  with hold repair; it is to join the sign-off runs of the full layout.
- Hold in the shift mode is not repaired by the flow yet; the flow repairs the func mode.
- Mutant survivors that no port shows: an idle SRAM address change, cache tags before the first fill, BIST
  operations in a fault-free macro and bit 12 of MISSED_COUNT (which needs 4,096 missed pulses). They are listed in
  runs/mutants_1b18279.rst.
- After placement repair the horizontal filter's multiply misses by 0.028 ns and the vertical lanes keep 0.05 ns;
  the clock tree and routing stages will need repair there.
- Known limits, stated in the interface and specification: the chip locks only to mirror periods of 8,192 clocks
  or more, and at the switch to a stand-in row one sample can mix the two rows.


## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off checks that need only the sources (`lock`, `design`,
`bench`, `coverage`, `mutants`), the flow through global placement with its constraint, supply and floorplan checks and
`signoff run --early` on the placed database, and a four-state Icarus simulation of the synthesized netlist in which
no control output may be unknown after reset. Other targets: `make synth`, `make place`, `make place-repair`,
`make report-groups`, `make vectors`, `make picture`.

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
| flow/ | ORFS configuration, SDC files by mode, flow hooks |
| scripts/ | floorplan check, layout picture, table generators |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
