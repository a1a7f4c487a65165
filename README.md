# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column; a 120 MHz core maps each timestamp to
one of the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and
increments a 16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block
streams every pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. It is
one flat level, `vaduz_hist`, in IHP SG13G2.

![Routed design](doc/images/routed.png)

The routed design: the eight SRAMs in two columns with their bank pipelines in the channels, dispatch,
the window table and the readout gather in the spine, the lane front ends under their north pins, and the
TopMetal1 supply stripes.

## Targets and results

Figures come from the whole sign-off run `full3` on the layout built from commit d326708, which ended in
SIGNOFF PASS, and from the own scripts on that layout. runs/06_outline_and_signoff.rst has the report excerpts.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 120 MHz, 0.25 ns setup uncertainty, slow corner with 5% OCV | setup WNS +0.919 ns (func, slow, extracted) | sign-off slack |
| lane clocks | 100 MHz, 0.30 ns | lane capture setup slack about 0.95 ns | sign-off slack, lane skew script |
| ring clock | 25 MHz, 1 ns | met | sign-off slack |
| hold | 50 ps on every clock, fast corner too | hold WNS +0.057 ns (func, fast) | sign-off slack |
| lane input window | valid 1.75 ns either side of the forwarded edge | the capture flops need 0.500 ns setup and -0.058 ns hold at the pins | `make check-lane-skew` |
| lane skew | spread of pin-to-D less pin-to-CK within 0.4 ns per lane | 0.060 ns worst (lane B, slow); points +0.004 to +0.084 ns | `make check-lane-skew` |
| core clock tree | insertion within 2.7 ns, skew within 0.6 ns at slow | 2.072 ns, 0.322 ns over every sink with the SRAM clock pins; SRAM lead 0.248 ns | `make check-clock-tree` |
| stream and ring ports | outputs 3.7 ns, tready 4.2 ns, ring 16 ns | met against the mean clock arrival | sign-off sdc, slack |
| capture to commit | within 14 core cycles | 12.20 cycles, 13.20 with a late synchronizer edge | `make check-latency` |
| lane rate | 100% of events binned | 100 | bench `workload` |
| readout | at most 65.6 cycles per pixel | 4,182 cycles for 64 pixels (65.3) | bench `workload` |
| cells | about 31,000 placed | 29,951 routed (18,776 without buffers and inverters) | sign-off placement |
| utilization and outline | 52%, 1.6:1 die, fixed at RTL freeze | 52.0% routed; die 2,479.68 x 1,549.80 um (1.6000:1) | `make route`, `make check-utilization` |
| layers | Metal1 to TopMetal1, TopMetal2 left to the SoC | signals on Metal2 to TopMetal1; nothing on TopMetal2 | sign-off routing, `make check-floorplan` |
| static IR drop | within 3% per rail | 0.16% worst rail, from feed points every 100 um; 31.6 mW on the workload | sign-off ir, power |

## Status

The RTL is frozen at commit babe8f8; later RTL changes need a reason from a report, a review or a failing
test. The outline was fixed then from the routed area at 52%.

Closed:
- Specification, interface, integration notes and the design review table (doc/).
- Reference model and case generator (model/, tests/cases/), full-size RTL (rtl/), testbench (tb/) with
  twelve runs that pass in Verilator and in the simulator.
- Constraints for both modes, synthesis, floorplan, scan, power grid, placement, clock trees, routing and GDS.
- Sign-off: the whole run `full3` gives SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and
  record not applicable), and runs/signoff.csv holds its figures.
- Own checks on the routed design: lane skew, clock tree, utilization, floorplan and scan rules, scan shift
  through all ten chains, latency, four-state reset, lane crossing race; hand-off views (`make handoff`).
- CI: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its gate,
  the equivalence check of the placed netlist, sign-off's early run, and the own checks on the RTL.

Open:
- DRC density rules were not checked (no density setting), and metal fill is not drawn.
- Mutant survivors 20, 24 and 98 are shown unobservable at the outputs; 20 is a dead term in dispatch.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth/ |
| `make floorplan scan pdn place cts groute route gds` | the layout stages, each saving a database in build/flow/ |
| `make signoff` | every stage to GDS, the whole sign-off run, then the own checks and the hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC and lane skew reports in build/handoff/ |
| `make bench` | the twelve testbench runs in the simulator |
| `make checks` | latency, four-state reset, lane crossing race, utilization, floorplan and scan rules, scan shift |
| `make check-lane-skew check-clock-tree` | lane skew and core clock tree on the routed design |
| `make check-place equiv` | placement gate and equivalence check of the placed netlist |
| `make check-faults check-place-faults equiv-faults handoff-faults` | each own check on its deliberate bad input |

Each stage is redone when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Tools

The project needs `signoff`, the sign-off command, which judges the design from `signoff/vaduz_hist.toml`;
only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD draws the
pictures and writes nothing else, KLayout merges the GDS, Verilator runs the latency and race harnesses, and
Python 3 runs the model and the check scripts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, its file list and the clock gate's simulation model |
| model/ | reference model and case generator |
| tests/ | generated cases, harnesses of the own checks, deliberate faults |
| constraints/ | SDC of the func and shift modes |
| flow/ | layout stages in OpenROAD's commands |
| scripts/ | own checks, the feed point generator and the CI script |
| signoff/ | sign-off configuration, the specification's limits and the supply feed points |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
| tools/ | tool-specific scripts, command lines and versions |
