# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column; a 120 MHz core maps each timestamp to
one of the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and
increments a 16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block
streams every pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. It is
one flat level, `vaduz_hist`, in IHP SG13G2. Release 1.1 adds a count of saturated pixels to the status
that the register ring reads, so that the receiver's exposure control can lower the laser power when
returns pile up.

![Routed design](doc/images/routed.png)

The routed design: the eight SRAMs in two columns with their bank pipelines in the channels, dispatch,
the window table and the readout gather in the spine, the lane front ends under their north pins, and the
TopMetal1 supply stripes. Release 1.1's ECO added the cells marked below, in the readout's spine and
beside the status crossing.

![Cells added by ECO 1](doc/images/eco1_cells.png)

## Releases

| release | commit | what it holds | signed off by |
|---|---|---|---|
| 1.0 | 69000ad | the block as specified | run `release`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS |
| 1.1 | 8f7c0b2 | ECO 1: `saturated_pixels` in status bits 199:193, as a functional ECO on release 1.0's routed database | run `release11`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS for `vaduz_hist` (30 passed) and `vaduz_hist_eco1` (31 passed) |

Release 1.0's RTL, testbench, cases and constraints are locked, and `make` still builds its layout
unchanged. Release 1.1 is built from the same checkout: the patches in eco/ make its sources under
build/eco/src, and the ECO stages patch release 1.0's routed database (runs/10_eco1.rst). Later commits
after a release change only records and notes.

## Targets and results

Release 1.0's figures come from the run `release` on commit 69000ad (runs/09_release.rst), and release
1.1's from the run `release11` on commit 8f7c0b2 (runs/10_eco1.rst), each with its own checks and
hand-off read-backs. `release11` gave release 1.0's figures again, and release 1.1's equal those of the
earlier whole run `eco1` (commit 7e79885), which wrote them to runs/signoff.csv and also ran the kit's
extra DRC rules on the ECO layout. runs/07_timing_by_mode.rst has release 1.0's timing by mode, corner and path
group.

