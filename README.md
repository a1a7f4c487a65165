# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column. The core maps each timestamp to one of
the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and increments a
16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block streams every
pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. A 25 MHz register ring
configures it and reads its status. The block is one flat level in IHP SG13G2, and one layout is signed off
at two grades: `vaduz_hist` with the core at 120 MHz, and `vaduz_hist_133` at 133 MHz. The derivative
`vaduz_hist_80` is the same design at 80 pixels, with ten SRAM banks, on a layout and outline of its own,
signed off at 120 MHz.

![Routed design](doc/images/routed.png)

The eight SRAMs stand in two columns with their bank pipelines in the channels, and the spine holds
dispatch, the window table and the readout gather. Clusters of spare cells are spread over the logic, so
that a later fix can change the metal and via masks alone. The derivative's layout is in
[its picture](doc/images/routed_80.png).

## Targets and results

Release 6.0 is a new base of all three levels, built by the flow with `capture` timed in its repair. The
figures are from the record run `rec60` (`make signoff` on a clean checkout of commit 8944cba, both
layouts side by side; run record *Release 6.0: the scan enable timed in the flow*). The release run
`release60` on commit 9954dc0 rebuilt the same layouts and signed off all three levels. Core-clock figures of the 133 MHz grade are against
its own limits (7.5 ns, bounds of 7.0 ns); the rest are the same at both grades. Slow / fast means the
slow and the fast corner.

| target | specification | `vaduz_hist`, 120 MHz | `vaduz_hist_133`, 133 MHz | `vaduz_hist_80`, 120 MHz | source |
|---|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (133 MHz grade: 7.5 ns), 0.25 ns uncertainty | setup WNS +0.936 ns (a lane capture path), TNS 0 | +0.285 ns (SRAM read), TNS 0 | +0.953 ns (a lane capture path), TNS 0 | sign-off slack |
| lane clocks | 100 MHz, 0.30 ns | capture setup +0.936 / +0.955 ns | same | +0.956 / +0.953 ns | hand-off read-back |
| hold | 50 ps on every clock, fast corner too | +0.081 ns (a scan hop in the readout) | same | +0.083 ns (a scan hop between banks) | sign-off slack |
| shift mode | 25 MHz on every clock | setup +1.997 / +4.895 ns, hold +0.288 / +0.081 ns | same | setup +1.932 / +4.882 ns, hold +0.279 / +0.083 ns | sign-off slack |
| capture mode | 25 MHz on every clock, `scan_en` bounded at 7.0 ns | setup +1.997 / +4.895 ns (`scan_en` paths +3.539 / +5.666 ns), hold +0.287 / +0.081 ns | same | setup +1.932 / +4.882 ns (`scan_en` paths +2.622 / +5.433 ns), hold +0.279 / +0.083 ns | sign-off slack |
| crossings and reset pins | bounded, 8.0 ns (grade: 7.0 ns) | 7.0 ns bounds, met | same | 7.0 ns bounds, met | sign-off sdc, slack |
| lane input window | valid 1.75 ns either side of the edge | setup 0.514, hold -0.055 ns needed | same | setup 0.497, hold -0.053 ns needed | `make check-lane-skew` |
| lane skew | within 0.4 ns per lane | 0.105 ns | same | 0.088 ns | `make check-lane-skew` |
| core clock tree | insertion 2.7 ns, skew 0.6 ns | 2.285 / 0.535 ns; SRAM lead 0.435 ns (window 0.35 to 0.45) | same | 2.374 / 0.418 ns; SRAM lead 0.304 ns (window 0.2 to 0.35) | `make check-clock-tree` |
| clock pin slew | within 150 ps | 51.7 ps | same | 53.1 ps | sign-off clocks |
| stream ports | outputs 3.7 ns, tready 4.2 ns | +2.774 / +1.770 ns | +1.941 / +0.937 ns | +2.703 / +1.251 ns | hand-off read-back |
| capture to commit | within 14 core cycles | 12.20 (13.20 with a late synchronizer edge) | 12.33 (13.33) | 12.20 (13.20) | `make check-latency` |
| lane rate, readout | 100%, at most 65.6 cycles a pixel | 100%, 65.3 (34.9 us) | 100%, 65.3 (31.4 us) | 100%, 65.3 (5,222 cycles, 43.5 us) | bench `workload` |
| power | at most 28.5 mW on the workload | 15.54 mW (clock 5.81) | 16.69 mW (clock 6.31) | 16.04 mW (clock 6.38) | sign-off power |
| power by phase | reported | binning 24.0, readout 15.8 mW | binning 24.3, readout 17.0 mW | binning 24.5, readout 16.2 mW | `make power-phases` |
| static IR drop | within 3% per rail | 0.13% | 0.14% | 0.13% | sign-off ir |
| cells | about 31,000 placed (64 pixels) | 31,204 placed, 1,105 spares | same | 34,891 placed | sign-off size |
| spare cells | every site within 200 um of a cluster | 65 clusters, 195.5 um | same | 89 clusters, 190.7 um | `make check-spares` |
| outline, pins | die fixed at RTL freeze | 2,479.68 x 1,549.80 um, 116 pins, equal to release 5.0 | same | 2,739.84 x 1,712.34 um (locked goal), 120 pins, equal to release 5.0 | sign-off goals, abstract and pin table read-back |
| utilization | 52% | 52.75% routed (51.05% placed) | same | 51.9% routed (50.18% placed) | `make check-utilization`, sign-off size |
| scan chains | at most 800 flops on a core chain | 782 worst of 10 chains | same | 713 worst of 12 chains | `make check-scan` |
| DRC and LVS | clean, no waiver | clean (density not run) | same | clean (density not run) | sign-off drc, lvs |

