# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column; a 120 MHz core maps each timestamp to
one of the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and
increments a 16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block
streams every pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. The
register ring's status includes a count of saturated pixels, so that the receiver's exposure control can
lower the laser power when returns pile up, and a configuration bit holds every pixel's windows as they
are for as long as the SoC wants. It is one flat level, `vaduz_hist`, in IHP SG13G2.

![Routed design](doc/images/routed.png)

The routed design of release 2.0: the eight SRAMs in two columns with their bank pipelines in the
channels, dispatch, the window table and the readout gather in the spine, the lane front ends under their
north pins, and the TopMetal1 supply stripes. The layout carries 65 clusters of 17 spare cells, marked
below, so that a later fix can change the metal and via masks alone.

![Spare cell clusters](doc/images/spares.png)

Release 2.1 is such a fix: the window hold in configuration bit 68 is built from seven of the spares,
marked below on the layout without its metal, and only metal and via masks change.

![Spares used by release 2.1](doc/images/eco2_spares.png)

## Releases

| release | commit | what it holds | signed off by |
|---|---|---|---|
| 1.0 | 69000ad | the block as specified | run `release`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS |
| 1.1 | 8f7c0b2 | ECO 1: `saturated_pixels` in status bits 199:193, as a functional ECO on release 1.0's routed database | run `release11`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS for `vaduz_hist` (30 passed) and `vaduz_hist_eco1` (31 passed) |
| 2.0 | 97fc1e0 | release 1.1's function in the RTL, placed and routed again with spare cells for metal-only fixes; release 1.1's outline and pins | run `release20r`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS (30 passed, lock and record included); its figures were recorded by the run `release20` (`--record`, main and extra DRC rules) on commit 3aa8e06, whose layout inputs are the same |
| 2.1 | e2b751c | ECO 2: `window_hold` in configuration bit 68, as a metal-only ECO on release 2.0's routed database; seven spares used, no cell added, removed, moved or resized, release 2.0's base layers | run `release21`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS for `vaduz_hist` (30 passed) and `vaduz_hist_eco2` (31 passed), lock and record included, and every own check; its figures were recorded by the run `eco2` (`--record`, main and extra DRC rules) on commit 6b9f1cb, whose sources and layout inputs are the same |

A checkout of each release commit builds that release with `make`. Main builds and signs off release 2.0
(`vaduz_hist`) and release 2.1 (`vaduz_hist_eco2`). The patches in eco/ are applied to a copy of the
sources in build/eco2/src, the copy is synthesized with the release's settings, and the metal-only ECO
stages (`scripts/eco_spares.py`, `flow/eco_edit.tcl`, `flow/eco_route.tcl`) map the changed cones onto
spares of release 2.0's routed database, rewire them and route the changed nets (runs/12_eco2.rst). Later
commits after a release change only records and notes.

## Targets and results

Release 2.0's figures come from the run `release20` on commit 3aa8e06 with the own checks,
`make timing-modes` and the hand-off read-back on its build (runs/11_release20.rst). Release 2.1's come
from the run `eco2` on commit 6b9f1cb with the ECO's own checks and hand-off read-back on its build, and
`make timing-modes` on the same layout with sign-off's parasitics of a partial run (runs/12_eco2.rst).
The release run `release21` on commit e2b751c gave the same figures for both releases. Earlier releases'
figures are in runs/09_release.rst and runs/10_eco1.rst.

