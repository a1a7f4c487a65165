Release 5.0: the 80-pixel derivative released
==============================================

Release 5.0 adds the 80-pixel derivative ``vaduz_hist_80`` beside release 4.0's 64-pixel block. The RTL
of both sizes is unchanged since the derivative's freeze (253e269), the derivative's layout is the one
fixed at 8fb68a7 and signed off in run ``pass80f``, and the 64-pixel layout is release 4.0's. This release
adds the derivative's outline as a locked goal, its hand-off views, its abstract reference and base-layer
table, and one ``make signoff`` that builds both layouts and signs off all three levels.

What changed
------------

- Lock: the derivative's limits now hold ``die_area_um2`` between 4,691,530 and 4,691,550 um2 as a goal,
  the outline that the specification fixed at the freeze (2,739.84 x 1,712.34 um). ``signoff lock``
  passes.
- Hand-off for any design: the view writers (``flow/write_abstract.tcl``, ``flow/write_model.tcl``,
  ``flow/write_constraints.tcl``), the read-back scripts and the hand-off faults take the design's top
  and hierarchy prefix from its settings. Every timing view is still written in a session that loads one
  corner alone. ``make DESIGN=vaduz_hist_80 handoff`` writes the derivative's GDS, LEF, Liberty and SPEF at
  three corners, netlists, SDC of ``func`` and ``shift`` at 120 MHz for each corner, and lane skew reports,
  in build/vaduz_hist_80/handoff/.
- Pin table read-back: ``scripts/pin_table.py --lef ... --check TABLE`` writes the pin table of the
  integration notes from the abstract LEF and compares it line by line with the committed table of the
  design (die size, sides, order, layers, positions, pitches, supply stripes). It runs in every hand-off
  read-back, and its fault swaps the shapes of ``lane_b_data[3]`` and ``[4]`` in a copy of the LEF.
- Design settings: the reference abstract (``RELEASE_ABSTRACT``), the base-layer table
  (``BASE_LAYERS_TABLE``) and the pinned thread count (``DESIGN_THREADS``: 8 and 7) are set for each design.
  The derivative's routed DEF at 7 threads equals the one at 8 (a clean build of d6c9f4c against run
  ``pass80f``'s), so both layouts run side by side on 15 cores.
- ``make signoff`` without ``DESIGN`` builds both layouts to GDS side by side, then signs off
  ``vaduz_hist`` and ``vaduz_hist_133`` with the 64-pixel block's own checks, hand-off, abstract and
  base-layer steps, then ``vaduz_hist_80`` with its own, one sign-off run at a time, and writes the wall
  times to build/signoff_designs/times.txt.
- Derivative's references, written by their generators from a clean checkout of 709dd0e
  (``make DESIGN=vaduz_hist_80 gds base-layers-table handoff-views``): doc/masks/vaduz_hist_80_release50_base_layers.tsv
  and doc/abstracts/vaduz_hist_80_release50.lef (outline and 120 pins). A clean build of d6c9f4c gave the
  same table and abstract, and the release run's own build matches them (below).

What failed on the way
----------------------

The first release run, ``release50a`` (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
abebb06, 49 minutes), failed on the derivative's base layers::

    SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vaduz_hist_80: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL base_layers: Activ.drawing (1/0) differs: polygons 5125972 -> 5128852, area 2104185.904025 -> 2104044.151825 um2, ...
    (GatPoly, Cont, pSD, NWell, TEXT, Recog.diode and prBoundary differ as well)
    FAIL signoff: base-layers
    FAIL signoff: vaduz_hist_80

The top make exports the 64-pixel block's flow core period (7.5 ns) and its thread count, and the
derivative's settings leave both to the environment, so the derivative was synthesized, placed and
repaired against 7.5 ns: 34,549 routed cells against its frozen layout's 34,215, power 15.96 mW, hold
+0.065 ns. It still signed off at 120 MHz, but its base layers were not those of its committed table, and
the check caught it. Each design's make now starts with ``CORE_PERIOD_NS`` and ``NUM_THREADS`` unset
(command-line values still pass) and prints the period and threads it builds with at the head of its
layout log (commit 4446585).

