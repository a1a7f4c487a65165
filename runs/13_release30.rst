Release 3.0: power recovery
===========================

Release 3.0 is a new base. It takes release 2.1's function into the RTL (``window_hold`` in configuration
bit 68) and puts 71 new clock gates on register groups that are idle in most cycles of the workload, at
release 2.1's outline, pins, floorplan, macro places, grid, lane front ends and scan rules. Sign-off's power
on the workload run fell from 31.71 mW to 18.55 mW, against the goal of 28.5 mW.

Breakdown of release 2.1
------------------------

``make power-breakdown`` splits sign-off's power table by class and unit. On release 2.1's layout (run
``eco2``) it gave, in mW:

=================  =======  =========  =====  ======  ======  =====
unit               clock    registers  logic  macros  total   flops
=================  =======  =========  =====  ======  ======  =====
banks (8)          1.667    5.518      0.349  1.353   8.887   1056
readout            1.217    4.281      0.045          5.543   865
stream stage       1.008    2.876      0.144          4.028   558
dispatch           0.809    2.499      0.051          3.359   485
clock trunk        1.913                              1.913
lane FIFOs (2)     0.483    1.945      0.305          2.733   796
frame control      0.194    0.849      0.008          1.051   169
window table       0.451    0.319      0.022          0.793   2108
status (3)         0.301    0.771      0.052          1.124   277
link checkers (2)  0.118    0.251      0.051          0.419   58
rest               0.401    1.319      0.137          1.857   601
total              8.562    20.628     1.164  1.353   31.707  6973
=================  =======  =========  =====  ======  ======  =====

Registers took two thirds. A flop clocked every cycle costs about 2.6 uW at its clock pin whether its data
moves or not, and only the window table entries and the FIFO entries had gates. The workload holds about
13 us of binning in 141 us, so the banks (one read and clear at a time in a readout), dispatch and the
stream buffer are idle most of the time, and the readout about a quarter of it. The SRAMs were left alone:
their ports already hold MEN low when idle and their Liberty gives no clock energy then (review row P4).

Gating
------

The gates follow the breakdown, largest first. Each group, its flops and its enable are in the
specification's section Clock gating. The saving of each group below is sign-off's power of the unit in
release 2.1 less that in release 3.0, clock cells included (run ``rec30``):

==========================================  ======  =====  ===========
group                                       gates   flops  saved (mW)
==========================================  ======  =====  ===========
banks: D stage, U stage, write history      24      1056   5.70
stream buffer entries and output register   16      545    3.23
dispatch lanes and bank queues              10      484    2.86
status snapshots, both sides                6       265    0.88
link checkers                               2       58     0.37
core configuration copy                     1       69     0.44
window table read registers                 2       60     -0.01
readout                                     10      861    -0.85
==========================================  ======  =====  ===========

The window table's figure is the whole unit's, whose 2,048 entries were gated already. The readout is the
unit that costs more: its flops save 1.04 mW, but its gated trees (3.11 mW of clock
against 1.22) are built of ``buf_16`` leaves below ten gates that stay open for three quarters of the run.
The clock trunk fell from 1.91 to 0.88 mW, since the tree above the gates drives 167 gates and about 760
free flops instead of 6,000 flops.

Two places keep the free clock on purpose. The readout's credit count resets to 16, and a two-state
simulation sees an asynchronous reset of a gated flop only at a gated edge: with the count gated, the bench
in sign-off's simulator started a readout with no credit and every run hit its watchdog, while the
four-state simulator passed. The configuration copy keeps its hold multiplexer for the same reason, with its
gate open until the first load.

First layout
------------

The first routed layout (run ``so1``, ``signoff run --only slack,electrical,clocks,power,ir``) gave
18.55 mW, but failed electrical and clocks: the ring side of the three status snapshots sits behind gates
on ``ring_clk``, and the clock tree stage built trees only behind gates on the core and lane trees. The
small-tree step then put one ``buf_4`` on each, which drove up to 48 flops (fanout limit 8) at 236 ps of
clock slew::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst _00717__clkbuf27632/X 48 (at most 8)
    fail slew/func/typ_1p20V_25C: 235.96 ps (at most 150), u_lane_a_status.dst_data[42]$_DFFE_PP0P_/CLK; 134 of 6845 pins over

The clock tree stage now also builds trees behind the gates on ``ring_clk``. The same run first stopped in
the SRAM lead trim (ODB-0369): the chain without its last buffer came nearest the target, and the stage
reconnected the tap while it was still dont_touch. That path had never run before. Both fixes are in
``flow/cts.tcl``; run ``so3`` then passed slack, electrical, clocks and power.