| target | specification | release 2.0 | release 2.1 | source |
|---|---|---|---|---|
| core clock | 120 MHz, 0.25 ns setup uncertainty, slow corner with 5% OCV | setup WNS +0.900 ns func slow, +1.140 typ, +1.262 fast; TNS 0 | the same | sign-off slack; `make timing-modes` |
| lane clocks | 100 MHz, 0.30 ns | capture setup +0.946 ns (lane A), +0.949 ns (lane B) at slow; hold +0.088 ns at fast | the same | `make timing-modes` |
| ring clock | 25 MHz, 1 ns | setup +17.333 ns at slow; hold +0.146 ns (shift, fast) | setup +17.336 ns; hold +0.146 ns | `make timing-modes` |
| hold | 50 ps on every clock, fast corner too | +0.027 ns (func, fast, into an SRAM data pin), +0.088 ns (shift, fast) | the same; the SRAM data nets were not touched | sign-off slack |
| shift mode | 25 MHz on every clock | setup +3.356 ns (a reset pin's recovery, slow), hold +0.088 ns | the same | sign-off slack; `make timing-modes` |
| lane input window | valid 1.75 ns either side of the forwarded edge | setup 0.504 ns (slow) and hold -0.058 ns (fast) needed at the pins; models within 1.4 ps | the same; models within 15 ps of the netlist | `make check-lane-skew`, `make handoff` |
| lane skew | spread within 0.4 ns per lane | 0.069 ns worst (lane B, slow); points +0.004 to +0.086 ns | the same | `make check-lane-skew` |
| core clock tree | insertion within 2.7 ns, skew within 0.6 ns at slow | 2.145 ns, 0.328 ns; SRAM lead 0.234 ns | 2.146 ns, 0.329 ns; SRAM lead 0.234 ns | `make check-clock-tree` |
| clock pin slew | within 150 ps | 61.7 ps | 86.2 ps, at the new `readout_hold` flop (typ) | sign-off clocks |
| stream ports | outputs 3.7 ns, tready 4.2 ns | +2.889 ns, +1.149 ns at slow; hold +0.195 and +0.157 ns at fast | +2.829 ns, +1.149 ns at slow; hold +0.193 and +0.157 ns at fast; the pins' arrivals are unchanged, and the hand-off SDC refers the outputs to another register near the mean arrival | hand-off read-back |
| capture to commit | within 14 core cycles | 12.20 cycles, 13.20 with a late synchronizer edge | the same | `make check-latency` |
| lane rate | 100% of events binned | 100 | 100 | bench `workload` |
| readout | at most 65.6 cycles per pixel | 4,182 cycles for 64 pixels (65.3) | the same | bench `workload` |
| cells | about 31,000 placed | 31,213 routed (19,631 without buffers and inverters), 1,105 of them spares | the same cells in the same places; 7 spares in use | route report, sign-off frozen |
| ECO | metal-only: no cell added, removed, moved or resized | none | 0, 0, 0, 0; 27 nets rerouted; base layers equal release 2.0's table, 9 metal and via masks changed | sign-off frozen and goals, `make check-base-layers eco-masks` |
| spare cells | every site of the spine, channels and north strip within 200 um of a whole cluster | 65 clusters of 17 cells, 195.5 um at worst | 1,098 spares held; 349.9 um at worst from the 62 whole clusters left (reported) | `make check-spares`, `make check-spares-eco` |
| outline | die fixed at RTL freeze, 3,843,000 to 3,843,020 um2 | 2,479.68 x 1,549.80 um, 3,843,008 um2; the LEF's outline and 116 pins equal release 1.1's | the same; the LEF's outline and 116 pins equal release 2.0's | sign-off goals, `make abstract-compare eco-abstract` |
| utilization | 52% | 51.2% placed, 52.5% routed | 52.5% routed | `make check-utilization`, route report |
| scan chains | at most 800 flops on a core chain | 781 worst; 781 781 781 781 781 781 780 481 481 415 | 782 worst; 781 781 781 781 782 781 781 481 481 415 | `make check-scan` |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 | the same | sign-off routing |
| static IR drop | within 3% per rail | 0.17% worst rail; 31.7 mW on the workload | 0.17% worst rail; 31.7 mW | sign-off ir, power |
| DRC and LVS | clean, no waiver | clean (main and extra rules, 862 rules; density not run) | clean (main and extra rules; density not run) | sign-off drc, lvs |

## Status

Closed for release 2.1:
- The window hold: RTL and bench patches in eco/ with the model's change; the patched copy passes sign-off's
  bench (twelve runs), coverage (957 of 957 lines, 385 of 385 branches) and mutants (28 of 30, 19 of 20,
  the release's survivors). The specification, interface and integration notes describe the field.
- Metal-only ECO stages: the plan maps the changed cones onto spare masters from the two netlists and
  picks spares, tree leaves with room and scan hops; the edit stage only rewires and refuses a start whose
  spares lack `dont_touch` or whose base layers differ from release 2.0's table; the route stage routes the
  changed nets only and places no diode or fill.
- Sign-off: SIGNOFF PASS for `vaduz_hist` (30 passed) and `vaduz_hist_eco2` (31 passed) with the release
  bars in the run `release21` on a clean checkout of commit e2b751c, lock and record included, with every
  own check of both releases; and for `vaduz_hist_eco2` in the run `eco2` (30 passed, DRC with the kit's
  extra rules), which wrote its rows in runs/signoff.csv. [frozen] keeps ports, pins, pin order, outline, placement, base layers and
  the clock tree, with the two spare flops that became clock sinks excepted.
- Own checks on the ECO layout: scan shift through all ten chains, four-state reset, lane skew, clock
  tree, latency, lane crossing race, utilization, floorplan and scan rules, the spare check in its ECO
  form with `dont_touch` read from the database, the base-layer check and the changed masks; the hand-off
  views of release 2.1, read back, with the abstract equal to release 2.0's. Each new check fails on its
  deliberate bad input (`make eco-faults base-layers-faults`).
- Release 2.0 stays as released: main's RTL, testbench, constraints and layout scripts build the same
  routed database, whose base layers equal the committed table; its spare check now also holds
  `dont_touch` from the database.
- CI: both releases' function checks, the flow to GDS, the ECO's plan, edit and route with its
  equivalence and frozen checks, the ECO spare check, the base-layer check, and the faults of the new
  checks.

Open:
- The bench cannot tell from the ports in which cycle the hold is taken: a design that took it one cycle
  after `readout_start` passed every case (runs/12_eco2.rst, section Sources).
- The route stage stops on an antenna violation instead of mending it by a layer change, and the ECO
  stages repair neither hold nor slew with spare buffers; ECO 2 needed neither.
- Clock pin slew at the `readout_hold` flop is 86.2 ps against 150 ps (release 2.0: 61.7 ps), because the
  nearest clock leaf with room drives it from further away.
- After ECO 2 the worst distance from a site to a whole free cluster is 349.9 um, against the 200 um that
  release 2.0 was built to; partly used clusters still hold free cells.
- Hold into the SRAM data pins is met by +0.027 ns at sign-off's fast corner in both releases.
- Sign-off's port skew of lane A is 0.345 ns at the slow corner, against its 0.5 ns.
- DRC density rules were not checked at block level, and no metal fill is drawn. The SoC must fill over
  the block and run the density checks on the chip (doc/integration.rst, section Fill and density).
- Mutant survivors 20, 25 (24 in release 2.0) and 98 cannot be observed at the ports; the specification's
  Verification section gives the reason for each.
- No test patterns were generated, so fault coverage is not known; a capture cycle with `scan_en` low and
  `test_mode` high is timed in neither mode.
- Metastability and real route delays at the crossings were not simulated.
- The field's load edge of `saturated_pixels` is checked by an assertion in the readout.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth/ |
| `make floorplan scan pdn place cts groute route gds` | the layout stages, each saving a database in build/flow/ |
| `make signoff` | every stage to GDS and ECO 2, the whole sign-off runs of release 2.0 and release 2.1 (`SIGNOFF_FLAGS=--release` for a release), then the own checks of both, the hand-off views, the abstract comparisons, the base-layer check and the changed masks |
| `make eco-sources eco-synth` | the patched copy of the sources in build/eco2/src and its synthesis |
| `make eco` | ECO 2's plan onto spares, edit, route, reports, GDS and picture in build/eco2/ |
| `make eco-checks` | the own checks, hand-off and faults on ECO 2's layout |
| `make check-base-layers eco-masks base-layers-faults` | a GDS against release 2.0's base-layer table, the masks ECO 2 changed, and the check's faults |
| `make check-spares-eco check-spares-dont-touch` | the spare check in its ECO form, and `dont_touch` of the release's spares read from the database |
| `make spare-table` | copies the flow's table of spare clusters to doc/spare_clusters.csv |
| `make abstract-compare abstract-faults` | the hand-off abstract against release 1.1's outline and pins, and the comparison's fault |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC and lane skew reports of release 2.0 in build/handoff/ and of release 2.1 in build/eco2/handoff/, read back, with the ECO's abstract against release 2.0's |
| `make timing-modes` | timing by mode, corner and path group, with the endpoints under each exception |
| `make bench` | the twelve testbench runs in the simulator |
| `make checks` | latency, four-state reset, lane crossing race, utilization, floorplan and scan rules, scan shift, spare cells |
| `make check-lane-skew check-clock-tree` | lane skew and core clock tree on the routed design |
| `make check-place equiv` | placement gate and equivalence check of the placed netlist |
| `make check-faults check-place-faults equiv-faults handoff-faults timing-modes-faults` | each own check on its deliberate bad input |

Each stage is redone when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Tools

The project needs `signoff`, the sign-off command, which judges release 2.0 from `signoff/vaduz_hist.toml` and release 2.1 from `signoff/vaduz_hist_eco2.toml`;
only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD draws the
pictures and writes nothing else, KLayout merges the GDS, Verilator runs the latency and race harnesses, and
Python 3 (with NumPy for the spare check) runs the model and the check scripts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| eco/ | ECO 2's RTL and bench patches and the patched copy's design description |
| tb/ | top-level testbench, its file list and the clock gate's simulation model |
| model/ | reference model and case generator |
| tests/ | generated cases, harnesses of the own checks, deliberate faults |
| constraints/ | SDC of the func and shift modes |
| flow/ | layout stages in OpenROAD's commands |
| scripts/ | own checks, the feed point generator and the CI script |
| signoff/ | sign-off configuration, the specification's limits and the supply feed points |
| doc/ | specification, interface, integration notes, design review, the table of spare clusters, release 1.1's abstract pins, release 2.0's base-layer table, pictures |
| runs/ | run table and run records |
| tools/ | tool-specific scripts, command lines and versions |
