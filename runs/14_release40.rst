Release 4.0: 133 MHz grade
==========================

Release 4.0 is a new base with release 3.0's function. One layout is closed against the 133 MHz grade's
core period of 7.5 ns and signed off twice: as ``vaduz_hist`` against the specification's limits at
8.333 ns, and as ``vaduz_hist_133`` against the grade's limits at 7.5 ns, with every bound at 7.0 ns.
Outline, pins, floorplan, macro places, grid, lane front ends, scan rules and spare clusters are release
3.0's. The constraints take the core period from ``CORE_PERIOD_NS``, which the flow sets to 7.5 ns and each
sign-off configuration sets as a mode variable.

Worst paths at 7.5 ns
---------------------

Release 3.0's routed layout, timed at 7.5 ns with its own sign-off extraction
(``flow/report_endpoints.tcl``, ``scripts/endpoint_classes.py``), had 266 setup endpoints under 0.9 ns::

    SRAM read into the bank word register              256    0.133  g_bank[6].u_bank.u_word[15]$_DFF_PP0_/D
    m_axis_tready into u_stream_out                      5    0.550  u_stream_out.buffer_count[3]$_DFFE_PP0P_/D
    frame control                                        2    0.731  u_window_table.read_a_entry[8]$_DFF_PP0_/D
    bank pipeline                                        3    0.807  g_bank[2].u_bank.written_data_newer[25]$_DFF_PP0_/D

Every path met 7.5 ns already. The SRAM read lives on the clock lead: 6.96 ns of access, 0.24 ns of setup
and 0.25 ns of uncertainty leave 0.05 ns, and release 3.0's lead of 0.293 ns gave +0.133 ns at worst. The
fix is a larger lead (review row G1). The tree stage's lead target went to 0.40 ns, which routed at
0.362 ns, then to 0.44 ns, which routed at 0.438 ns, within the window of 0.35 to 0.45 ns. The other
classes came out at +0.885 ns or above 0.9 ns in the layout built and repaired at 7.5 ns, with no
change to the RTL or to a path's stage count.

=============================================  ===========================  ===========================
class, endpoints under 0.9 ns at 7.5 ns        release 3.0                  release 4.0
=============================================  ===========================  ===========================
SRAM read into the bank word register          256, worst +0.133 ns         256, worst +0.293 ns
``m_axis_tready`` into the stream stage        5, worst +0.550 ns           1, +0.885 ns
frame control into the window table            2, worst +0.731 ns           none
bank pipeline (forward history)                3, worst +0.807 ns           none
=============================================  ===========================  ===========================

By bank, the SRAM read's worst slack at 7.5 ns went from 0.208, 0.212, 0.222, 0.194, 0.190, 0.197, 0.133
and 0.232 ns to 0.362, 0.391, 0.378, 0.367, 0.293, 0.408, 0.384 and 0.383 ns. The 257 endpoints under
0.9 ns are listed in runs/14_release40_endpoints.tsv: the 32 ``u_word`` registers of each bank and the
stream stage's ``buffer_count[3]``. By region, the worst slack at 7.5 ns is 0.935 ns in the north strip,
0.372 ns in the spine and 0.293 ns in the channels, which leaves 0.685, 0.122 and 0.043 ns after a spare's
0.25 ns of wire (*Vaduz-HIST specification*, section Spare cells).

What failed on the way
----------------------

- The first layout at 7.5 ns (release 3.0's RTL, ``signoff run --only slack,electrical,clocks`` of
  ``vaduz_hist_133``) met setup with +0.232 ns but read hold into ``g_bank[3]``'s ``B_DIN[4]`` at
  +0.033 ns at the fast corner, thinner than release 3.0's +0.050 ns. The flow's own extraction gave
  +0.058 ns there. The repair stages now ask the SRAM clock pins for 0.06 ns more hold than the
  constraints, which stays in the flow. Sign-off then read +0.071 ns.
- The first layout with the narrowed readout gates failed sign-off's electrical check::

      fail fanout/func/slow_1p08V_125C: 1 pins over; worst lane_b_clk_rest/X 10 (at most 8)

  The tree builder had hung nine leaves and a branch on lane B's scripted branch buffer. The tree stage now
  splits any tree or trunk net over 8 loads by place, behind a copy of its driver.