| target | specification | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| core clock | 120 MHz, 0.25 ns setup uncertainty, slow corner with 5% OCV | setup WNS +0.919 ns func slow, +1.145 typ, +1.266 fast; TNS 0 | +0.919 ns func slow, +1.145 typ, +1.266 fast; TNS 0 | sign-off slack; `make timing-modes` |
| lane clocks | 100 MHz, 0.30 ns | capture setup +0.954 ns (lane B), +0.956 ns (lane A) at slow; hold +0.106 ns at fast | the same: the lanes are untouched | `make timing-modes` |
| ring clock | 25 MHz, 1 ns | setup +18.457 ns at slow; hold +0.140 ns (shift, fast) | setup +17.844 ns at slow; hold +0.140 ns (shift, fast) | `make timing-modes` |
| hold | 50 ps on every clock, fast corner too | +0.057 ns (func, fast), +0.065 ns (shift, fast) | +0.057 ns (func, fast), +0.066 ns (shift, fast) | sign-off slack |
| shift mode | 25 MHz on every clock | setup +2.778 ns (a reset pin's recovery, slow), hold +0.065 ns | setup +2.774 ns, hold +0.066 ns | sign-off slack; `make timing-modes` |
| lane input window | valid 1.75 ns either side of the forwarded edge | setup 0.496 ns (slow) and hold -0.058 ns (fast) needed at the pins; models within 1.4 ps | the same | `make check-lane-skew`, `make handoff` |
| lane skew | spread within 0.4 ns per lane | 0.061 ns worst (lane A, slow); points +0.003 to +0.080 ns | the same | `make check-lane-skew` |
| core clock tree | insertion within 2.7 ns, skew within 0.6 ns at slow | 2.161 ns, 0.331 ns; SRAM lead 0.250 ns | 2.161 ns, 0.331 ns; SRAM lead 0.251 ns | `make check-clock-tree` |
| stream ports | outputs 3.7 ns, tready 4.2 ns | budget slack +2.862 ns (outputs), +1.089 ns (tready) at slow; hold +0.222 and +0.132 ns at fast | +2.855 ns, +1.088 ns; hold +0.221 and +0.133 ns | hand-off read-back |
| capture to commit | within 14 core cycles | 12.20 cycles, 13.20 with a late synchronizer edge | the same | `make check-latency` |
| lane rate | 100% of events binned | 100 | 100 | bench `workload` |
| readout | at most 65.6 cycles per pixel | 4,182 cycles for 64 pixels (65.3) | the same | bench `workload` |
| cells | about 31,000 placed | 29,951 routed (18,776 without buffers and inverters) | 30,098 routed (18,876); the ECO added 161 and removed 14 | route report, sign-off frozen |
| ECO size | at most 400 cells added, no release cell moved | | 161 added, 0 moved, 0 resized | sign-off goals |
| outline | die fixed at RTL freeze, 3,843,000 to 3,843,020 um2 | 2,479.68 x 1,549.80 um, 3,843,008 um2 | the same; the LEF's outline and 116 pins equal release 1.0's | sign-off goals, `make eco-abstract` |
| utilization | 52% | 50.6% placed, 52.0% routed | 52.1% routed | `make check-utilization`, route report |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 | the same | sign-off routing |
| static IR drop | within 3% per rail | 0.16% worst rail; 31.6 mW on the workload | 0.16% worst rail; 31.8 mW on the workload | sign-off ir, power |
| DRC and LVS | clean, no waiver | clean (main and extra rules; density not run) | clean (main and extra rules in run `eco1`; density not run) | sign-off drc, lvs |

## Status

Closed for both releases:
- Specification, interface, integration notes and the design review table (doc/), with release 1.1's
  status field, its review rows E1 to E4 and what changed for the SoC.
- Reference model and case generator, full-size RTL and testbench with twelve runs; release 1.1's
  model, bench and RTL changes are patches in eco/. Coverage reaches every line and branch of each.
- Constraints for both modes, synthesis, floorplan, scan, power grid, placement, clock trees, routing and
  GDS; for release 1.1 the ECO plan, edit, repair and route stages.
- Sign-off: SIGNOFF PASS with the release bars for `vaduz_hist` (runs `release` and `release11`) and
  `vaduz_hist_eco1` (run `release11`, 31 passed, lock and record included); runs/signoff.csv holds both
  configurations' figures.
- Own checks on both routed designs: lane skew, clock tree, utilization, floorplan and scan rules, scan
  shift through all ten chains, latency, four-state reset, lane crossing race; timing by mode and corner.
- Hand-off views of both releases (`make handoff`, and the same on the ECO layout), each read back.
- CI: sign-off's function checks of both configurations, the ECO plan and its fault, the flow through
  placement with its gate, the equivalence check of the placed netlist, sign-off's early run, and the own
  checks on the RTL.

Open for both releases:
- DRC density rules were not checked at block level, and no metal fill is drawn. The SoC must fill over
  the block and run the density checks on the chip (doc/integration.rst, section Fill and density).
- Mutant survivors 20, 24 and 98 cannot be observed at the ports; the specification's Verification
  section gives the reason for each.
- No test patterns were generated, so fault coverage is not known; a capture cycle with `scan_en` low and
  `test_mode` high is timed in neither mode.
- Metastability and real route delays at the crossings were not simulated.
- With the release bars sign-off runs DRC without the kit's extra rules at this size; they ran and passed
  in the runs `clean1` (release 1.0) and `eco1` (release 1.1).

Open for release 1.1 alone:
- The field's load edge is checked by an assertion in the readout, since the ports show a late load only
  when a status snapshot falls on that cycle.
- The ECO's hold repair runs on the release's own extraction with the new nets at pin loads; sign-off's
  extraction of the routed ECO is what judges it.

The two-level gated clock leaves of runs/08_gated_clock_leaves.rst were not adopted, because clock power
and clock pin slew rose.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth/ |
| `make floorplan scan pdn place cts groute route gds` | the layout stages, each saving a database in build/flow/ |
| `make signoff` | every stage to GDS for both releases, the whole sign-off run of each (`SIGNOFF_FLAGS=--release` for a release), then the own checks and the hand-off views of each |
| `make eco-sources eco-synth eco-plan eco-edit eco-repair eco-route eco-gds` | release 1.1's patched sources, synthesis and ECO stages, in build/eco/ |
| `make eco-checks` | the own checks and hand-off on the ECO layout, its abstract against release 1.0's, and the ECO faults |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC and lane skew reports in build/handoff/, read back |
| `make timing-modes` | timing by mode, corner and path group, with the endpoints under each exception |
| `make bench` | the twelve testbench runs in the simulator |
| `make checks` | latency, four-state reset, lane crossing race, utilization, floorplan and scan rules, scan shift |
| `make check-lane-skew check-clock-tree` | lane skew and core clock tree on the routed design |
| `make check-place equiv` | placement gate and equivalence check of the placed netlist |
| `make check-faults check-place-faults equiv-faults handoff-faults timing-modes-faults` | each own check on its deliberate bad input |

Each stage is redone when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Tools

The project needs `signoff`, the sign-off command, which judges release 1.0 from `signoff/vaduz_hist.toml`
and release 1.1 from `signoff/vaduz_hist_eco1.toml`;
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
| signoff/ | sign-off configurations of both releases, the specification's limits and the supply feed points |
| eco/ | release 1.1's RTL, bench and model patches and its design description |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
| tools/ | tool-specific scripts, command lines and versions |
