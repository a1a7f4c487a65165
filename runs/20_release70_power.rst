Release 7.0: binning power
==========================

Release 6.0 spent 24.0 mW in a binning window at 120 MHz, against 21.5 mW in release 3.0, because the
readout's sequencer, issue registers, gather spine, beat stage and peak finder (319 flops at 64 pixels)
ran on the free clock while the block binned. This record covers the breakdown of that window, the trial
gate, the four gates of the release, the flow changes their layouts needed, and the record run
``rec70``. The release run is recorded in *Release 7.0: release run*.

Where the binning power went
----------------------------

``make power-phases`` now writes a power table per instance for each window, and the breakdown splits it
by unit and class and lists the readout's registers by RTL name. On release 6.0's routed 64-pixel layout
(run ``release60``'s build, DEF 411b4622, sign-off's typical extraction) at 120 MHz:

.. list-table:: Binning window (89.2 to 95.7 us) and readout window (95.9 to 130.6 us), mW
   :header-rows: 1

   * - Unit
     - Binning: clock
     - registers
     - logic
     - macros
     - total
     - Readout: total
   * - banks (8)
     - 2.084
     - 2.566
     - 0.582
     - 3.289
     - 8.521
     - 3.110
   * - dispatch
     - 1.571
     - 1.731
     - 0.673
     - 0
     - 3.974
     - 0.127
   * - readout
     - 0.844
     - 1.663
     - 0.003
     - 0
     - 2.510
     - 3.698
   * - lane FIFOs (2)
     - 0.864
     - 2.113
     - 0.493
     - 0
     - 3.470
     - 2.927
   * - frame control
     - 0.415
     - 0.882
     - 0.087
     - 0
     - 1.384
     - 1.289
   * - window table
     - 0.700
     - 0.340
     - 0.218
     - 0
     - 1.258
     - 0.789
   * - lane front ends
     - 0.366
     - 0.675
     - 0.152
     - 0
     - 1.192
     - 1.220
   * - clock trunk
     - 0.871
     - 0
     - 0
     - 0
     - 0.871
     - 0.871
   * - ring, configuration, synchronizers
     - 0.210
     - 0.419
     - 0.003
     - 0
     - 0.632
     - 0.628
   * - stream stage
     - 0.139
     - 0.073
     - 0
     - 0
     - 0.212
     - 1.097
   * - total
     - 8.062
     - 10.462
     - 2.216
     - 3.289
     - 24.029
     - 15.759

The banks, dispatch and the lane FIFOs work in binning and are gated already. The readout's 2.51 mW was
almost all its 319 free flops: 2.411 mW, 1.658 mW of it in their own clock pins and 0.751 mW in their
share of the tree, against 0.039 mW for the 547 flops behind its existing gates. A free flop cost about
7.6 uW in both windows, because its data hardly toggle, so the plan's 2.6 uW a flop (design review row
W1) counted the clock pin's switching alone and the ceiling was about 2.4 mW, not 1.9 mW. The largest
groups were ``spine_data`` and ``beat_data`` (236 uW each), ``side`` (161), ``sort_low`` and
``sort_high`` (124 each) and the four running maxima (110 to 118 each).

The trial gate
--------------

We gated the peak finder's running maxima (88 flops) alone on ``readout_active``, built its tree by hand
(below), routed it and ran power-phases with sign-off's extraction (trial ``t7a``, commit 0af0875's RTL
with the other three gates removed). The group's own figures, from ``scripts/gate_savings.py`` on the two
register tables:

.. list-table:: Trial, u_peak_gate, 88 flops, 120 MHz, mW
   :header-rows: 1

   * - Window
     - Release 6.0 (free)
     - Trial (gated)
     - Change
     - uW a flop
   * - binning
     - 0.639
     - 0.020
     - -0.619
     - -7.03
   * - readout
     - 0.636
     - 0.631
     - -0.005
     - -0.06

So x = 7.0 uW a flop saved in binning, at y = 0 in readout: the gate and its two-level tree cost no more
than the flops' share of the free tree. On the whole layout binning fell 0.45 mW and readout rose 0.27 mW,
all of the rise outside the readout (window table clock +0.15, clock trunk +0.13 mW): the tree builder
rebuilds the register tree from scratch whenever the sinks change. With y at zero every group with
x > 0 is worth gating, so the release gates all four.

