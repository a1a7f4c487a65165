Derivative vaduz_hist_80: trial and first pass
==============================================

``vaduz_hist_80`` is the block at 80 pixels behind a wrapper of its own, with ten banks and twelve scan
chains. The flow builds it with ``make DESIGN=vaduz_hist_80`` in build/vaduz_hist_80 from the settings in
flow/designs/vaduz_hist_80.mk, at 8.333 ns. Release 4.0's 64-pixel block is rebuilt from the same scripts
and its GDS still matches doc/masks/release40_base_layers.tsv.

Trial synthesis
---------------

The RTL elaborated at 80 pixels without a change. Synthesis gave 24,636 cells (sign-off's count, run
``pass80``) with 7,789 registers, against 23,105 and 6,845 for the 64-pixel block (run ``rec40``, at
7.5 ns). The 944 more registers are the ones the plan counted (512 in the window table, two banks with
their queues, the fifth gather pair and third column group, wider selects). The synthesized 64-pixel
netlist is the same file before and after every change of this work.

The first placement (commit fc6d437, trial outline of 5,591 sites by 438 rows, die 2,733.60 x 1,708.56 um)
had 30,841 cells, and 30,950 once the spare lattice was mended (below). Both are under the plan's estimate
of 33,000 to 33,400 placed cells. The routed design of run ``pass80`` has 33,892 cells against the estimate
of 35,000. By unit (``scripts/unit_cells.py``, a logic cell counted with the first register it reaches, so
the window table's read multiplexers count in dispatch and the readout):

======================  ===============  ===============  ===============  ===============
unit                    64 placed        80 placed        64 routed        80 routed
======================  ===============  ===============  ===============  ===============
window table            7,080            7,521            7,672            8,160
banks (8 / 10)          4,834            6,002            5,723            7,310
readout                 4,006            4,254            4,224            4,430
dispatch                3,406            3,803            3,568            3,930
lane A front end        1,824            1,806            2,013            1,999
lane B front end        1,808            1,791            2,025            1,989
spares                  1,105            1,513            1,105            1,513
stream stage            1,466            1,432            1,633            1,560
ring                    1,193            1,179            1,298            1,230
frame control           959              978              1,002            1,015
other                   651              671              741              750
total                   28,332           30,950           31,004           33,892
buffers and inverters   9,395            9,616            12,076           12,558
======================  ===============  ===============  ===============  ===============

The 64-pixel columns count main's rebuild of release 4.0's layout, whose base layers match release
4.0's. Fill, decap and antenna cells are not counted.

Worst paths by class
--------------------

The trial placement met 8.333 ns with +0.851 ns at the slow corner, estimated wires and ideal clocks, so no
class needed the RTL: the event path and the gather keep their stage counts. After routing, sign-off's
extraction at the slow corner gives (``flow/report_endpoints.tcl`` on run ``pass80``'s database and SPEF):

===================================================  ==================  ==================
class (worst endpoint)                               trial placement     routed, pass80
===================================================  ==================  ==================
SRAM read into a bank word register                  +0.851              +1.001
lane capture from the pins                           +0.970              +0.948
``m_axis_tready`` into the stream stage              +0.976              +0.940
core reset recovery                                  +1.370              +3.341
80:1 window read (frame control to window table)     +1.433              +1.771
bank pipeline (forward history)                      +1.702              +1.570
dispatch C5 decode and slot map                      +1.681              above 2.0
stall loop (dispatch into the lane FIFO read)        +1.777              above 2.0
gather (bank into readout, readout to stream)        above 2.0           above 2.0
===================================================  ==================  ==================

The SRAM read gains the clock lead of 0.32 ns. The 80:1 window read, the mod-10 decode, the stall loop to
ten queues and the longer gather, which the plan named as risks, all keep more than 1.7 ns. The
``m_axis_tready`` path has 0.76 ns less slack than at 64 pixels (+1.701 ns in run ``rec40``). Its budget
is set against the core clock's mean arrival (2.268 ns), and the stream stage's ``buffer_count[3]`` takes
its clock at 1.962 ns, 0.31 ns earlier. The 2.3 ns from the pin run through six cells of the smallest
sizes. It meets its 4.2 ns budget and is left for closure.

In shift mode the placed layout showed a reset recovery path of +0.396 ns under the 7.0 ns bound: core_rst_n
reaches the far banks' flops through 40 buffers when test mode bypasses the synchronizer. The clock tree
stage's repair shortened it, and the routed shift setup is +3.644 ns (run ``pass80``).

What failed on the way
----------------------

* The first placement stopped in the spare stage: "no room for a cluster near (715.7, 601.0)". The spare
  lattice took the fifth pair for part of the west column, and a cluster pushed off the clock trunk band
  was moved below it, out of its area. The lattice now splits the spine into the part above the pair and
  one part on each side, and a cluster moves to the other side of the band when its own side leaves the
  area.
* The spare check then failed on the area names and on the radius (213.4 um, 764 sites over 200 um): a
  lattice point was dropped for a north-strip cluster 68 um away, and the taller north strip moves more
  clusters aside for the lane capture regions. A point is now dropped only for a cluster within one
  cluster width, and the derivative's lattice is laid for 170 um (178 um at 64 pixels): 89 clusters,
  worst radius 192.1 um. The 64-pixel spare table is unchanged.
* The outline of 440 rows, the smallest core at or under 52%, left the placed design at 49.96%, under the
  utilization check's 50%. The rule is 52% from the routed design, and 439 rows come nearer to it (52.1%
  routed, 50.18% placed).

First full pass, run pass80
---------------------------

``make DESIGN=vaduz_hist_80 signoff`` on a clean checkout of commit f1e32bd beside the lock, build folder
empty, trial outline: every stage to GDS, ``signoff run signoff/vaduz_hist_80.toml --record`` in both modes
with the main and extra DRC rules, then every own check of the derivative. Exit 0, 41 minutes::

  PASS  slack        39 of 39 items passed, 147 s
  PASS  power        6 of 6 items passed, 265 s
  PASS  clocks       28 of 28 items passed, 280 s
  PASS  mutants      2 of 2 items passed, 753 s
        note: survivor 9 (all): rtl/vh_dispatch.sv:179: '|request[bank] & ~room_for_one[bank]' stuck at 0 ...
        note: survivor 16 (all): rtl/vaduz_hist.sv:353: u_core.u_window_table.read_a_enable stuck at 1
        note: survivor 110 (control): rtl/vh_bank.sv:27: u_core.g_bank[4].u_bank.port_a_enable stuck at 1
  PASS  drc          3 of 3 items passed, 2182 s
  figures: bench_lane_rate_pct=100 bench_readout_cycles=5222 bench_pixels=80 synth_cells=24636
    die_area_um2=4.6705e+06 core_area_um2=4.4432e+06 cell_area_um2=8.1907e+05 wire_length_um=2.465e+06
    power_mw=16.024 period_ns=8.333 setup_slack_ns=0.9479 hold_slack_ns=0.08213 timed_endpoints=47680
    exceptions=10 excepted_endpoints=16734 max_delays_ns=7 readout_cycles_per_pixel=65.275
  SIGNOFF PASS vaduz_hist_80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No check failed. Lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, parasitics, corners, electrical, sdc, constrained, exceptions, ir, lvs and
goals passed as well.

===========================================  ==========================  ==========================
figure                                       vaduz_hist_80, pass80       vaduz_hist, rec40
===========================================  ==========================  ==========================
setup WNS, func slow (ns)                    +0.948 (lane A capture)     +0.935 (lane capture)
hold WNS, func fast (ns)                     +0.083                      +0.099
shift setup, slow / hold, fast (ns)          +3.644 / +0.082             +2.150 / +0.099
stream outputs / ``m_axis_tready`` (ns)      +2.814 / +0.940             +2.719 / +1.701
core insertion, skew at slow (ns)            2.309, 0.415                2.291, 0.553
SRAM lead at slow (ns)                       0.320 (window 0.2 to 0.35)  0.438 (window 0.35 to 0.45)
lane skew (ns)                               0.068                       0.105
clock pin slew, typ (ps)                     52.2                        51.5
capture to commit at 8.333 ns (cycles)       12.20 (13.20)               12.20 (13.20)
readout (cycles, a pixel)                    5,222, 65.3                 4,182, 65.3
power on the workload (mW)                   16.02                       15.57
clock network, registers (mW)                6.35, 7.52                  5.82, 7.45
binning, readout window (mW)                 24.41, 16.17                24.06, 15.79
static drop VDD / VSS                        0.116% / 0.125%             0.12% (VSS)
routed cells, utilization                    33,892, 52.3%               31,005, 52.7%
scan chains                                  9 x 712 to 713, 481, 481,   7 x 781 to 782, 481, 481,
                                             415                         415
spare clusters, worst radius                 89, 192.1 um                65, 195.5 um
===========================================  ==========================  ==========================

The clock tree, lane skew, latency, four-state reset (191 gate enables), crossing race, utilization,
floorplan, scan and spare rules and both faults of the fifth pair's rule passed in the same run
(``make signoff``'s own checks). The derivative's power is within the specification's 28.5 mW with 12.5 mW
to spare, below the plan's estimate of 18 to 20 mW.

Outline at the freeze
---------------------

The RTL was frozen at commit 253e269, its last change (the saturated pixel count held to its 7-bit field,
which leaves the 64-pixel netlist as it was). From run ``pass80``'s 819,067 um2 of routed cells and the
1,506,501 um2 of the ten macros, the core must hold 4,472,247 um2 at 52%. The nearest whole sites and rows
at 1.6:1 are 5,604 by 439 (2,689.92 x 1,659.42 um) in a die of 2,739.84 x 1,712.34 um (4,691,537.6 um2,
1.6001:1), commit 8fb68a7. On it the flow routes 34,215 cells at 52.1% with setup +0.943 ns and hold
+0.088 ns in shift mode, +0.092 ns in func (the flow's own extraction), and every own check passes. The specification's section 80-pixel
derivative gives the derivation, and the integration notes the 120 pins in their order.

.. image:: ../doc/images/routed_80_pass80.png

Sign-off on the fixed outline, run pass80f
------------------------------------------

``make DESIGN=vaduz_hist_80 signoff`` again, on a clean checkout of commit dfbe740 beside the lock with the
build folder empty, now on the fixed outline. Its ``--record`` wrote the derivative's rows of
runs/signoff.csv. Exit 0, 42 minutes::

  PASS  slack        39 of 39 items passed, 112 s
  PASS  clocks       28 of 28 items passed, 216 s
  PASS  power        6 of 6 items passed, 266 s
  PASS  ir           2 of 2 items passed, 522 s
  PASS  lvs          10 of 10 items passed, 605 s
  PASS  mutants      2 of 2 items passed, 777 s
  PASS  drc          3 of 3 items passed, 2304 s
  figures: bench_lane_rate_pct=100 bench_readout_cycles=5222 bench_pixels=80 synth_cells=24636
    die_area_um2=4.6915e+06 core_area_um2=4.4637e+06 cell_area_um2=8.2041e+05 wire_length_um=2.4816e+06
    power_mw=16.091 period_ns=8.333 setup_slack_ns=0.94173 hold_slack_ns=0.079121 timed_endpoints=47680
    exceptions=10 excepted_endpoints=16734 max_delays_ns=7 readout_cycles_per_pixel=65.275
  SIGNOFF PASS vaduz_hist_80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant survivors are 9, 16 and 110 again, and every own check passed.

===========================================  ==========================  ==========================
figure                                       trial outline, pass80       fixed outline, pass80f
===========================================  ==========================  ==========================
die (um)                                     2,733.60 x 1,708.56         2,739.84 x 1,712.34
routed cells, utilization                    33,892, 52.3%               34,215, 52.1%
setup WNS, func slow (ns)                    +0.948 (lane A capture)     +0.942 (SRAM read, bank 4)
``m_axis_tready`` into the stream stage      +0.940                      +1.030
stream outputs (ns)                          +2.814                      +2.645
hold WNS, fast, func and shift (ns)          +0.083, +0.082              +0.079, +0.079
shift setup, slow (ns)                       +3.644                      +3.760
core insertion, skew at slow (ns)            2.309, 0.415                2.344, 0.372
SRAM lead at slow (ns)                       0.320                       0.276
lane skew (ns)                               0.068                       0.063
capture to commit at 8.333 ns (cycles)       12.20 (13.20)               12.20 (13.20)
readout (cycles)                             5,222                       5,222
power on the workload (mW)                   16.02                       16.09
binning, readout window (mW)                 24.41, 16.17                24.54, 16.24
static drop VDD / VSS                        0.116% / 0.125%             0.131% / 0.133%
spare clusters, worst radius                 89, 192.1 um                89, 190.7 um
===========================================  ==========================  ==========================

The worst hold path runs from bank 4's ``u_half`` to the scan input of bank 5's ``u_word[3]``, a shift hop
between neighbouring banks, and its 0.079 ns is the same in both modes. The derivative's limits hold no
outline goal yet, so sign-off does not hold the die area to the fixed outline.

.. image:: ../doc/images/routed_80.png

The 64-pixel block after this work, run rel64
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 8fb68a7 beside the lock, build folder
empty: the 64-pixel layout from every stage, both levels with the release bars (lock and record compared
with runs/signoff.csv), then every own check of both grades, the hand-off with read-back, the abstract
against release 1.1's and the base layers. Exit 0, 36 minutes, 38 faults seen::

  SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS abstract against the release: outline 2479.68 x 1549.80 um and 116 pins equal
  PASS base_layers: 10 base layers of build/flow/vaduz_hist.gds (17160138 polygons) match
    doc/masks/release40_base_layers.tsv, 48 s

The figures equal release 4.0's (power 15.572 and 16.719 mW, setup +0.935 and +0.294 ns, hold +0.099 ns),
and the lockstep against release 2.1 passes all twelve runs. The 64-pixel netlist and layout are as
release 4.0 built them.

Not checked
-----------

* No hand-off views (LEF, Liberty, SPEF, SDC by grade) of the derivative are written or read back yet.
* DRC density rules were not run, as for the 64-pixel block.
* Gate-level runs at 80 pixels ran only inside sign-off's gatesim; the bench's time at 80 pixels is 28.5
  to 34.7 s for the twelve runs, near sign-off's 40 s note.
