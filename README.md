# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column. A 120 MHz core maps each timestamp to one
of the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and increments
a 16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block streams every
pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. A 25 MHz register ring
configures it and reads its status, which counts each frame's saturated pixels, and one configuration bit
holds every pixel's windows. The block is one flat level, `vaduz_hist`, in IHP SG13G2.

![Routed design](doc/images/routed.png)

The eight SRAMs stand in two columns with their bank pipelines in the channels, and the spine holds
dispatch, the window table and the readout gather. Clusters of spare cells are spread over the logic, so
that a later fix can change the metal and via masks alone.

## Targets and results

Release 3.0's figures are from the run `rec30`, `make signoff` with `--record` on a clean checkout of
commit c41aa61, with its own checks, hand-off read-back and `make timing-modes` on the same build (run record
*Release 3.0: power recovery*). Release 2.1's are from the run `eco2` on commit 6b9f1cb and the release run
`release21` on e2b751c (run record *ECO 2: window hold, metal-only*).

| target | specification | release 2.1 | release 3.0 | source |
|---|---|---|---|---|
| core clock | 120 MHz, 0.25 ns setup uncertainty, slow corner with 5% OCV | setup WNS +0.900 ns func slow, +1.140 typ, +1.262 fast; TNS 0 | setup WNS +0.944 ns func slow, +1.140 typ, +1.262 fast; TNS 0 | sign-off slack, `make timing-modes` |
| lane clocks | 100 MHz, 0.30 ns | capture setup +0.946 ns (lane A), +0.949 ns (lane B) at slow; hold +0.088 ns at fast | capture setup +0.944 ns (lane A), +0.955 ns (lane B) at slow; hold +0.105 ns at fast | `make timing-modes` |
| ring clock | 25 MHz, 1 ns | setup +17.336 ns at slow; hold +0.146 ns (shift, fast) | setup +19.544 ns at slow; hold +0.126 ns (shift, fast) | `make timing-modes` |
| hold | 50 ps on every clock, fast corner too | +0.028 ns (func, fast, into an SRAM data pin), +0.088 ns (shift, fast) | +0.050 ns (func, fast, into an SRAM data pin), +0.068 ns (shift, fast) | sign-off slack |
| shift mode | 25 MHz on every clock | setup +3.356 ns (a reset pin's recovery, slow), hold +0.088 ns | setup +3.337 ns (a reset pin's recovery, slow), hold +0.068 ns | sign-off slack, `make timing-modes` |
| lane input window | valid 1.75 ns either side of the forwarded edge | setup 0.504 ns (slow) and hold -0.058 ns (fast) needed at the pins; models within 15 ps of the netlist | setup 0.506 ns (slow) and hold -0.059 ns (fast) needed at the pins; models within 15 ps of the netlist | `make check-lane-skew`, `make handoff` |
| lane skew | spread within 0.4 ns per lane | 0.069 ns worst (lane B, slow); points +0.004 to +0.086 ns | 0.072 ns worst (lane A, slow); points +0.004 to +0.089 ns | `make check-lane-skew` |
| core clock tree | insertion within 2.7 ns, skew within 0.6 ns at slow | 2.146 ns, 0.329 ns; SRAM lead 0.234 ns | 2.296 ns, 0.363 ns over every core sink with the 167 gates in; SRAM lead 0.293 ns | `make check-clock-tree` |
| clock pin slew | within 150 ps | 86.2 ps, at the `readout_hold` flop (typ) | 51.9 ps (typ) | sign-off clocks |
| stream ports | outputs 3.7 ns, tready 4.2 ns | +2.829 ns, +1.149 ns at slow; hold +0.193 and +0.157 ns at fast | +2.956 ns, +1.412 ns at slow | hand-off read-back |
| capture to commit | within 14 core cycles | 12.20 cycles, 13.20 with a late synchronizer edge | 12.20 cycles, 13.20 with a late synchronizer edge | `make check-latency` |
| lane rate | 100% of events binned | 100 | 100 | bench `workload` |
| readout | at most 65.6 cycles per pixel | 4,182 cycles for 64 pixels (65.3) | 4,182 cycles for 64 pixels (65.3) | bench `workload` |
| power | at most 28.5 mW on the workload | 31.7 mW | 18.55 mW (clock network 7.61 mW); binning 21.5 mW, readout 20.6 mW | sign-off power |
| static IR drop | within 3% per rail | 0.17% worst rail | 0.14% worst rail | sign-off ir |
| cells | about 31,000 placed | 31,213 routed (19,631 without buffers and inverters), 1,105 of them spares, 7 in use | 30,088 routed (19,168 without buffers and inverters), 1,105 of them spares | route report, sign-off frozen |
| spare cells | every site of the spine, channels and north strip within 200 um of a whole cluster | 1,098 spares held; 349.9 um at worst from the 62 whole clusters left by ECO 2 (reported) | 1,105 spares in 65 clusters; 195.5 um at worst from a whole cluster | `make check-spares` |
| outline | die fixed at RTL freeze, 3,843,000 to 3,843,020 um2 | 2,479.68 x 1,549.80 um, 3,843,008 um2; LEF outline and 116 pins equal release 2.0's | 2,479.68 x 1,549.80 um, 3,843,008 um2; LEF outline and 116 pins equal release 2.1's | sign-off goals, abstract comparison |
| utilization | 52% | 52.5% routed | 53.0% routed | `make check-utilization`, route report |
| scan chains | at most 800 flops on a core chain | 782 worst; 781 781 781 781 782 781 781 481 481 415 | 782 worst; 782 781 781 781 781 781 781 481 481 415 | `make check-scan` |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 | nothing on TopMetal2 | sign-off routing |
| DRC and LVS | clean, no waiver | clean (main and extra rules; density not run) | clean (main and extra rules; density not run) | sign-off drc, lvs |