## Building and checking

| command | what it does |
|---|---|
| `make` | synthesis into build/synth/ (the default goal); `make gds` runs every layout stage to the merged GDS in build/flow/ |
| `make signoff` | both layouts to GDS side by side, then the whole sign-off runs of `vaduz_hist` and `vaduz_hist_133` on the 64-pixel layout and of `vaduz_hist_80` on the derivative's, each with its own checks, hand-off views, abstract comparison and base-layer check; `SIGNOFF_FLAGS=--release` applies the release bars; `make DESIGN=vaduz_hist_80 signoff` takes one design |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC for each grade and mode (`func`, `shift`, `capture`), the STIL scan description with its routed-netlist shift, and lane skew reports in build/handoff/ (the derivative's in build/vaduz_hist_80/handoff/), each read back as a new user reads it |
| `make ci` | the test command that `.ci/run` calls: sign-off's function checks, the flow through placement with its gate and equivalence check, sign-off's early run and the own checks |

`NUM_THREADS` overrides the design's pinned thread count (8 for the 64-pixel block, 7 for the derivative). `make checks check-faults` runs the own checks and faults,
`make lockstep` compares the RTL with release 2.1's over the bench runs, and after a sign-off run
`make power-breakdown power-phases` splits each grade's power by unit, clock gate and phase of the workload.
The layout is built against the 133 MHz grade: the constraints read the core period from `CORE_PERIOD_NS`,
which the flow sets to 7.5 ns and each sign-off configuration sets for its own grade.

## Status