- With the lead aimed at 0.40 ns the routed lead was 0.362 ns, at the window's lower edge, with +0.215 ns
  on the SRAM read at 7.5 ns and hold +0.054 ns. Aimed at 0.44 ns it routed at 0.438 ns: +0.294 ns, hold
  +0.099 ns, skew 0.553 ns of 0.6.
- The hand-off sessions inherited the flow's exported 7.5 ns, so the 120 MHz hand-off SDC was at first
  written at 7.5 ns. Every session that reads the committed constraints now gets its period explicitly,
  and the view check holds each SDC file to its grade's period.

Readout clock gates
-------------------

In release 3.0 all ten readout gates were enabled by ``readout_active``, which is high for 74% of the
workload, and each gated tree of ``buf_16`` cells cost more than its flops saved. Release 4.0 keeps gates
only on stages with valid bits of their own that are idle in most readout cycles, and runs the sequencer,
gather spine and peak finder (319 flops) on the free clock. Duty is the enable's share of readout cycles in
the workload run. Power per flop is the gate's tree and its registers from ``make power-breakdown`` on
sign-off's power table at 8.333 ns. Release 2.1's readout, with no gate, cost 6.4 uW a flop (5.54 mW for
865 flops), and release 4.0's free readout flops cost 7.7 uW a flop.

=======================================  =====  ========  ======================  =======================
gate                                     flops  duty      release 3.0 (uW/flop)   release 4.0 (uW/flop)
=======================================  =====  ========  ======================  =======================
gather pair (4)                          33     24.9%     7.9 to 9.7              2.0 to 2.5
column group (2)                         33     49.8%     7.3 to 8.0              3.9 to 4.4
decision stages and table write          253    13.8%     6.6 (215 flops)         0.9
descriptor entry copies (new)            96     4.6%      in control and peak     0.35
control, gather, peak finder             319    free      6.8 to 7.6              free clock
=======================================  =====  ========  ======================  =======================

Every gated group now costs less per flop than the same flops on the free clock. The readout unit fell from
6.39 to 3.34 mW at 8.333 ns (clock 3.11 to 1.27 mW, registers 3.24 to 2.03 mW), and the design keeps 165
gates over 5,772 of 6,845 flops. The price is in the binning window: the free readout flops are clocked
there too, and power in binning rose from 21.5 to 24.1 mW at 8.333 ns.

Power
-----

================================  ==============  ================  ================
figure                            release 3.0     4.0 at 8.333 ns   4.0 at 7.5 ns
================================  ==============  ================  ================
power on the workload (mW)        18.552          15.572            16.719
clock network (mW)                7.611           5.822             6.324
registers (mW)                    8.649           7.450             7.963
whole workload, by phase (mW)     18.546          15.566            16.717
binning window (mW)               21.516          24.061            24.318
readout window (mW)               20.562          15.785            17.051
================================  ==============  ================  ================

The power by phase runs the workload on the routed netlist at each grade's period (``make power-phases``);
the windows move with the period (binning 89.2 to 95.7 us and 43.8 to 50.3 us, readout 95.9 to 130.6 us
and 50.5 to 81.7 us). The goal of 28.5 mW holds at both grades.

Before and after
----------------

=====================================  ===============  ===============  ===============
figure                                 release 3.0      4.0, 120 MHz     4.0, 133 MHz
=====================================  ===============  ===============  ===============
setup WNS, func slow (ns)              +0.945           +0.935           +0.294
hold WNS, func fast (ns)               +0.050           +0.099           +0.099
hold into an SRAM data pin, fast (ns)  +0.050           +0.12            +0.12
shift setup, hold (ns)                 +3.337, +0.068   +2.150, +0.099   same
core insertion, skew at slow (ns)      2.296, 0.363     2.291, 0.553     same
SRAM lead at slow (ns)                 0.293            0.438            same
lane skew (ns)                         0.072            0.105            same
clock pin slew, typ (ps)               51.9             51.5             same
capture to commit (core cycles)        12.20            12.20            12.33
routed cells                           30,088           31,005           same
=====================================  ===============  ===============  ===============

Setup at 120 MHz is a lane capture path, which does not depend on the core period. The core clock's worst
at 8.333 ns is +1.126 ns (``make timing-modes``). Hold, shift and the clock tree are the same at both
grades, because nothing in them depends on the core period.

Sign-off
--------