Release run
-----------

The release run ``release50b`` made ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
4446585 beside the lock, with an empty build folder: both layouts from every stage to GDS side by side
(the 64-pixel block at 8 threads and flow core period 7.5 ns, the derivative at 7 threads and 8.333 ns, as
each layout log's first line says), then ``vaduz_hist``, ``vaduz_hist_133`` and ``vaduz_hist_80`` with the
release bars (lock, goals and record compared with runs/signoff.csv; the kit's extra DRC rules are not run
at this size), each size followed by its own checks, hand-off with read-back and faults, abstract
comparison and base-layer check. Exit status 0. Wall times from build/signoff_designs/times.txt::

    layouts of vaduz_hist vaduz_hist_80 side by side: 88 s
    sign-off and own checks of vaduz_hist: 1900 s
    sign-off and own checks of vaduz_hist_80: 1253 s
    make signoff in all: 3241 s

Sign-off's lines::

    vaduz_hist:     figures: ... power_mw=15.572 period_ns=8.333 setup_slack_ns=0.93486 hold_slack_ns=0.099152 timed_endpoints=41852 ... max_delays_ns=7
                    SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    vaduz_hist_133: figures: ... power_mw=16.719 period_ns=7.5 setup_slack_ns=0.29372 hold_slack_ns=0.099152 timed_endpoints=41852 ... max_delays_ns=7
                    SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    vaduz_hist_80:  figures: ... die_area_um2=4.6915e+06 ... power_mw=16.091 period_ns=8.333 setup_slack_ns=0.94173 hold_slack_ns=0.079121 timed_endpoints=47680 ... max_delays_ns=7
                    goals: die_area_um2/min 4.6915e+06 (at least 4.6915e+06), die_area_um2/max 4.6915e+06 (at most 4.6916e+06)
                    SIGNOFF PASS vaduz_hist_80: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's own checks and views in the same run::

    PASS latency vaduz_hist_80 at 8.333 ns: worst 12.20 core cycles (13 rounded up), 13.20 (14) with a late synchronizer edge, limit 14
    PASS reset_x: 6 control outputs and 191 clock gate enables over 900 core cycles after the last reset release, 3 runs, unknown: none
    PASS floorplan: every rule met; 50.18%, die aspect 1.6001:1, 12 chains of 713 712 713 712 713 712 713 712 712 481 481 415 flops
    PASS scan: 12 of 12 chains shift with their traced length
    PASS spares: 89 clusters, worst radius 190.74 um (limit 200) over 1576718 sites
    PASS check-clock-tree: insertion 2.344 ns of 2.70, skew 0.372 ns of 0.60, SRAM lead 0.276 to 0.276 ns (slow)
    PASS check-lane-skew: worst spread 0.063 ns (lane b func slow) of 0.40, setup 0.503 and hold -0.061 ns at the pins
    PASS power-phases: binning 24.535 mW, readout 16.237 mW
    PASS handoff: 18 views in build/vaduz_hist_80/handoff
    PASS check-abstract: outline 2739.84 x 1712.34 um, 118 signal pins and 93 supply stripes agree with the GDS, obstructions Metal1 to TopMetal1 cover it
    PASS pin table: the 118 signal and 2 supply pins of build/vaduz_hist_80/handoff/vaduz_hist_80.lef give doc/pins_80.rst
    PASS readback: the model within 0.015 ns and the hand-off SDC of vaduz_hist_80 within 0.001 ns of the netlist at slow, typ, fast
    PASS abstract against the release: outline 2739.84 x 1712.34 um and 120 pins equal
    PASS base_layers: 10 base layers of build/vaduz_hist_80/flow/vaduz_hist_80.gds (21146237 polygons) match doc/masks/vaduz_hist_80_release50_base_layers.tsv

The 64-pixel block's own checks passed as in release 4.0 (lockstep, latency at both periods, four-state
reset, crossing race, floorplan, scan, spares, ECO slack, power by phase at both grades, hand-off, abstract
against release 1.1's 116 pins, base layers against release 4.0's table). Faults seen: 39 on the 64-pixel
block (release 4.0's 38 and the new pin-table fault) and 16 on the derivative (``sram_clock_moved``,
``lane_delay_swapped``, ``liberty_hold_dropped``, ``liberty_setup_shifted``, ``sdc_helper_kept``,
``sdc_derate_dropped``, ``sdc_grade_period``, ``lef_pin_moved``, ``lef_pins_swapped``,
``lane_summary_edited``, ``abstract_pin_moved``, the three base-layer faults and the two spine faults).