Release 6.0 is commit 9954dc0, signed off by the release run `release60` (`make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 9954dc0, 4,287 s): SIGNOFF PASS for `vaduz_hist`,
`vaduz_hist_133` and `vaduz_hist_80` (30 passed each) in `func`, `shift` and `capture`, with lock and record,
and every own check of both sizes passed with 54 and 28 faults seen. The hand-off views of both sizes were
written and read back. The figures in this README are from the record run `rec60` on 8944cba; the release
run rebuilt the same DEFs and its record check found the same figures (run record *Release 6.0: release
run*). signoff/pending is empty.

Closed:
- `capture` setup on the 64-pixel layout. The tree stage's setup repair, which sizes every cell for slack
  and area, had taken the untimed `scan_en` tree to buf_1. The repair stages now time `capture` and aim
  `scan_en` at 6.2 ns, and the routed stage fails under +0.3 ns of capture slack. Capture setup at the slow
  corner went from -1.964 to +3.539 ns on the `scan_en` paths.
- Release 5.1's content on the new base: the `capture` mode with its crossing entries and hand-off SDC,
  the STIL scan description from each routed netlist with the new waveform (pulse at 35 to 39 ns, inputs
  at 0 ns, strobe at 30 ns) and n-vector `load_unload`, the routed-netlist scan shift, the bench's bind
  module assertions, and the ECO plan's capture timing of `scan_en` leaves.
- Release 5.0 (commit 4446585) and earlier, as listed in [Vaduz-HIST releases](doc/releases.rst).

Open:
- Hold is +0.081 ns at the 64-pixel block, against +0.099 ns in release 5.0, on a direct scan hop whose
  clocks moved by 22 ps in the rebuilt tree. It meets the 50 ps uncertainty that the limit includes.
- The derivative's lane skew grew from 0.063 to 0.088 ns, because the repair now sizes down its lane data
  input buffers. It meets 0.4 ns.
- The metal-only ECO stages serve the 64-pixel block alone; they stop on an antenna violation and repair
  neither hold nor slew with spare buffers. At 133 MHz the channels' SRAM read endpoints keep +0.29 ns, so
  a metal-only fix there has little room beyond a spare's 0.25 ns of wire.
- Power in a binning window is 24.0 mW at 120 MHz (24.5 mW in the derivative), above release 3.0's 21.5 mW,
  because the readout's sequencer, gather spine and peak finder run on the free clock.
- DRC density rules were not checked at block level, and no metal fill is drawn. The SoC must fill over the
  block (*Vaduz-HIST integration notes*, section Fill and density).
- Mutant survivors of sign-off's draw that no port shows are listed with their reasons. Assertion faults
  catch survivors 1, 20 (64 pixels), 9, 16 and 110 (80 pixels) in the project's bench, and the four-state
  reset check catches 17 (*Vaduz-HIST specification*, section Mutant survivors). Sign-off's bench does not
  carry the bind module, because its design check refuses a bind.
- No test patterns were generated, because no pattern generator is installed, so the fault coverage is not
  known. The STIL description is read back only by the project's own reader and the routed-netlist shift,
  which simulates the shift of each chain but not the capture procedures.
- Metastability and real route delays at the crossings were not simulated.

## Tools

The project needs `signoff`, the sign-off command, and only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are
listed in [Tools](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the
latency and race harnesses, and Python 3 with NumPy runs the model and the check scripts.

## Releases

Main builds and signs off release 6.0: the 64-pixel block at both grades, as `vaduz_hist` and
`vaduz_hist_133`, and the derivative `vaduz_hist_80`, each a new base with release 5.0's outline and pins.
Release 5.1 was not made, and its content is in release 6.0. Releases 5.0, 4.0 and 3.0 are rebuilt from
their commits (4446585, a701404, 6e9845c), and releases 2.0 and 2.1 from 97fc1e0 and e2b751c; a checkout
of each builds and signs off that release with `make signoff`. A later release of either size is held to
its abstract in doc/abstracts/ and its base-layer table in doc/masks/.
The metal-only ECO stages (`scripts/eco_spares.py`, `flow/eco_edit.tcl`, `flow/eco_route.tcl`) stay for the
next metal-only fix, a patch of the RTL in eco/ applied to a copy of the sources. `make eco` runs the plan,
edit, route and GDS stages on the release's rebuilt routed database, checked against the release's
base-layer table in doc/masks/. The history and the stages are in [Vaduz-HIST releases](doc/releases.rst).