The gates
---------

The readout's registers that hold outside a readout take four gates on ``readout_active`` itself
(design review row W3); the sequencer, which watches for ``readout_start``, the credit count, the done
control and the window hold stay on the free clock (33 flops at 64 pixels).

.. list-table:: Gates on readout_active
   :header-rows: 1

   * - Gate
     - Registers
     - Flops (64 / 80 pixels)
   * - ``u_issue_gate``
     - next window widths, issue registers, side pipeline, table write enable, write count
     - 55 / 59
   * - ``u_spine_gate``
     - gather spine and beat stage
     - 72 / 72
   * - ``u_sort_gate``
     - ``scan_word``, word sort, ``track_last``, saturated count
     - 71 / 71
   * - ``u_peak_gate``
     - fine and coarse running maxima
     - 88 / 88

Sign-off's mutant check on this RTL caught 26 of 30 and 19 of 20 at 64 pixels, the draw and the five
survivors of release 6.0, and 28 of 30 and 18 of 20 at 80 pixels, where mutant 93 (a redundant
``beat_valid`` term that run ``release60`` proved equivalent) is now undecided. No mutant fell in the new
gates. Each gate's enable held at 1 fails its assertion at both sizes, and lockstep with release 2.1 passes
all twelve runs. Cutting one enable to 0 fails lockstep (issue gate) or the bench (the other three).

The gated trees
---------------

On the first layout the tree builder placed all four gates beside their common enable and reached flops up
to 300 um away through three levels of buf_16. At the tree stage, with placement parasitics
(``make power-tree``), binning fell 2.0 mW but readout rose 1.1 mW. The tree stage now moves each of the
four gates to the middle of its flops, puts one buf_8 beside it (two above eight leaves) and under it
leaves of about eight flops, buf_2 or buf_4 by the leaf's spread. That gave binning -2.2 and readout
-0.1 mW at the tree stage.

What the layouts needed
-----------------------

Each layout below was built from the committed flow of its day on both sizes side by side (64 pixels at
8 threads, 80 at 7), judged at the tree stage with ``make power-tree`` where power was in question, and
then checked with sign-off's slack, electrical, clocks and power groups and power-phases.

.. list-table:: 64-pixel layouts on the way, sign-off figures unless noted
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 1
     - the four gates, hand-built trees
     - slew 2.597 ns on one 380 um net against 2.507 ns; hold +0.059 ns on lane B's FIFO entries; setup
       +0.245 ns at 133 MHz
   * - 2
     - 20% slew margin at placement; hold repaired at global route under 0.1 ns; lead aim 0.46 ns
     - slack and electrical pass (+0.298 / +0.091 ns), but the tree builder answered the new placement
       with 84 single-load delay buffers in the register tree (15 in release 6.0), 0.32 mW more root
       clock in every cycle: readout 16.20 mW against 16.0
   * - 3
     - slew margin moved to the global routes, leaving placement and tree as in layout 1
     - binning 21.84, readout 15.68, whole 14.97 mW; setup +0.267 ns at 133 MHz, but the own tree check
       read the lead at 0.459 ns, over its 0.45 ns window
   * - 4 to 7
     - lead aims 0.45 and 0.447 with a buf_4 trim; the lead chain sized by mix; the U stage's first
       buffer made a buf_4, or a buf_1 in front of its gate
     - no lead option lay between 0.439 and 0.458 ns; at 0.436 ns setup was +0.244 ns at 133 MHz. The
       smaller first buffer moved nothing; a buf_1 or buf_2 in front of the gate gave the read 0.1 to
       0.14 ns but put the U stage at the top of the tree, core skew 0.60 ns with the lead at 0.45
   * - 8, 9
     - buf_2 in front of each U gate with the lead aimed at 0.40 ns; lead chain sized with and without
       its last buffer; hold repaired to 0.13 ns at global route
     - layout 9: setup +0.315 ns and hold +0.088 ns at 133 MHz, electrical clean, insertion 2.358,
       skew 0.593, lead 0.402 ns. The release's layout (DEF acd9f01a)
   * - 10
     - lead aimed at 0.37 ns for more skew margin
     - three lead buffers, which sign-off read 0.03 ns further under the estimate: lead about 0.34 ns,
       under the window, and setup +0.249 ns. Dropped

