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

Figures come from the whole sign-off run `release`, made with `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of the release commit 69000ad, which ended in SIGNOFF PASS with the release bars, and
from the own scripts and hand-off read-backs of that run. Its layout is the one built since commit d326708:
the earlier whole runs `full3` and `clean1` (commit 524ca68, which wrote runs/signoff.csv) gave the same
figures. runs/09_release.rst has the report excerpts, and runs/07_timing_by_mode.rst the timing by mode,
corner and path group.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 120 MHz, 0.25 ns setup uncertainty, slow corner with 5% OCV | setup WNS +0.919 ns func slow, +1.145 typ, +1.266 fast; TNS 0 | sign-off slack; `make timing-modes` |
| lane clocks | 100 MHz, 0.30 ns | capture setup slack +0.954 ns (lane B) and +0.956 ns (lane A) at slow; hold +0.106 ns at fast | `make timing-modes` |
| ring clock | 25 MHz, 1 ns | setup slack +18.457 ns at slow; hold +0.140 ns (shift, fast) | `make timing-modes` |
| hold | 50 ps on every clock, fast corner too | hold WNS +0.057 ns (func, fast), +0.065 ns (shift, fast) | sign-off slack |
| shift mode | 25 MHz on every clock | setup WNS +2.778 ns (a reset pin's recovery, slow), hold +0.065 ns | sign-off slack; `make timing-modes` |
| lane input window | valid 1.75 ns either side of the forwarded edge | the capture flops need 0.496 ns setup (slow) and -0.058 ns hold (fast) at the pins; the Liberty models agree within 1.4 ps | `make check-lane-skew`, `make handoff` |
| lane skew | spread of pin-to-D less pin-to-CK within 0.4 ns per lane | 0.061 ns worst (lane A, slow), both modes; points +0.003 to +0.080 ns | `make check-lane-skew` |
| core clock tree | insertion within 2.7 ns, skew within 0.6 ns at slow | 2.161 ns, 0.331 ns over every sink with the SRAM clock pins; SRAM lead 0.250 ns | `make check-clock-tree` on sign-off's extraction |
| stream ports | outputs 3.7 ns, tready 4.2 ns | budget slack +2.862 ns on outputs and +1.089 ns on tready at slow; hold +0.222 and +0.132 ns at fast | hand-off read-back |
| ring ports | 16 ns | budget slack +18.457 ns at slow; hold +0.184 ns at fast | hand-off read-back |
| crossings and resets | at most 8.0 ns | crossings +4.913 ns, reset pins +6.749 ns (func, slow) | `make timing-modes` |
| capture to commit | within 14 core cycles | 12.20 cycles, 13.20 with a late synchronizer edge | `make check-latency` |
| lane rate | 100% of events binned | 100 | bench `workload` |
| readout | at most 65.6 cycles per pixel | 4,182 cycles for 64 pixels (65.3) | bench `workload` |
| cells | about 31,000 placed | 29,951 routed (18,776 without buffers and inverters) | sign-off placement |
| outline | die fixed at RTL freeze, 3,843,000 to 3,843,020 um2 | 2,479.68 x 1,549.80 um (1.6000:1), 3,843,008 um2 | sign-off goals |
| utilization | 52% | 50.6% placed, 52.0% routed | `make check-utilization`, route report |
| layers | Metal1 to TopMetal1, TopMetal2 left to the SoC | signals on Metal2 to TopMetal1; nothing on TopMetal2 | sign-off routing, `make check-floorplan` |
| static IR drop | within 3% per rail | 0.16% worst rail, from feed points every 100 um; 31.6 mW on the workload | sign-off ir, power |
| DRC and LVS | clean, no waiver | clean (main and extra rules; density not run) | sign-off drc, lvs |

## Status

The RTL is frozen at commit babe8f8; later RTL changes need a reason from a report, a review or a failing
test, and none was needed since. The outline was fixed then from the routed area at 52%.

Closed:
- Specification, interface, integration notes and the design review table (doc/).
- Reference model and case generator (model/, tests/cases/), full-size RTL (rtl/), testbench (tb/) with
  twelve runs that pass in Verilator and in the simulator; coverage reaches every line and branch.
- Constraints for both modes, synthesis, floorplan, scan, power grid, placement, clock trees, routing and GDS.
- Sign-off: the whole run `release` gives SIGNOFF PASS with the release bars (30 checks passed, lock and
  record included; frozen, rebuilt, levels and faults not applicable). runs/signoff.csv holds the figures.
- Own checks on the routed design: lane skew, clock tree, utilization, floorplan and scan rules, scan shift
  through all ten chains, latency, four-state reset, lane crossing race, timing by mode and corner.
- Hand-off views (`make handoff`): GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC for
  each mode and corner, lane skew reports, each read back against the layout.
- CI: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its gate,
  the equivalence check of the placed netlist, sign-off's early run, and the own checks on the RTL.

Open:
- DRC density rules were not checked at block level, and no metal fill is drawn. The SoC must fill over
  the block and run the density checks on the chip (doc/integration.rst, section Fill and density).
- Mutant survivors 20, 24 and 98 cannot be observed at the ports; the specification's Verification
  section gives the reason for each.
- The two-level gated clock leaves of runs/08_gated_clock_leaves.rst were not adopted, because clock power
  and clock pin slew rose.
- No test patterns were generated, so fault coverage is not known; a capture cycle with `scan_en` low and
  `test_mode` high is timed in neither mode.
- Metastability and real route delays at the crossings were not simulated.

## Release

Release 1.0 is commit 69000ad. A clean checkout of it ran `make signoff
SIGNOFF_FLAGS=--release` (the run `release`): SIGNOFF PASS with the release bars, every own check passed,
and `make handoff` built the views and read them back. Later commits change only records and notes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth/ |
| `make floorplan scan pdn place cts groute route gds` | the layout stages, each saving a database in build/flow/ |
| `make signoff` | every stage to GDS, the whole sign-off run (`SIGNOFF_FLAGS=--release` for a release), then the own checks and the hand-off views |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC and lane skew reports in build/handoff/, read back |
| `make timing-modes` | timing by mode, corner and path group, with the endpoints under each exception |
| `make bench` | the twelve testbench runs in the simulator |
| `make checks` | latency, four-state reset, lane crossing race, utilization, floorplan and scan rules, scan shift |
| `make check-lane-skew check-clock-tree` | lane skew and core clock tree on the routed design |
| `make check-place equiv` | placement gate and equivalence check of the placed netlist |
| `make check-faults check-place-faults equiv-faults handoff-faults timing-modes-faults` | each own check on its deliberate bad input |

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
