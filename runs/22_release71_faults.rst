Release 7.1: the peak finder's tracking and the reset crossings
===============================================================

Release 7.0 had three design faults, found at the ports and in the RTL: a window that found a diffuse
return lost it again, a ring reset just after a ring update could load the defaults into a configuration
copy, and a reset of one domain cleared registers that another domain was reading. This record covers how
each was shown, the mends, the two hazards that the crossing harness found in the first mend, the cost of
the new peak finder logic, the trial layouts and the record run ``rec71``. The release run is recorded in
*Release 7.1: release run*. The documents' two corrections of the same time (a closed lane keeps 17
words; the readout bound's condition) are in the commit that made them, bedafd6.

Fault 1: a window that found a diffuse return lost it
-----------------------------------------------------

Rule a (Track) compared the window's highest fine slot with ``track_min``, while rules b (Keep) and c
(Acquire) compare a coarse bin with ``acquire_min``. A return of N counts spread over s slots has a
highest slot near N/s. Once acquired, all its counts moved from the coarse bin into the window, so no rule
held it, and the window went off in the next frame.

- Shown with the reference model and the bench: 40 words a frame for lane A's pixel 4 with time stamps
  568 to 574, ``wcfg0`` 2, ``track_min`` 8, ``acquire_min`` 16. The descriptors of pixel 4 read 512
  (frame 2), 544 phase 1 (frame 3, all 40 counts inside), both windows off (frame 4), 512 again, and so
  on, a tracked 554 coming only when the highest slot reached 8 by chance.
- Mend: rule a also applies when the window's sum S, saturated at 65,535, is at least ``acquire_min`` and
  not 0; with the highest slot below ``track_min`` the window centres on the middle of its occupied span.
  The specification, the model and the RTL changed together.
- Test: the windows case at both sizes now opens with that return on window 0 (W0 = 32 and 48) and on
  window 1 beside a strong coarse target. On release 7.0's RTL it fails at frame 4, pixel 4 (descriptor
  40000000 against 4000222b), and resets_lane fails at frame 11, pixel 16, where the new rule tracks a
  window that the old one switched off. Both pass on release 7.1's RTL. The other unlocked cases came out
  byte-identical, and the six locked cases are unchanged.
- The first RTL gave each window its own sum and span, 60 flops on the peak gate, open in every readout
  cycle, about 0.46 mW at 7.6 uW a flop against 0.30 mW of room under the readout limit at 120 MHz. The
  release's RTL shares one accumulator between the windows (window 1's words all follow window 0's) and
  puts it behind its own gate, open for window words and descriptors: 37 flops there and 2 on the peak
  gate. The gate was open in 36.9% of the workload's readout window at 64 pixels (a probe in the bench).
- A directed simulation of ``vh_readout`` alone with 520 pixels (hand-made and random, up to 70% credit
  stalls) agreed with the model; release 7.0's RTL failed 48 of them. It is not kept in the repository.

Fault 2: a ring reset just after a ring update
----------------------------------------------

The ring reset set the shadow to its defaults at once, and reached each receiver through a plain two-flop
synchronizer, while an update's toggle already in a receiver's synchronizer still loaded the shadow four
to five receiver edges after the update edge. A ring reset 20 to 45 ns after that edge let the copy load
the defaults.

- Mend: the shadow has no asynchronous reset; it keeps its value through the reset and takes the defaults
  on the first ring edge after the release. The receivers synchronize the ring's new ``config_open``
  level, low from the reset to that edge, and load nothing while they see it low.

Fault 3: resets clearing registers that another domain reads
------------------------------------------------------------

The lane reset cleared the FIFO entries and their written flags while the core's head register loaded
them, the core reset cleared the read pointer that the lane compares, and a source reset cleared the
status snapshot while the ring copied it.

- Mend: the entries and the snapshots have no reset, the written flags are gone, and the read pointer has
  no reset and returns to zero only after the lane reports its write side closed (``write_open``).

The crossing race harness
-------------------------

Zero-delay simulation cannot show faults 2 and 3. The harness (``make check-cdc-race``) now lets each
flop that samples another domain's register take each bit at its own arrival, 0.1 to 2.0 ns after the
source changes, a clear included, resolving a bit that moves within 50 ps of the edge at random, and its
synchronizers resolve only a change made within the 7.0 ns crossing bound late. The same model runs on old
and new RTL. Over 8 seeds:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 7.0's RTL
     - First mend
     - Release 7.1's RTL
   * - copies that took the defaults after a ring reset near an update
     - 1069
     - 0
     - 0
   * - copies that took bits of two settings
     - 114
     - 0
     - 0
   * - copies that missed an update
     - 0
     - 323
     - 0
   * - popped FIFO words that were not whole
     - 349
     - 0
     - 0
   * - overflow counts with the FIFO not full
     - 44
     - 0
     - 0
   * - status copies that mixed a snapshot with a clear
     - 1711
     - 0
     - 0
   * - status copies that mixed two snapshots
     - 12
     - 24
     - 0

The first mend had two hazards:

- Its receivers resumed loads one edge after they saw ``config_open`` high. When ``config_open``'s route
  or synchronizer was one edge slower than the update toggle's, the toggle of an update on the first ring
  edge after a ring reset arrived while loads were still blocked and was absorbed (323 of 2438 updates).
  Loads now resume as soon as ``config_open`` is seen high.
