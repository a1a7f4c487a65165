# Vaduz-HIST

Vaduz-HIST is the range-prior histogram engine of a scanning-lidar receiver SoC. Two forwarded-clock TDC
lanes at 100 MHz deliver photon returns of a 64-pixel SPAD column; a 120 MHz core maps each timestamp to
one of the pixel's 128 bin slots (two fine windows around last frame's peaks plus 64 coarse bins) and
increments a 16-bit saturating bin in one of eight two-port 512x32 SRAM banks. At frame end the block
streams every pixel's bins over AXI4-Stream, finds the peaks and writes the next frame's windows. The
register ring's status includes a count of saturated pixels, so that the receiver's exposure control can
lower the laser power when returns pile up. It is one flat level, `vaduz_hist`, in IHP SG13G2.

![Routed design](doc/images/routed.png)

The routed design of release 2.0: the eight SRAMs in two columns with their bank pipelines in the
channels, dispatch, the window table and the readout gather in the spine, the lane front ends under their
north pins, and the TopMetal1 supply stripes. The layout carries 65 clusters of 17 spare cells, marked
below, so that a later fix can change the metal and via masks alone.

![Spare cell clusters](doc/images/spares.png)

## Releases

| release | commit | what it holds | signed off by |
|---|---|---|---|
| 1.0 | 69000ad | the block as specified | run `release`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS |
| 1.1 | 8f7c0b2 | ECO 1: `saturated_pixels` in status bits 199:193, as a functional ECO on release 1.0's routed database | run `release11`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS for `vaduz_hist` (30 passed) and `vaduz_hist_eco1` (31 passed) |
| 2.0 | 97fc1e0 | release 1.1's function in the RTL, placed and routed again with spare cells for metal-only fixes; release 1.1's outline and pins | run `release20r`: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, SIGNOFF PASS (30 passed, lock and record included); its figures were recorded by the run `release20` (`--record`, main and extra DRC rules) on commit 3aa8e06, whose layout inputs are the same |

A checkout of each release commit builds that release with `make`. Main builds and signs off release 2.0
alone. Release 1.1's ECO stages (`scripts/eco_plan.py`, `flow/eco_*.tcl`) stay as that release used
them, without Makefile targets, for the next fix to adapt (runs/10_eco1.rst). Later commits after a
release change only records and notes.

## Targets and results

Release 1.1's figures come from the run `release11` on commit 8f7c0b2 and the earlier whole run `eco1`
(runs/10_eco1.rst), release 2.0's from the run `release20` on commit 3aa8e06 with the own checks,
`make timing-modes` and the hand-off read-back on its build (runs/11_release20.rst). The release run
`release20r` on commit 97fc1e0 gave the same figures and layout. Release 1.0's
figures are in runs/09_release.rst.