The read path's trouble came from the register tree, not from the gates' own cost. Release 6.0 reached
bank 4's U gate at 1.496 ns (early, slow corner) and layout 3 reached bank 0's at 1.459 ns, while the
SRAM pins moved only 0.023 ns earlier: with 286 fewer free sinks the register tap drove 139 fF instead
of 219 fF and the levels above the bank gates came out faster. The lead, measured from the mean of all
registers, did not show this, so the U stage now takes its clock one buf_2 later at 64 pixels. The
derivative meets its read path at 120 MHz with +0.95 ns and takes no such buffer.

Record run and figures
----------------------

The record run ``rec70`` (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of c0b179c, both
layouts side by side in 193 s) rebuilt layout 9 at 64 pixels (DEF acd9f01a) and the derivative's (DEF
8494cd8b) and gave SIGNOFF PASS for ``vaduz_hist``, ``vaduz_hist_133`` and ``vaduz_hist_80``, 29 passed
each, and wrote the figures in runs/signoff.csv. Its own checks failed on three counts, each fixed before
the release run: the base-layer tables and the written SDC digests still held release 6.0's (new ones
were written from this run), and fault ``eco_slack_capture_tight`` passed, because every ``scan_en`` leaf
now has more capture slack than the die's longest wire can take (the case now prices its wire up). The
run stopped the 64-pixel own checks at that fault, before power-phases, so power-phases was run on its
build afterwards with its sign-off extraction; the derivative's own checks and hand-off were stopped to
start the release run, and its SDC was written from this run's database and extraction by the hand-off's
own script.

.. list-table:: Binning window at 120 MHz, 64 pixels, before (release60) and after (rec70), mW
   :header-rows: 1

   * - Unit
     - 6.0 clock
     - 6.0 total
     - 7.0 clock
     - 7.0 total
   * - banks (8)
     - 2.084
     - 8.521
     - 2.070
     - 8.501
   * - dispatch
     - 1.571
     - 3.974
     - 1.308
     - 3.706
   * - readout
     - 0.844
     - 2.510
     - 0.199
     - 0.401
   * - lane FIFOs (2)
     - 0.864
     - 3.470
     - 0.820
     - 3.411
   * - window table
     - 0.700
     - 1.258
     - 0.761
     - 1.328
   * - clock trunk
     - 0.871
     - 0.871
     - 1.196
     - 1.196
   * - all units
     - 8.062
     - 24.029
     - 7.406
     - 21.895

The readout's binning power fell by 2.11 mW. The clock trunk rose by 0.33 mW in both windows: it holds the
eight U stage delay buffers, the lead chain's buffers and the upper register tree, which the tree builder
rebuilt around the new sinks. Dispatch's clock fell by 0.26 mW with the rebuilt register tree; we did not trace that fall
further.

.. list-table:: Each gate on the release's layout against release 6.0, 120 MHz, mW (scripts/gate_savings.py)
   :header-rows: 1

   * - Gate
     - Flops
     - Binning saving
     - uW a flop
     - Readout cost
     - uW a flop
   * - ``u_issue_gate``
     - 55
     - 0.427
     - 7.76
     - -0.028
     - -0.51
   * - ``u_spine_gate``
     - 72
     - 0.529
     - 7.35
     - -0.029
     - -0.40
   * - ``u_sort_gate``
     - 71
     - 0.518
     - 7.30
     - -0.028
     - -0.39
   * - ``u_peak_gate``
     - 88
     - 0.627
     - 7.13
     - -0.033
     - -0.38