Two tree trials were judged on routed layouts with the same partial sign-off and dropped:

- Gated trees built from ``buf_2`` to ``buf_8`` only (``so4``): the tree builder still placed ``buf_16`` at
  the leaves, and power rose to 18.83 mW with hold at +0.033 ns.
- The same with ``buf_4`` as the sink cluster buffer (``so5``): 19.33 mW, with more and deeper buffers.

The flow reaches GDS in about 4.5 minutes at 8 threads and has no power report with the workload's
activity, so each idea was judged on its routed layout with sign-off's power check, not at placement.

Before and after
----------------

=====================================  ===============  ===============  ===============
figure                                 release 2.1      so1 (gated)      rec30 (3.0)
=====================================  ===============  ===============  ===============
power on the workload (mW)             31.707           18.548           18.552
clock network (mW)                     8.562            7.608            7.611
registers (mW)                         20.628           8.650            8.649
logic and macros (mW)                  2.517            2.290            2.292
setup WNS, func slow (ns)              +0.900           +0.944           +0.945
hold WNS, func fast (ns)               +0.028           +0.035           +0.050
hold into an SRAM data pin, fast (ns)  +0.028           +0.035           +0.050
core insertion, skew at slow (ns)      2.146, 0.329     2.194, 0.345     2.296, 0.363
SRAM lead at slow (ns)                 0.234            0.274            0.293
clock pin slew, typ (ps)               86.2             236.0            51.9
static IR drop, worst rail             0.17%            0.14%            0.14%
routed cells                           31,213           29,729           30,088
=====================================  ===============  ===============  ===============

The so1 column's clock tree figures are the flow's own route report; the others are ``make
check-clock-tree`` on sign-off's extraction.

Power by phase (``make power-phases``, typical corner, the workload on the routed netlist with each net's
activity taken in the window) gave, in mW:

=======  ==================  ===========  ===========
window   ns                  release 2.1  release 3.0
=======  ==================  ===========  ===========
whole    0 to 140,865        31.704       18.546
binning  89,185 to 95,725    36.064       21.516
readout  95,920 to 130,590   31.770       20.562
=======  ==================  ===========  ===========

The whole-workload figure lies within 0.03% of sign-off's. In binning the SRAMs take 3.3 mW and every bank
pipeline runs, so binning saves least.

Sign-off and checks
-------------------

The run ``rec30`` (``make signoff`` with ``--record`` on a clean checkout of c41aa61, 62 minutes) gave::

    figures: ... power_mw=18.552 period_ns=8.333 setup_slack_ns=0.9445 hold_slack_ns=0.049772 timed_endpoints=41856 ...
    SIGNOFF PASS vaduz_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage reached every line and branch. The mutants gave 26 of 30 and 19 of 20 in control logic, with
survivors 17, 20, 26 and 100. Mutant 1 (a bank's port A enable held high, which changes only power)
survived at first and is now caught by the assertion ``a_port_a_idle``. Mutant 17 (the link checker's lock
left out of the lane reset) cannot be seen by any bench run; the four-state reset check now reads the whole
status through the ring after reset, fails on it, and keeps it as a fault. Mutants 20, 26 and 100 are
release 2.1's survivors under new numbers.

Own checks on the same build: scan shift through every chain (782 781 781 781 781 781 781 481 481 415),
four-state reset with all 167 gate enables known, latency 12.20 cycles, crossing race, lane skew 0.072 ns,
clock tree 2.296 / 0.363 ns and SRAM lead 0.293 ns, utilization, floorplan and scan rules, spares (65
clusters, 195.5 um at worst), lockstep with release 2.1 over all twelve runs with its fault, the assertion
faults, the hand-off views with their read-back and faults, the abstract against release 2.1's outline and
116 pins, and the base-layer check against the table from a clean rebuild of e5f9044, whose layout inputs
are the same. The power-phases step stopped at first: the Makefile exports ``NETLIST`` for synthesis, and
the power session read it, wrote the routed netlist over the synthesized one and exited. It was renamed
and the power steps were run again on the same build.

The release run ``release30`` (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 6e9845c,
41 minutes, make status 0) gave the same figures and::

    SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every own check, 65 faults seen, the power steps (18.546 mW whole, 21.516 binning, 20.562 readout) and
the base-layer check against the committed table.

What failed or went unchecked
-----------------------------

- The readout's gated trees cost more than its flops save. Gating the decision stages on their own valid
  bits, or smaller leaves for trees that are open most of the time, would recover part of it; neither was
  tried, since the goal was met.
- The lockstep compares only what the twelve runs drive; scan and capture modes are not compared.
- Density rules were not run and no fill is drawn, as in release 2.1.