## Building and checking

| command | what it does |
|---|---|
| `make` | synthesis into build/synth/ (the default goal); `make gds` runs every layout stage to the merged GDS in build/flow/ |
| `make signoff` | every stage to GDS, the whole sign-off run of `vaduz_hist`, then the own checks, the hand-off views and the abstract comparison; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC and lane skew reports in build/handoff/, each read back as a new user reads it |
| `make ci` | the test command that `.ci/run` calls: sign-off's function checks, the flow through placement with its gate and equivalence check, sign-off's early run and the own checks |

`NUM_THREADS` (default 8) sets the thread count. `make checks check-faults` runs the own checks and faults,
`make lockstep` compares the RTL with release 2.1's over the bench runs, and after a sign-off run
`make power-breakdown power-phases` splits its power by unit and by phase of the workload.

## Status

Closed:
- Release 3.0, release 2.1's function as a new base with 167 clock gates: SIGNOFF PASS with the release bars
  in the run `release30` on a clean checkout of 6e9845c, every own check included, at 18.55 mW on the
  workload against the goal of 28.5 mW and release 2.1's 31.71 mW.
- Equivalence with release 2.1 at the ports and SRAM pins, by a lockstep simulation of both RTLs over the
  twelve bench runs (`make lockstep`).

Open:
- The metal-only ECO stages stop on an antenna violation and repair neither hold nor slew with spare buffers.
- DRC density rules were not checked at block level, and no metal fill is drawn. The SoC must fill over the
  block (*Vaduz-HIST integration notes*, section Fill and density).
- Three mutant survivors of sign-off's draw cannot be observed at the ports, and a fourth is killed only by
  the own four-state reset check (*Vaduz-HIST specification*, section Mutant survivors).
- No test patterns were generated, so fault coverage is not known. A capture cycle with `scan_en` low and
  `test_mode` high is timed in neither mode.
- Metastability and real route delays at the crossings were not simulated.

## Tools

The project needs `signoff`, the sign-off command, and only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are
listed in [Tools](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the
latency and race harnesses, and Python 3 with NumPy runs the model and the check scripts.

## Releases

Main builds and signs off release 3.0 alone, as `vaduz_hist`. Releases 2.0 and 2.1 are rebuilt from their
commits, 97fc1e0 and e2b751c, and a checkout of each builds and signs off that release with `make signoff`.
The metal-only ECO stages (`scripts/eco_spares.py`, `flow/eco_edit.tcl`, `flow/eco_route.tcl`) stay for the
next metal-only fix, a patch of the RTL in eco/ applied to a copy of the sources. `make eco` runs the plan,
edit, route and GDS stages on the release's rebuilt routed database, checked against the release's
base-layer table in doc/masks/. The history and the stages are in [Vaduz-HIST releases](doc/releases.rst).