.. list-table:: Power by phase, before (release60's build) and after (rec70's build), sign-off extraction, mW
   :header-rows: 1

   * - Level
     - Binning 6.0 / 7.0 (limit)
     - Readout 6.0 / 7.0 (limit)
     - Whole 6.0 / 7.0 (limit)
   * - ``vaduz_hist``
     - 24.029 / 21.895 (22.5)
     - 15.758 / 15.702 (16.0)
     - 15.545 / 14.994 (15.54)
   * - ``vaduz_hist_133``
     - 24.281 / 21.910 (22.8)
     - 17.024 / 16.962 (17.2)
     - 16.691 / 16.043 (16.69)
   * - ``vaduz_hist_80``
     - 24.470 / 22.168 (23.0)
     - 16.184 / 16.056 (16.4)
     - 16.039 / 15.484 (16.04)

Every window fell, the readout windows by 0.06 to 0.13 mW, so the readout rise R of the specification's
break-even is negative and the block's power falls at every frame duty. At the limits (a 1.5 mW cut for
a 0.2 mW rise) the break-even would have been 4.7 us outside each 34.9 us readout at 120 MHz.

.. list-table:: Timing and tree, before (release60) and after (rec70)
   :header-rows: 1

   * - Figure
     - 64 px, 6.0
     - 64 px, 7.0
     - 80 px, 6.0
     - 80 px, 7.0
   * - setup, 120 MHz, slow (ns)
     - +0.936
     - +0.942
     - +0.953
     - +0.950
   * - setup, 133 MHz, slow (ns)
     - +0.285
     - +0.315
     -
     -
   * - hold, fast (ns)
     - +0.081
     - +0.088
     - +0.083
     - +0.097
   * - shift / capture setup, slow (ns)
     - +1.997
     - +1.911
     - +1.932
     - +1.677
   * - core insertion (ns)
     - 2.285
     - 2.358
     - 2.374
     - 2.445
   * - core skew (ns)
     - 0.535
     - 0.593
     - 0.418
     - 0.487
   * - SRAM lead (ns)
     - 0.435
     - 0.402
     - 0.304
     - 0.260
   * - lane skew (ns)
     - 0.105
     - 0.101
     - 0.088
     - 0.098
   * - clock pin slew (ps, sign-off)
     - 51.7
     - 83.7
     - 53.1
     - 92.3
   * - placed cells
     - 31,204
     - 31,316
     - 34,891
     - 35,615

The worst setup paths at 120 MHz are lane capture paths at both sizes, as before. At 133 MHz the worst is
still the SRAM read into bank 0's U stage, now +0.315 ns with the U stage's delay. The worst hold at both
sizes is a scan hop from a bank's write history into the next bank's U stage, which the U stage's later
clock made the tightest; global route's 0.13 ns repair keeps it at +0.088 and +0.097 ns. Clock pin slew
rose to 84 and 92 ps, within 150 ps, on the buf_2 leaves of the readout's gated trees. The derivative's
insertion rose by 0.07 ns, which we did not trace to a cause; its skew and lead stay within their
limits. The 80-pixel figures for the tree come from ``make check-clock-tree`` on the same DEF with
sign-off's extraction of the layout check before ``rec70``.

What failed or went unchecked
-----------------------------

- The plan's ceiling of 1.9 mW (design review row W1) counted 2.6 uW a flop. The breakdown measured
  7.6 uW, so the cut came out larger than the plan's estimate.
- Layout 2's tree-builder answer to a changed placement shows that the register tree's power can move by
  0.3 mW with no change in its sinks' function. We kept the placement of layout 1 and did not look for a
  tree setting that would make the builder's result stable.
- The four-state reset check's new list of gates and its fault ``reset_x_gate_unlisted`` are covered;
  the register-group table's sum check in ``power_breakdown.py`` has no fault, because no input to it
  can make the groups miss the unit's row.
- The tree-stage estimate (``make power-tree``) read 0.55 to 0.69 mW above the routed figures on every
  layout measured; it judges one trial against another only.
- Core skew at 64 pixels is 0.593 ns against its 0.6 ns limit, against 0.535 ns in release 6.0, because
  the delayed U stage now sets the latest register arrival. A lower lead needs a third buffer in the
  chain, which left the window (layout 10).
- Mutant 93 at 80 pixels, a redundant term that run ``release60`` proved equivalent, is undecided on the
  new RTL. It is listed in the specification; no test can catch it.
- Glitch power is not counted: the workload's activity comes from a zero-delay simulation.
