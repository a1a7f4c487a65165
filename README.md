# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column. The core maps each timestamp to one of
the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and increments a
16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block streams every
pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. A 25 MHz register ring
configures it and reads its status. The block is one flat level in IHP SG13G2, and one layout is signed off
at two grades, `vaduz_hist` at 120 MHz and `vaduz_hist_133` at 133 MHz. The derivative `vaduz_hist_80` is
the same design at 80 pixels, with ten SRAM banks, on a layout of its own, signed off at 120 MHz.

![Routed design](doc/images/routed.png)

The eight SRAMs stand in two columns with their bank pipelines in the channels, and the spine holds
dispatch, the window table and the readout gather. Clusters of spare cells are spread over the logic for
metal-only fixes. The derivative's layout is in [its picture](doc/images/routed_80.png).

## Targets and results

The figures are those of release 7.4, from the record run `rec74` (`make signoff` with `--record` on a
clean checkout of commit 3f18814, both layouts side by side; run record *Release 7.4: a part held in
either half of a window*). Core-clock figures of the 133 MHz grade are against its own limits
(7.5 ns, bounds of 7.0 ns), and the rest are the same at both grades. Slow / fast means the slow and the
fast corner.

| target | specification | `vaduz_hist`, 120 MHz | `vaduz_hist_133`, 133 MHz | `vaduz_hist_80`, 120 MHz | source |
|---|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (133 MHz grade: 7.5 ns), 0.25 ns uncertainty | setup WNS +0.943 ns (a lane capture path), TNS 0 | +0.345 ns (SRAM read into a U stage), TNS 0 | +0.945 ns (SRAM read into a U stage), TNS 0 | sign-off slack |
| lane clocks | 100 MHz, 0.30 ns | capture setup +0.943 (lane B) ns | same | +0.953 (lane B) ns | hand-off read-back |
| hold | 50 ps on every clock, fast corner too | +0.076 ns (`scan_in` into a chain's first flop, shift mode) | same | +0.091 ns (the same kind of path) | sign-off slack |
| shift mode | 25 MHz on every clock | setup +2.550 / +5.110 ns, hold +0.246 / +0.076 ns | same | setup +1.207 / +4.667 ns, hold +0.316 / +0.091 ns | sign-off slack |
| capture mode | 25 MHz on every clock, `scan_en` bounded at 7.0 ns | setup +2.550 / +5.110 ns, hold +0.246 / +0.076 ns | same | setup +1.207 / +4.667 ns, hold +0.316 / +0.091 ns | sign-off slack |
| crossings and reset pins | bounded, 8.0 ns (grade: 7.0 ns) | 7.0 ns bounds, met | same | 7.0 ns bounds, met | sign-off sdc, slack |
| lane input window | valid 1.75 ns either side of the edge | setup 0.507, hold -0.053 ns needed | same | setup 0.497, hold -0.053 ns needed | `make check-lane-skew` |
| lane skew | within 0.4 ns per lane | 0.103 ns | same | 0.088 ns | `make check-lane-skew` |
| core clock tree | insertion 2.7 ns, skew 0.6 ns | 2.416 / 0.570 ns; SRAM lead 0.404 ns (window 0.35 to 0.45) | same | 2.316 / 0.381 ns; SRAM lead 0.283 ns (window 0.2 to 0.35) | `make check-clock-tree` |
| clock pin slew | within 150 ps | 90.6 ps | same | 84.2 ps | sign-off clocks |
| stream ports | outputs 3.7 ns, tready 4.2 ns | +3.030 / +1.450 ns | +2.197 / +0.618 ns | +2.906 / +1.735 ns | hand-off read-back |
| capture to commit | within 14 core cycles | 12.20 (13.20 with a late synchronizer edge) | 12.33 (13.33) | 12.20 (13.20) | `make check-latency` |
| lane rate, readout | 100%, at most 65.6 cycles a pixel | 100%, 65.3 (34.9 us) | 100%, 65.3 (31.4 us) | 100%, 65.3 (5,222 cycles, 43.5 us) | bench `workload` |
| power, whole workload | at most 28.5 mW (release 7.0: 15.54 / 16.69 / 16.04 mW) | 14.97 mW (clock 5.55) | 16.02 mW (clock 6.02) | 15.27 mW (clock 5.81) | sign-off power, held by `make power-phases` |
| power, binning window | at most 22.5 / 22.8 / 23.0 mW | 21.86 mW (7.3: 21.77) | 21.89 mW (7.3: 21.79) | 22.00 mW (7.3: 22.11) | `make power-phases` |
| power, readout window | at most 16.0 / 17.2 / 16.4 mW | 15.76 mW (7.3: 15.89) | 16.84 mW (7.3: 17.00) | 15.92 mW (7.3: 16.31) | `make power-phases` |
| static IR drop | within 3% per rail | 0.11% | 0.12% | 0.12% | sign-off ir |
| cells | about 31,000 placed (64 pixels) | 33,311 placed, 1,105 spares | same | 38,013 placed | sign-off size |
| spare cells | every site within 200 um of a cluster | 65 clusters, 195.5 um | same | 89 clusters, 190.7 um | `make check-spares` |
| outline, pins | die fixed at RTL freeze | 2,479.68 x 1,549.80 um, 116 pins, equal to release 6.0 | same | 2,739.84 x 1,712.34 um (locked goal), 120 pins, equal to release 6.0 | sign-off goals, abstract and pin table read-back |
| utilization | 52% | 53.33% routed (51.60% placed) | same | 52.54% routed (50.74% placed) | `make check-utilization`, sign-off size |
| scan chains | at most 800 flops on a core chain | 796 worst of 10 chains | same | 724 worst of 12 chains | `make check-scan` |
| DRC and LVS | clean, no waiver | clean (density not run) | same | clean (density not run) | sign-off drc, lvs |

## Building and checking

| command | what it does |
|---|---|
| `make` | synthesis into build/synth/ (the default goal); `make gds` runs every layout stage to the merged GDS in build/flow/ |
| `make signoff` | both layouts to GDS side by side, then the whole sign-off runs of `vaduz_hist` and `vaduz_hist_133` on the 64-pixel layout and of `vaduz_hist_80` on the derivative's, each with its own checks, hand-off views, abstract comparison and base-layer check; `SIGNOFF_FLAGS=--release` applies the release bars; `make DESIGN=vaduz_hist_80 signoff` takes one design |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC for each grade and mode (`func`, `shift`, `capture`), the STIL scan description with its routed-netlist shift, and lane skew reports in build/handoff/ (the derivative's in build/vaduz_hist_80/handoff/), each read back as a new user reads it |
| `make power-phases` | after a sign-off run, power in a binning window and a readout window of the workload at each grade, held with the whole run to the level's limits; `make power-breakdown` splits each window by unit and lists the readout's registers by group, and `make power-tree` estimates the windows at the tree stage, before routing |
| `make ci` | the test command that `.ci/run` calls: sign-off's function checks, the flow through placement with its gate and equivalence check, sign-off's early run and the own checks |

