# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column; a 120 MHz core maps each timestamp to
one of the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and
increments a 16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block
streams every pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. It is
one flat level, `vaduz_hist`, in IHP SG13G2.

![Placed design](doc/images/placed.png)

The picture is the placed design of commit a96bf0f: the eight SRAMs in two columns with their bank
pipelines in the channels, the lane front ends under their north pins, and the TopMetal1 supply stripes.

## Targets and results

Figures are from the runs named; "not run" means the design has not reached that check yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz, 0.25 ns setup uncertainty, slow corner with 5% OCV | placed: setup WNS +0.75 ns; after the clock trees +0.89 ns (estimated wires) | `make place` at d1d64f9, `make cts` at a5f3aec |
| lane clocks | 100 MHz, 0.30 ns | placed: capture flops +0.97 ns | `make place` at b92f500 |
| ring clock | 25 MHz, 1 ns | placed: +5.65 ns | `make place` at b92f500 |
| hold | 50 ps on every clock, fast corner too | after the clock trees: +0.10 ns at the fast corner (estimated wires) | `make cts` at a5f3aec |
| lane skew | spread of pin-to-D less pin-to-CK within 0.4 ns per lane | 0.051 ns (lane A), 0.048 ns (lane B) at slow, estimated wires | `make cts` at a5f3aec |
| core clock tree | insertion within 2.7 ns, skew within 0.6 ns | 2.49 ns, 0.34 ns at slow, SRAM clock pins included, estimated wires | `make cts` at a5f3aec |
| stream and ring ports | outputs 3.7 ns, tready 4.2 ns, ring 16 ns | in the constraints; sign-off timing not run | |
| capture to commit | within 14 core cycles | 12.20 cycles, 13.20 with a late synchronizer edge | `make check-latency` at 1bcbf67 |
| lane rate | 100% of events binned | 100 | bench `workload` |
| readout | at most 65.6 cycles per pixel | 4,182 cycles for 64 pixels (65.3) | bench `workload` |
| cells | about 31,000 placed | 30,330 placed, 31,984 after the clock trees | `make place`, `make cts` |
| utilization and outline | 52%, 1.6:1 die | 53.8% placed, die 2,419.20 x 1,512.00 um (1.6000:1) | `make check-utilization` at 6d7e92b |
| layers and IR drop | Metal1 to TopMetal1, static drop within 3% per rail | not routed yet | |

## Status

Closed:
- Specification, interface, integration notes and the design review table (doc/).
- Reference model and case generator (model/, tests/cases/), full-size RTL (rtl/), testbench (tb/) with twelve runs.
- Constraints for both modes (constraints/), synthesis, floorplan, scan, power grid and placement (flow/), clock trees.
- CI: sign-off's lock, design and bench checks, the flow through placement with its gate, the equivalence check of
  the placed netlist, sign-off's early run on the placed design, and the project's own checks.

Open:
- Routing, GDS, extracted timing and the whole sign-off run.
- Coverage and mutants are measured but not yet in CI.
- RTL freeze and the fixed outline.

The design is not signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth/ |
| `make floorplan scan pdn place` | the layout stages through placement, each saving a database in build/flow/ |
| `make cts` | clock trees and post-tree repair |
| `make check-place` | placement gate: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies |
| `make equiv` | equivalence check of the placed netlist against the RTL |
| `make checks` | the project's own checks: latency, four-state reset, utilization, floorplan and scan rules, scan shift |
| `make check-faults check-place-faults equiv-faults` | each own check on its deliberate bad input |

Each stage is redone when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Tools

The project needs `signoff`, the sign-off command, which judges the design from `signoff/vaduz_hist.toml`;
only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD draws the
pictures, Verilator runs the latency check, and Python 3 runs the model and the check scripts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and its file list |
| model/ | reference model and case generator |
| tests/ | generated cases, harnesses of the own checks, deliberate faults |
| constraints/ | SDC of the func and shift modes |
| flow/ | layout stages in OpenROAD's commands |
| scripts/ | own checks and the CI script |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
| tools/ | tool-specific scripts, command lines and versions |