The run ``rec40`` built a clean checkout of a81b083 to GDS (its DEF equals the working build's) and ran
both sign-off levels with ``--record``, main and extra DRC rules, 107 minutes::

    vaduz_hist:     figures: ... power_mw=15.572 period_ns=8.333 setup_slack_ns=0.93486 hold_slack_ns=0.099152 timed_endpoints=41852 ... max_delays_ns=7
                    SIGNOFF PASS vaduz_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    vaduz_hist_133: figures: ... power_mw=16.719 period_ns=7.5 setup_slack_ns=0.29372 hold_slack_ns=0.099152 timed_endpoints=41852 ... max_delays_ns=7
                    SIGNOFF PASS vaduz_hist_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Static IR drop was 0.12% (VSS) at 120 MHz and 0.13% at 133 MHz; DRC and LVS clean. Coverage reached every
line and branch, and the mutants gave 26 of 30 and 19 of 20 with two control mutants proved equivalent,
survivors 1, 17, 20, 25 and 100 (*Vaduz-HIST specification*, section Mutant survivors).

The own checks of both grades ran on the working build of the same layout: latency at 8.333 and 7.5 ns,
four-state reset with 165 gate enables, crossing race, utilization, floorplan and scan rules, scan shift
through every chain, spares, lane skew, clock tree, check-faults, lockstep with its faults, the assertion
faults, the spare and ECO slack faults, power breakdown and power by phase at both grades with their
faults, hand-off with both grades' SDC read back and its faults, the abstract against release 3.0's
outline and 116 pins, and the base-layer check against the table from a clean rebuild of 7393ec5: 38 faults
seen, every check passed. CI (``.ci/run``) passed on a clean clone of 6f87b3f in 10 minutes, 16 steps.

The release run ``release40`` made ``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8`` on a clean
checkout of a701404 beside the lock, with an empty build folder: every stage to GDS, both levels with the
release bars (lock and record compared with runs/signoff.csv; the kit's extra DRC rules are not run at
this size), then the own checks of both grades, hand-off, abstract and base-layer check, 27 minutes::

    vaduz_hist:     figures: ... power_mw=15.572 period_ns=8.333 setup_slack_ns=0.93486 hold_slack_ns=0.099152 timed_endpoints=41852 ... max_delays_ns=7
                    SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    vaduz_hist_133: figures: ... power_mw=16.719 period_ns=7.5 setup_slack_ns=0.29372 hold_slack_ns=0.099152 timed_endpoints=41852 ... max_delays_ns=7
                    SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS latency at 8.333 ns: worst 12.20 core cycles (13 rounded up), 13.20 (14) with a late synchronizer edge, limit 14
    PASS latency at 7.5 ns: worst 12.33 core cycles (13 rounded up), 13.33 (14) with a late synchronizer edge, limit 14
    PASS check-clock-tree: insertion 2.291 ns of 2.70, skew 0.553 ns of 0.60, SRAM lead 0.438 to 0.438 ns (slow)
    PASS check-lane-skew: worst spread 0.105 ns (lane b func slow) of 0.40
    PASS eco slack: worst margin +3.596 ns at 8.333 ns, +2.763 ns at 7.5 ns
    PASS power-phases: binning 24.061 mW, readout 15.785 mW        (120 MHz)
    PASS power-phases: binning 24.318 mW, readout 17.051 mW        (133 MHz)
    PASS readback: the model within 0.015 ns and the hand-off SDC of vaduz_hist and vaduz_hist_133 within 0.001 ns of the netlist at slow, typ, fast
    PASS abstract against the release: outline 2479.68 x 1549.80 um and 116 pins equal
    PASS base_layers: 10 base layers of build/flow/vaduz_hist.gds (17160138 polygons) match doc/masks/release40_base_layers.tsv

The mutant survivors were the same five, every own check passed and 38 faults were seen; the target ended
with exit status 0. The figures equal those of ``rec40``.

What is not checked
-------------------

- The SRAM read keeps +0.29 ns at 7.5 ns in the channels, so a metal-only fix of a bank pipeline register
  has little room at the grade beyond a spare's wire. The ECO plan stops such a fix before the edit.
- The ``m_axis_tready`` path runs through a chain of ``inv_1`` cells that synthesis built for its fanout
  of 35; it meets with +0.885 ns at 7.5 ns and was left alone.
- Density rules were not run and no fill is drawn, as in release 3.0.
