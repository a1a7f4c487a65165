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

Release 5.0 is commit 4446585, signed off by the release run `release50b` (`make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 4446585: both layouts built side by side, all three levels
with the release bars and every own check of both sizes; run record *Release 5.0: the 80-pixel derivative
released*). The 64-pixel layout is release 4.0's, and its figures are from the run `rec40` on commit
a81b083; the derivative's are from the run `pass80f` on commit dfbe740. The release run rebuilt both
layouts with the same DEF and gave the same figures. Core-clock figures of the 133 MHz grade are against
its own limits (7.5 ns, bounds of 7.0 ns); the rest are the same at both grades.

| target | specification | `vaduz_hist`, 120 MHz | `vaduz_hist_133`, 133 MHz | `vaduz_hist_80`, 120 MHz | source |
|---|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (133 MHz grade: 7.5 ns), 0.25 ns uncertainty | setup WNS +0.935 ns (a lane capture path), core_clk +1.126 ns | +0.294 ns (SRAM read), TNS 0 | +0.942 ns (SRAM read), TNS 0 | sign-off slack, `make timing-modes` |
| lane clocks | 100 MHz, 0.30 ns | capture setup +0.947 / +0.935 ns | same | +0.953 / +0.947 ns | hand-off read-back |
| hold | 50 ps on every clock, fast corner too | +0.099 ns; SRAM data pins +0.12 ns | same | +0.079 ns (a shift hop between banks) | sign-off slack |
| shift mode | 25 MHz on every clock | setup +2.150 ns, hold +0.099 ns | same | setup +2.157 ns, hold +0.079 ns | sign-off slack |
| capture mode | 25 MHz on every clock, `scan_en` bounded at 7.0 ns | **fails**: setup -1.964 ns slow (`scan_en` to 26 SRAM enables), +1.740 typical, +3.835 fast; hold +0.302 / +0.175 / +0.099 ns | same | setup +0.699 / +3.308 / +4.776 ns, hold +0.283 / +0.155 / +0.079 ns (slow / typical / fast) | sign-off slack, run `rec51` |
| crossings and reset pins | bounded, 8.0 ns (grade: 7.0 ns) | 7.0 ns bounds, worst slack +3.982 ns | same | 7.0 ns bounds | sign-off sdc, slack |
| lane input window | valid 1.75 ns either side of the edge | setup 0.515, hold -0.054 ns needed | same | setup 0.503, hold -0.061 ns needed | `make check-lane-skew` |
| lane skew | within 0.4 ns per lane | 0.105 ns | same | 0.063 ns | `make check-lane-skew` |
| core clock tree | insertion 2.7 ns, skew 0.6 ns | 2.291 / 0.553 ns; SRAM lead 0.438 ns (window 0.35 to 0.45) | same | 2.344 / 0.372 ns; SRAM lead 0.276 ns (window 0.2 to 0.35) | `make check-clock-tree` |
| clock pin slew | within 150 ps | 51.5 ps | same | 52.8 ps | sign-off clocks |
| stream ports | outputs 3.7 ns, tready 4.2 ns | +2.719 / +1.701 ns | +1.885 / +0.868 ns | +2.530 / +1.004 ns | hand-off read-back |
| capture to commit | within 14 core cycles | 12.20 (13.20 with a late synchronizer edge) | 12.33 (13.33) | 12.20 (13.20) | `make check-latency` |
| lane rate, readout | 100%, at most 65.6 cycles a pixel | 100%, 65.3 (34.9 us) | 100%, 65.3 (31.4 us) | 100%, 65.3 (5,222 cycles, 43.5 us) | bench `workload` |
| power | at most 28.5 mW on the workload | 15.57 mW (clock 5.82) | 16.72 mW (clock 6.32) | 16.09 mW (clock 6.39) | sign-off power |
| power by phase | reported | binning 24.1, readout 15.8 mW | binning 24.3, readout 17.1 mW | binning 24.5, readout 16.2 mW | `make power-phases` |
| static IR drop | within 3% per rail | 0.12% (VSS) | 0.13% (VSS) | 0.13% (VSS) | sign-off ir |
| cells | about 31,000 placed (64 pixels) | 31,005 routed, 1,105 spares | same | 34,215 routed | route report |
| spare cells | every site within 200 um of a cluster | 65 clusters, 195.5 um | same | 89 clusters, 190.7 um | `make check-spares` |
| outline, pins | die fixed at RTL freeze | 2,479.68 x 1,549.80 um, 116 pins, equal to release 3.0 | same | 2,739.84 x 1,712.34 um (locked goal), 120 pins | sign-off goals, abstract and pin table read-back |
| utilization | 52% | 52.7% routed (51.05% placed) | same | 52.1% routed (50.2% placed) | `make check-utilization` |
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

The figures in this README hold for commit 4446585 (release 5.0): its release run `release50b` gave the same
sign-off figures as the runs named above them. The capture-mode row is from the whole run `rec51` on commit
2546010, whose routed DEFs of both sizes equal release 5.0's.

Release 5.1 (capture mode and the scan view) is not made. Main carries its work: the `capture` mode in the
constraints and all three sign-off configurations with its crossing entries, the capture SDC in the hand-off
views, the scan description in STIL from the routed netlist with a routed-netlist scan shift driven by it,
and the bench's bind module with the queue-bound and port A gate assertions (run record *Release 5.1 work:
capture mode on release 5.0's layouts*). In run `rec51` `vaduz_hist` and `vaduz_hist_133` fail sign-off on
`capture` setup at the slow corner (-1.964 ns, `scan_en` to 26 SRAM enable pins) and on the record check,
whose figures predate the new mode. Both misses stand in signoff/pending with their figures. Every own check of the 64-pixel block, its hand-off with the capture
SDC and scan description, and the abstract and base-layer checks pass.

Closed:
- Release 5.0 (commit 4446585): the 80-pixel derivative `vaduz_hist_80` beside release 4.0's 64-pixel
  block, in one release run `release50b` (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout, both
  layouts side by side, 54 minutes): SIGNOFF PASS for `vaduz_hist`, `vaduz_hist_133` and `vaduz_hist_80`
  (30 passed each) with the release bars, lock, goals and record included; every own check of both sizes
  passed, with 39 faults seen on the 64-pixel block and 16 on the derivative.
- The derivative's outline is a locked goal (4,691,537.6 um2) and met. Its hand-off views (GDS, LEF,
  Liberty and SPEF at three corners, netlists, SDC of `func` and `shift` at 120 MHz, lane skew reports)
  are read back, its abstract holds the 120 pins in the order of its pin table and equals its committed
  reference, and its base layers match the table committed from a clean rebuild.
- The 64-pixel layout is release 4.0's (same DEF, base layers match release 4.0's table), at both grades.
- Equivalence with release 2.1 at the ports and SRAM pins, by a lockstep simulation of both RTLs over the
  twelve bench runs (`make lockstep`).

Open:
- `capture` setup at the slow corner on the 64-pixel layout: `scan_en` reaches the SRAM enables through
  the idle term in 8.452 ns against the 7.0 ns bound (the locked limits allow at most 8.0 ns). A fix needs
  either a change of the layout, which release 5.1 was to keep, or a bound that the locked limits do not
  allow (*Vaduz-HIST design review*, row C1). runs/signoff.csv needs a `--record` run with `capture` before
  a release run.
- The derivative's twelve bench runs took 39.1 s in the release run, against sign-off's note of about 40 s
  for all runs together (28.5 to 34.7 s before). No check timed out.
- `m_axis_tready` keeps +1.00 ns in the derivative against +1.70 ns at 64 pixels: the stream stage's count
  register is clocked about 0.31 ns before the core mean in the larger tree. It meets its 4.2 ns budget.
- The metal-only ECO stages serve the 64-pixel block alone; they stop on an antenna violation and repair
  neither hold nor slew with spare buffers. At 133 MHz the channels' SRAM read endpoints keep +0.29 ns, so
  a metal-only fix there has little room beyond a spare's 0.25 ns of wire.
- Power in a binning window is 24.1 mW at 120 MHz (24.5 mW in the derivative), above release 3.0's 21.5 mW,
  because the readout's sequencer, gather spine and peak finder run on the free clock.
- DRC density rules were not checked at block level, and no metal fill is drawn. The SoC must fill over the
  block (*Vaduz-HIST integration notes*, section Fill and density).
- Mutant survivors of sign-off's draw that no port shows are listed with their reasons. Assertion faults
  catch survivors 1, 20 (64 pixels), 9, 16 and 110 (80 pixels) in the project's bench, and the four-state
  reset check catches 17 (*Vaduz-HIST specification*, section Mutant survivors). Sign-off's bench does not
  carry the bind module, because its design check refuses a bind.
- No test patterns were generated, because no pattern generator is installed, so the fault coverage is not
  known. The STIL description is read back only by the project's own reader and the routed-netlist shift.
- Metastability and real route delays at the crossings were not simulated.

## Tools

The project needs `signoff`, the sign-off command, and only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are
listed in [Tools](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the
latency and race harnesses, and Python 3 with NumPy runs the model and the check scripts.

## Releases

Main builds and signs off release 5.0 (commit 4446585): the 64-pixel block at both grades, as `vaduz_hist`
and `vaduz_hist_133`, with release 4.0's layout (commit a701404), and the derivative `vaduz_hist_80`.
Release 3.0 is rebuilt from its commit, 6e9845c, and releases 2.0 and 2.1 from 97fc1e0 and e2b751c; a
checkout of each builds and signs off that release with `make signoff`. A later release of either size
is held to its abstract in doc/abstracts/ and its base-layer table in doc/masks/.
The metal-only ECO stages (`scripts/eco_spares.py`, `flow/eco_edit.tcl`, `flow/eco_route.tcl`) stay for the
next metal-only fix, a patch of the RTL in eco/ applied to a copy of the sources. `make eco` runs the plan,
edit, route and GDS stages on the release's rebuilt routed database, checked against the release's
base-layer table in doc/masks/. The history and the stages are in [Vaduz-HIST releases](doc/releases.rst).