`NUM_THREADS` overrides the design's pinned thread count (8 for the 64-pixel block, 7 for the derivative).
`make checks check-faults` runs the own checks and faults, and `make lockstep` compares the RTL with
release 2.1's over the bench runs, with the changes of function of releases 7.1 to 7.4 applied to release 2.1's RTL. The layout is built against the 133 MHz grade: the constraints read the
core period from `CORE_PERIOD_NS`, which the flow sets to 7.5 ns and each sign-off configuration sets for
its own grade.

## Status

Release 7.4 is commit 66ddc30, signed off by the release run `release74` (`make signoff
SIGNOFF_FLAGS=--release` on a clean checkout, 4,444 s): SIGNOFF PASS for `vaduz_hist`,
`vaduz_hist_133` and `vaduz_hist_80` in `func`, `shift` and `capture`, and every own check of both sizes
passed with 67 and 39 faults seen. It mends two design faults of release 7.3's peak finder: a return that
a phase boundary cut with both slots at the boundary empty was never found, and neither was one whose rest
two other coarse bins outranked while a window held part of it. A window now holds part of a return when
its occupied span lies wholly in one half of it, the rest bin is judged whatever its rank, and rule b ranks
a searching window's own coarse bin with the window's sum counted in it. The RTL, the specification and the
reference model changed together, the windows case carries both inputs for both windows and fails on
release 7.3's RTL, and every level was laid out again from the mended RTL. The gather, window table read
and stream output gates now get hand-built clock trees, which keep the readout windows within their
limits. Release 7.3 is rebuilt from commit b75e87e.

No ECO was made for releases 7.1 to 7.4. The metal-only ECO stages and their patches stay in the tree
for a later fix on release 7.4's layout and read its base-layer tables. The layout build and CI do not run
them, and `make signoff` runs only their fault checks. They were last used for ECO 2, release 2.1, at
commit e2b751c (*Vaduz-HIST releases*, section Metal-only ECO stages).

Open:
- Density rules were not checked at block level and no metal fill is drawn, so the SoC fills over the block.
- No test patterns were generated, because no pattern generator is installed, so the fault coverage is not
  known.
- Metastability and real route delays at the crossings were not simulated. The crossing race harness models
  late synchronizer resolution and per-bit arrival of sampled registers, clears included, but not a gated
  clock clipped by a reset at a status snapshot's load edge; the status answer hold after a source reset
  rests on the ring's 40 ns period.
- The bench checks a cut return at W0 = 16 at one phase boundary, and one empty slot, both slots at a
  boundary empty, the stray count and the outranked rest at one place each, because the windows case fills the bench's 32
  frames; the model's self test covers every boundary, every pattern of empty slots and every stray offset.
- Placed cells are 33,311 against the specification's "about 31,000" (release 7.3: 32,933).
- Thin margins: core clock skew 0.570 ns of 0.6 and core chains of 796 flops of 800 at 64 pixels. The
  readout windows keep 0.24, 0.36 and 0.48 mW, and the tree builder's trees move them by up to 0.3 mW
  from one layout to the next.
- Mutant survivors that no port shows are caught by the project's own checks, not by sign-off's bench.
- At 80 pixels two mutant survivors (93 and 100) change no output, and no test can catch them.
- The metal-only ECO stages serve the 64-pixel block alone.

The details are in the [Vaduz-HIST integration notes](doc/integration.rst), section Checks not run or not
met, and the history of every release is in [Vaduz-HIST releases](doc/releases.rst).

## Tools

The project needs `signoff`, the sign-off command, and only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions and the step each runs are
listed in [Tools](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the
latency and race harnesses, and Python 3 with NumPy runs the model and the check scripts.