- A source reset clears the status source's acknowledge while the ring may still copy on the acknowledge
  it took in before the reset. After the release the source answered the same request again and reloaded
  the snapshot just before the ring's copy (24 copies). The source now answers no request in the 15 edges
  after its reset, so its first new snapshot comes at least 135 ns after the assertion, after the last copy
  that the old acknowledge can cause (120 ns).

Each hazard is kept as a fault of the race check (``cdc_race_update_absorbed``,
``cdc_race_status_answer_early``), and ``make check-cdc-race-release70``, part of ``make check-faults``,
passes only when the checks find release 7.0's five faults. On release 7.1's RTL 32 more seeds found
nothing.

Not covered by the harness, found by reasoning: a source reset asserted inside the setup window of the
snapshot gate's latch at a load edge can clip that edge's gated clock and load part of a snapshot, and if
the acknowledge was falling at that edge the ring copies it. The window is a fraction of a nanosecond once
in eight ring cycles.

Mutants and the lockstep
------------------------

Sign-off's mutant check drew the accumulator's flag for a sum past 65,535 left out of the empty test and
found no run that shows it (25 of 30 caught). The forward case now ends with two windows of exactly 65,536
counts each below ``track_min``, which rule a tracks on the saturated sum alone; a copy with the mutation
fails forward at pixel 5. The check then caught 26 of 30 and 19 of 20 at 64 pixels and 28 of 30 and 17 of
20 at 80 (the step runs at 64 pixels only, because it takes 0.77 ms of simulated time).

The lockstep compares the RTL with release 2.1's, which cannot follow a change of function. The same
change, written by hand for release 2.1's RTL (tests/lockstep/release71_function.patch), is applied to
it, and all twelve runs pass.

Trial layouts
-------------

The layouts of commit ccbb9a4 (both sizes side by side, 8 and 7 threads) routed with no violation on the
first run, with the tree stage building the window gate's tree by hand like the four gates on
``readout_active``. ``signoff run --only slack,electrical,clocks`` passed at all three levels: setup
+0.942 ns (120 MHz), +0.371 ns (133 MHz, against +0.315 in release 7.0) and +0.955 ns (80 pixels), hold
+0.087 and +0.098 ns. The clock tree check read insertion 2.244 ns, skew 0.557 ns and lead 0.396 ns at 64
pixels (release 7.0: 2.358, 0.593, 0.402), and 2.235, 0.358 and 0.280 ns at 80.

Power-phases on those layouts (sign-off's parasitics and power check of each level, run alone):

::

   PASS power-phases: vaduz_hist, binning 21.931 mW, readout 15.843 mW, whole workload 15.046 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.931 mW, readout 17.007 mW, whole workload 16.098 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.258 mW, readout 16.286 mW, whole workload 15.625 mW, each within its limit

The readout window rose by 0.14, 0.05 and 0.23 mW against release 7.0, the cost of the window gate's
flops and the peak finder's new logic, and stays within each limit (16.0, 17.2 and 16.4 mW).

Record run ``rec71``
--------------------

``make signoff`` (``--record``) on a clean checkout of commit 601083d with an empty build folder.

- Time: 7,323 s. The layouts took 197 s side by side, the 64-pixel levels with their own checks and views
  4,445 s and the derivative 2,681 s. DRC with the extra rules took about 30 minutes a level.
- The routed DEFs equal the trial layouts' (d2c5c6f6 at 64 pixels, aee3890a at 80).
- Verdicts, each in ``func``, ``shift`` and ``capture``:

::

   SIGNOFF PASS vaduz_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vaduz_hist_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vaduz_hist_80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- ``make signoff`` failed at both sizes on the written-SDC digests and the base layers alone, which were
  held to release 7.0's tables. Both tables were then written from this run (commit 98d8a5c), and its
  figures recorded in runs/signoff.csv (commit 7a8b415). Every other own check passed, and every fault run
  before the first failing view check was seen (62 at 64 pixels, 34 at 80).
- Own checks at 64 pixels: latency 12.20 and 12.33 core cycles (13.20 and 13.33 with a late synchronizer
  edge); clock tree insertion 2.341 ns, skew 0.583 ns, lead 0.391 ns; lane skew 0.104 ns; utilization
  51.19% placed; ten chains of at most 788 flops; spares 65 clusters, 195.54 um.
- At 80 pixels: clock tree 2.325, 0.404 and 0.310 ns; lane skew 0.088 ns; utilization 50.42% placed;
  twelve chains of at most 718 flops; spares 89 clusters, 190.74 um.
- Power-phases:

::

   PASS power-phases: vaduz_hist, binning 21.931 mW, readout 15.843 mW, whole workload 15.046 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.931 mW, readout 17.007 mW, whole workload 16.098 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.258 mW, readout 16.286 mW, whole workload 15.625 mW, each within its limit

- Hand-off read-back at the slow corner: stream outputs +3.164 and ``m_axis_tready`` +1.633 ns at 64
  pixels, +2.894 and +1.703 ns at 80; lane data setup +0.942 and +0.955 ns.
- Crossing search in ``capture``: 124 receiving flops in ``core_clk``, 11 in each lane clock and 131 in
  ``ring_clk`` (*Vaduz-HIST integration notes*, section Scan).
- Sign-off's mutant check caught 26 of 30 and 19 of 20 at 64 pixels, and 28 of 30 and 17 of 20 at 80.
