# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column. The core maps each timestamp to one of
the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and increments a
16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block streams every
pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. A 25 MHz register ring
configures it and reads its status. The block is one flat level in IHP SG13G2, and one layout is signed off
at two grades: `vaduz_hist` with the core at 120 MHz, and `vaduz_hist_133` at 133 MHz.

![Routed design](doc/images/routed.png)

The eight SRAMs stand in two columns with their bank pipelines in the channels, and the spine holds
dispatch, the window table and the readout gather. Clusters of spare cells are spread over the logic, so
that a later fix can change the metal and via masks alone.

## Targets and results

Release 4.0 is commit a701404, signed off by the release run `release40` (`make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of a701404: both levels with the release bars and every own
check). Its figures are from that run and from the run `rec40`, the whole sign-off runs of both levels with
`--record` on a clean checkout of commit a81b083, whose layout and figures are the same (run record
*Release 4.0: 133 MHz grade*). Release 3.0's are from the run `rec30` on commit c41aa61. Core-clock figures of the
133 MHz grade are against its own limits (7.5 ns, bounds of 7.0 ns); the rest are the same at both grades.

| target | specification | release 3.0 | release 4.0, 120 MHz | release 4.0, 133 MHz | source |
|---|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (133 MHz grade: 7.5 ns), 0.25 ns uncertainty | setup WNS +0.944 ns, TNS 0 | +0.935 ns (a lane capture path), core_clk +1.126 ns | +0.294 ns (SRAM read), TNS 0 | sign-off slack, `make timing-modes` |
| lane clocks | 100 MHz, 0.30 ns | capture setup +0.944 / +0.955 ns | +0.947 / +0.935 ns | same | `make timing-modes` |
| hold | 50 ps on every clock, fast corner too | +0.050 ns (into an SRAM data pin) | +0.099 ns; SRAM data pins +0.12 ns | same | sign-off slack |
| shift mode | 25 MHz on every clock | setup +3.337 ns, hold +0.068 ns | setup +2.150 ns, hold +0.099 ns | same | sign-off slack |
| crossings and reset pins | bounded, 8.0 ns (grade: 7.0 ns) | 8.0 ns bounds | 7.0 ns bounds, worst slack +3.982 ns | same | sign-off sdc, slack |
| lane input window | valid 1.75 ns either side of the edge | setup 0.506, hold -0.059 ns needed | setup 0.515, hold -0.054 ns needed | same | `make check-lane-skew`, `make handoff` |
| lane skew | within 0.4 ns per lane | 0.072 ns | 0.105 ns | same | `make check-lane-skew` |
| core clock tree | insertion 2.7 ns, skew 0.6 ns | 2.296 / 0.363 ns; SRAM lead 0.293 ns | 2.291 / 0.553 ns; SRAM lead 0.438 ns (window 0.35 to 0.45) | same | `make check-clock-tree` |
| clock pin slew | within 150 ps | 51.9 ps | 51.5 ps | same | sign-off clocks |
| stream ports | outputs 3.7 ns, tready 4.2 ns | +2.956 / +1.412 ns | +2.719 / +1.701 ns | +1.885 / +0.868 ns | hand-off read-back |
| capture to commit | within 14 core cycles | 12.20 (13.20 with a late synchronizer edge) | 12.20 (13.20) | 12.33 (13.33) | `make check-latency` |
| lane rate, readout | 100%, at most 65.6 cycles a pixel | 100%, 65.3 | 100%, 65.3 (34.9 us) | 100%, 65.3 (31.4 us) | bench `workload` |
| power | at most 28.5 mW on the workload | 18.55 mW | 15.57 mW (clock 5.82) | 16.72 mW (clock 6.32) | sign-off power |
| power by phase | reported | binning 21.5, readout 20.6 mW | binning 24.1, readout 15.8 mW | binning 24.3, readout 17.1 mW | `make power-phases` |
| static IR drop | within 3% per rail | 0.14% | 0.12% (VSS) | 0.13% (VSS) | sign-off ir |
| cells | about 31,000 placed | 30,088 routed | 31,005 routed (18,929 without buffers and inverters), 1,105 spares | same | route report |
| spare cells | every site within 200 um of a cluster | 65 clusters, 195.5 um | 65 clusters, 195.5 um | same | `make check-spares` |
| outline, pins | die fixed at RTL freeze | 2,479.68 x 1,549.80 um, 116 pins | equal to release 3.0 | same | sign-off goals, abstract comparison |
| utilization | 52% | 53.0% routed | 52.7% routed (51.05% placed) | same | `make check-utilization` |
| scan chains | at most 800 flops on a core chain | 782 worst | 782 worst; 782 781 781 781 781 781 781 481 481 415 | same | `make check-scan` |
| DRC and LVS | clean, no waiver | clean (density not run) | clean (density not run) | same | sign-off drc, lvs |

## Building and checking

| command | what it does |
|---|---|
| `make` | synthesis into build/synth/ (the default goal); `make gds` runs every layout stage to the merged GDS in build/flow/ |
| `make signoff` | both layouts to GDS side by side, then the whole sign-off runs of `vaduz_hist` and `vaduz_hist_133` on the 64-pixel layout and of `vaduz_hist_80` on the derivative's, each with its own checks, hand-off views, abstract comparison and base-layer check; `SIGNOFF_FLAGS=--release` applies the release bars; `make DESIGN=vaduz_hist_80 signoff` takes one design |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC for each grade and mode, and lane skew reports in build/handoff/ (the derivative's in build/vaduz_hist_80/handoff/), each read back as a new user reads it |
| `make ci` | the test command that `.ci/run` calls: sign-off's function checks, the flow through placement with its gate and equivalence check, sign-off's early run and the own checks |

`NUM_THREADS` overrides the design's pinned thread count (8 for the 64-pixel block, 7 for the derivative). `make checks check-faults` runs the own checks and faults,
`make lockstep` compares the RTL with release 2.1's over the bench runs, and after a sign-off run
`make power-breakdown power-phases` splits each grade's power by unit, clock gate and phase of the workload.
The layout is built against the 133 MHz grade: the constraints read the core period from `CORE_PERIOD_NS`,
which the flow sets to 7.5 ns and each sign-off configuration sets for its own grade.

## Status

Closed:
- Release 4.0 (commit a701404), release 3.0's function with the readout's clock gates narrowed, closed at
  7.5 ns on one layout: SIGNOFF PASS for `vaduz_hist` (30 passed) and `vaduz_hist_133` (30 passed) with
  the release bars, lock and record included, and every own check of both grades passed (38 faults seen),
  in the release run `release40` on a clean checkout of a701404. Main at 8fb68a7, with the derivative's
  build beside it, gives the same layout and figures with the release bars (run `rel64`).
- Equivalence with release 2.1 at the ports and SRAM pins, by a lockstep simulation of both RTLs over the
  twelve bench runs (`make lockstep`).

Open:
- The 80-pixel derivative `vaduz_hist_80` (`make DESIGN=vaduz_hist_80`) is laid out and not yet released:
  RTL frozen at 253e269, outline fixed at 8fb68a7, SIGNOFF PASS in run `pass80f` on commit dfbe740 (and
  `pass80` on the trial outline), but no outline goal is locked and no hand-off views are built (run
  record *Derivative vaduz_hist_80: trial and first pass*).
- Power in a binning window rose from 21.5 to 24.1 mW at 120 MHz, because the readout's sequencer, gather
  spine and peak finder now run on the free clock. The whole workload and the readout fell.
- At 133 MHz the channels' SRAM read endpoints keep +0.29 ns, so a metal-only fix there has little room
  beyond a spare's 0.25 ns of wire (*Vaduz-HIST specification*, section Spare cells).
- The metal-only ECO stages stop on an antenna violation and repair neither hold nor slew with spare buffers.
- DRC density rules were not checked at block level, and no metal fill is drawn. The SoC must fill over the
  block (*Vaduz-HIST integration notes*, section Fill and density).
- Mutant survivors of sign-off's draw that no port shows are listed with their reasons and the own checks
  that catch two of them (*Vaduz-HIST specification*, section Mutant survivors).
- No test patterns were generated, so fault coverage is not known. A capture cycle with `scan_en` low and
  `test_mode` high is timed in neither mode.
- Metastability and real route delays at the crossings were not simulated.

## Tools

The project needs `signoff`, the sign-off command, and only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are
listed in [Tools](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the
latency and race harnesses, and Python 3 with NumPy runs the model and the check scripts.

## Releases

Main builds and signs off release 4.0 (commit a701404) at both grades, as `vaduz_hist` and `vaduz_hist_133`. Release 3.0 is
rebuilt from its commit, 6e9845c, and releases 2.0 and 2.1 from 97fc1e0 and e2b751c; a checkout of each
builds and signs off that release with `make signoff`.
The metal-only ECO stages (`scripts/eco_spares.py`, `flow/eco_edit.tcl`, `flow/eco_route.tcl`) stay for the
next metal-only fix, a patch of the RTL in eco/ applied to a copy of the sources. `make eco` runs the plan,
edit, route and GDS stages on the release's rebuilt routed database, checked against the release's
base-layer table in doc/masks/. The history and the stages are in [Vaduz-HIST releases](doc/releases.rst).