Both routed DEFs equal the earlier ones: the 64-pixel block's that of ``release40``, the derivative's that
of ``pass80f``, so the record check compared equal figures. The derivative's model is within 4.1, 3.7 and
2.9 ps of its netlist at slow, typical and fast, at worst on ``readout_busy``.

Times of the derivative's function checks
------------------------------------------

Sign-off's note for a bench is about 40 s for all runs together. In this run the derivative's twelve RTL
runs took 39.1 s (``rtl_simulation_s``; its bench check 74 s with the build), against 28.5 to 34.7 s in
earlier runs, and the 64-pixel block's 19.0 and 19.2 s. The gate-level check took 532 s and the mutant
check 750 s for the derivative, against 326 and 587 s for ``vaduz_hist``. No check timed out, so no
time-out setting was changed, and no bench run was shortened or dropped. The derivative's bench sits at the
edge of the note; its longest runs are ``forward`` (6.9 s), ``resets_core`` (6.5 s) and ``windows`` (6.1 s),
the simulator's own wall times in the run's logs, which sum to the 39.1 s.

Figures
-------

===============================================  ==============================  ==============================
figure                                           ``vaduz_hist``, 120 MHz         ``vaduz_hist_80``, 120 MHz
===============================================  ==============================  ==============================
die, pins                                        2,479.68 x 1,549.80 um, 116     2,739.84 x 1,712.34 um, 120
routed cells, utilization                        31,005, 52.7%                   34,215, 52.1%
setup WNS func slow, shift slow (ns)             +0.935, +2.150                  +0.942, +2.157
hold WNS fast (ns)                               +0.099                          +0.079
stream outputs, ``m_axis_tready`` (ns)           +2.719, +1.701                  +2.530, +1.004
core insertion, skew, SRAM lead at slow (ns)     2.291, 0.553, 0.438             2.344, 0.372, 0.276
mean arrivals ``core_clk``, ``ring_clk`` (ns)    2.107, 1.124                    2.156, 1.080
power, binning and readout windows (mW)          15.57; 24.06, 15.79             16.09; 24.54, 16.24
static drop, worst rail                          0.116%                          0.133%
mutants, survivors                               26 of 30; 1, 17, 20, 25, 100    28 of 30; 9, 16, 110
===============================================  ==============================  ==============================

The stream slacks are the hand-off read-back's budget slacks at the slow corner. The derivative's
``m_axis_tready`` keeps 0.70 ns less than the 64-pixel block's: its budget counts from the core clock's
mean register arrival, and the stream stage's count register takes its clock about 0.31 ns before that
mean in the larger tree, with the rest in six small cells from the pin (run record *Derivative
vaduz_hist_80: trial and first pass*). It meets the 4.2 ns budget and was left as it is.

CI
--

``.ci/run`` with an empty HOME on a clean clone of af9a972 passed 25 steps in 6 minutes, among them the new
``check-pins`` on both designs' placed DEFs.

What is not checked
-------------------

- The faults of checks that read no layout (lockstep, assertions, ECO slack and spares, power tables,
  check-faults) are seen on the 64-pixel block alone; the same scripts serve the derivative.
- The metal-only ECO stages take the 64-pixel block alone; the derivative's base-layer table waits for its
  first fix.
- Density rules were not run and no fill is drawn, as in release 4.0.
- The derivative's bench takes 39.1 s against sign-off's 40 s note.