| target | specification | release 1.1 | release 2.0 | source |
|---|---|---|---|---|
| core clock | 120 MHz, 0.25 ns setup uncertainty, slow corner with 5% OCV | setup WNS +0.919 ns func slow, +1.145 typ, +1.266 fast; TNS 0 | +0.900 ns func slow, +1.140 typ, +1.262 fast; TNS 0 | sign-off slack; `make timing-modes` |
| lane clocks | 100 MHz, 0.30 ns | capture setup +0.954 ns at slow; hold +0.106 ns at fast | capture setup +0.946 ns (lane A), +0.949 ns (lane B) at slow; hold +0.088 ns at fast | `make timing-modes` |
| ring clock | 25 MHz, 1 ns | setup +17.844 ns at slow; hold +0.140 ns (shift, fast) | setup +17.333 ns at slow; hold +0.146 ns (shift, fast) | `make timing-modes` |
| hold | 50 ps on every clock, fast corner too | +0.057 ns (func, fast), +0.066 ns (shift, fast) | +0.027 ns (func, fast, into an SRAM data pin), +0.088 ns (shift, fast) | sign-off slack |
| shift mode | 25 MHz on every clock | setup +2.774 ns, hold +0.066 ns | setup +3.356 ns (a reset pin's recovery, slow), hold +0.088 ns | sign-off slack; `make timing-modes` |
| lane input window | valid 1.75 ns either side of the forwarded edge | setup 0.496 ns (slow) and hold -0.058 ns (fast) needed at the pins | setup 0.504 ns (slow) and hold -0.058 ns (fast) needed at the pins; models within 1.4 ps | `make check-lane-skew`, `make handoff` |
| lane skew | spread within 0.4 ns per lane | 0.061 ns worst | 0.069 ns worst (lane B, slow); points +0.004 to +0.086 ns | `make check-lane-skew` |
| core clock tree | insertion within 2.7 ns, skew within 0.6 ns at slow | 2.161 ns, 0.331 ns; SRAM lead 0.251 ns | 2.145 ns, 0.328 ns; SRAM lead 0.234 ns | `make check-clock-tree` |
| stream ports | outputs 3.7 ns, tready 4.2 ns | budget slack +2.855 ns (outputs), +1.088 ns (tready) at slow; hold +0.221 and +0.133 ns at fast | +2.889 ns, +1.149 ns at slow; hold +0.195 and +0.157 ns at fast | hand-off read-back |
| capture to commit | within 14 core cycles | 12.20 cycles, 13.20 with a late synchronizer edge | the same | `make check-latency` |
| lane rate | 100% of events binned | 100 | 100 | bench `workload` |
| readout | at most 65.6 cycles per pixel | 4,182 cycles for 64 pixels (65.3) | the same | bench `workload` |
| cells | about 31,000 placed | 30,098 routed (18,876 without buffers and inverters) | 31,213 routed (19,631), 1,105 of them spares | route report |
| spare cells | every site of the spine, channels and north strip within 200 um of a whole cluster | none | 65 clusters of 17 cells, 195.5 um at worst | `make check-spares` |
| outline | die fixed at RTL freeze, 3,843,000 to 3,843,020 um2 | 2,479.68 x 1,549.80 um, 3,843,008 um2 | the same; the LEF's outline and 116 pins equal release 1.1's | sign-off goals, `make abstract-compare` |
| utilization | 52% | 52.1% routed | 51.2% placed, 52.5% routed | `make check-utilization`, route report |
| scan chains | at most 800 flops on a core chain | 789 worst | 781 worst; 781 781 781 781 781 781 780 481 481 415 | `make check-scan` |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 | the same | sign-off routing |
| static IR drop | within 3% per rail | 0.16% worst rail; 31.8 mW on the workload | 0.17% worst rail; 31.7 mW on the workload | sign-off ir, power |
| DRC and LVS | clean, no waiver | clean (main and extra rules in run `eco1`; density not run) | clean (main and extra rules, 862 rules; density not run) | sign-off drc, lvs |

## Status

Closed for release 2.0:
- Specification, interface, integration notes and the design review table (doc/), with `saturated_pixels`
  as part of the design, the spare cells in the floorplan notes, and review rows B1 to B4.
- Reference model and case generator with release 1.1's changes folded in, full-size RTL and testbench
  with twelve runs. Coverage reaches every line and branch.
- Constraints for both modes, synthesis, floorplan, scan, power grid, placement with the spare clusters,
  clock trees, routing and GDS; the table of clusters in doc/spare_clusters.csv.
- Sign-off: SIGNOFF PASS for `vaduz_hist` with the release bars in the run `release20r` (30 passed,
  lock and record included), and in the run `release20` (29 passed, DRC with the kit's extra rules),
  which wrote runs/signoff.csv. The rows under `vaduz_hist_eco1` are release 1.1's, from
  the run `eco1`.
- Own checks on the routed design: lane skew, clock tree, utilization with the spares, floorplan and scan
  rules, scan shift through all ten chains, the spare check, latency, four-state reset, lane crossing
  race; timing by mode and corner; each check fails on its deliberate bad input (`make check-faults`).
- Hand-off views (`make handoff`), read back, with the abstract equal to release 1.1's in outline and pins.
- CI: sign-off's function checks, the flow through placement with the spares and its gate, the
  equivalence check of the placed netlist, sign-off's early run, and the own checks on the placed design
  and the RTL.

Open:
- Hold into the SRAM data pins is met by +0.027 ns at sign-off's fast corner, less than release 1.1's
  +0.057 ns (runs/11_release20.rst, section Hold).
- Sign-off's port skew of lane A is 0.345 ns at the slow corner, against its 0.5 ns and release 1.1's
  0.157 ns, because the rest of lane A's domain sits further into the spine (runs/11_release20.rst,
  section Noticed and left).
- The spares have not yet served a fix. The ECO stages kept from release 1.1 add cells, repair with new
  buffers, place diodes and redo the fill, so the next fix must adapt them to map its cones onto spares
  and keep the base layers (review row B4).
- The spare check reads the DEF, which carries no `dont_touch`; the flow sets it on every spare cell and
  tie net, and nothing after the flow checks it.
- DRC density rules were not checked at block level, and no metal fill is drawn. The SoC must fill over
  the block and run the density checks on the chip (doc/integration.rst, section Fill and density).
- Mutant survivors 20, 24 and 98 cannot be observed at the ports; the specification's Verification
  section gives the reason for each.
- No test patterns were generated, so fault coverage is not known; a capture cycle with `scan_en` low and
  `test_mode` high is timed in neither mode.
- Metastability and real route delays at the crossings were not simulated.
- The field's load edge is checked by an assertion in the readout, since the ports show a late load only
  when a status snapshot falls on that cycle.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis into build/synth/ |
| `make floorplan scan pdn place cts groute route gds` | the layout stages, each saving a database in build/flow/ |
| `make signoff` | every stage to GDS, the whole sign-off run (`SIGNOFF_FLAGS=--release` for a release), then the own checks, the hand-off views and the abstract comparison |
| `make spare-table` | copies the flow's table of spare clusters to doc/spare_clusters.csv |
| `make abstract-compare abstract-faults` | the hand-off abstract against release 1.1's outline and pins, and the comparison's fault |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC and lane skew reports in build/handoff/, read back |
| `make timing-modes` | timing by mode, corner and path group, with the endpoints under each exception |
| `make bench` | the twelve testbench runs in the simulator |
| `make checks` | latency, four-state reset, lane crossing race, utilization, floorplan and scan rules, scan shift, spare cells |
| `make check-lane-skew check-clock-tree` | lane skew and core clock tree on the routed design |
| `make check-place equiv` | placement gate and equivalence check of the placed netlist |
| `make check-faults check-place-faults equiv-faults handoff-faults timing-modes-faults` | each own check on its deliberate bad input |

Each stage is redone when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Tools

The project needs `signoff`, the sign-off command, which judges the design from `signoff/vaduz_hist.toml`;
only its SIGNOFF PASS counts as signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD draws the
pictures and writes nothing else, KLayout merges the GDS, Verilator runs the latency and race harnesses, and
Python 3 (with NumPy for the spare check) runs the model and the check scripts.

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
| doc/ | specification, interface, integration notes, design review, the table of spare clusters, release 1.1's abstract pins, pictures |
| runs/ | run table and run records |
| tools/ | tool-specific scripts, command lines and versions |
