Release 7.2: a return that a window holds in part
=================================================

Release 7.1's peak finder dropped a return that a fine window held only in part. This record covers how
it was shown, the mend, the tests, the cost of the new logic, the global route stop that the new layouts
met, the trial layouts and the record run ``rec72``. The release run is recorded in *Release 7.2: release
run*.

The fault
---------

Rule a (Track) needs the window's highest slot at ``track_min`` or its sum S at ``acquire_min``, and rules b
(Keep) and c (Acquire) need a coarse bin at ``acquire_min``. The coarse bin no longer counts what the
window took, so when a window or phase boundary cuts a return into two parts below ``acquire_min`` no rule
applies, although the return reaches it.

- Shown with the reference model and the bench: defaults with ``shots_per_frame`` 1 (W0 = 32,
  ``track_min`` 8, ``acquire_min`` 16), three words on each time stamp from 1436 to 1443 for lane A's pixel
  5, coarse bin 22, offsets 28 to 35. The descriptors of pixel 5 read window 0 at 1408 (12 counts inside,
  12 left in the coarse bin), then both windows off, then 1408 again, in every frame.
- The same held at W0 = 16 and 48, for window 1, and at both sizes.

The mend
--------

A window also tracks when it holds part of a return: its occupied span reaches exactly one of its ends,
the coarse bin of its slot at that end is c1 or c2, and S together with that coarse bin reaches
``acquire_min``. It then centres on what it holds, as rule a always does. The specification, the model
and the RTL changed together (*Vaduz-HIST specification*, section Peak finder).

- The part that a boundary cuts reaches the window's end at which the return leaves it, and the coarse
  bin of that end's slot holds the rest. Centring on the held part then moves the window far enough that a
  return of up to W/2 occupied slots is whole inside in the next frame.
- A span that reaches both ends is not judged as part of a return. The windows case puts one count on
  each edge of every pixel's windows in every frame, and ambient counts fill whole coarse bins in the
  self test's window swap; with either, a searching window judged on both ends would have tracked its
  own edges and stopped searching.
- RTL: window 0's sum (16 bits) and its two end flags are kept when window 1 restarts the accumulator,
  behind ``u_window_gate`` (18 flops, 55 in all). Decision stage 1 picks the coarse bin at the occupied end
  with two 6-bit compares against c1 and c2 and adds it to S. In synthesis at 7.5 ns this was the latest
  path of the readout (``window_sum`` to ``d1_track1``); sign-off's slack on it in the trial layout is
  +0.773 ns at 133 MHz against +0.351 ns for the block.

Tests
-----

- The windows case (both sizes) carries the return above on lane A's pixel 5 at W0 = 32, window 1 across
  offsets 16, 32 and 48 beside a strong return at stamp 3000, W0 = 48 across offset 48 (at the defaults,
  and at ``acquire_min`` 100 over six frames) and W0 = 16 across offset 16, in the frames it already had.
  The generator asserts each return covered from frame nph(W) + 1 on, and fails on a model without the
  part test at frame 3, pixel 5.
- On release 7.1's RTL the windows case fails at frame 3, pixel 5 (descriptor 30000000 against
  3000258e), and the regenerated resets_lane case at frame 11, pixel 0 (b0001350 against b0001347), where
  a window holds counts in its end slot beside a coarse bin with the rest. Both pass on the mended RTL at
  both sizes. The six locked cases are byte-identical, and the other unlocked cases are unchanged.
- The model's self test sweeps every flat return of up to W/2 slots in coarse bins 0, 22 and 63 for both
  windows at every width, and a CI step runs it. With the part test turned off it fails on stamps 30 to 32
  at W0 = 32.
- A wider sweep of the model was run once and is not kept: 87,336 returns of 1 to W slots at every offset
  of three coarse bins, flat, peaked and random (1 to 3 counts a slot), for both windows. Every return of
  up to W/2 slots was whole from frame nph(W) + 1 on; the first misses came at W/2 + 1 slots.
- Bench wall time at both sizes stayed within 24.0 s (64 pixels) and 28.4 s (80) in the median of runs on
  a loaded machine, under the 40 s allowed.
- Sign-off's mutant check drew one mutant in the new logic at 80 pixels (``window_restart`` stuck at 0 for
  window 0's new registers), which the windows case catches. The survivors are release 7.1's, 26 of 30 and
  19 of 20 at 64 pixels, 28 of 30 and 17 of 20 at 80.
- The lockstep applies the same change, written by hand for release 2.1's RTL
  (tests/lockstep/release72_function.patch), after release 7.1's patch.

Not covered:

- A return with an empty slot exactly at the boundary: the held part then does not reach the window's
  end, and the window is not judged to hold part of a return.
- A return whose coarse remainder is not among the two highest coarse bins, as for rule b.
- The bench holds at most 32 frames, all of which the windows case uses, so W0 = 16 is checked at one
  boundary in one frame there. The model's sweep covers every boundary.

Global route
------------

Both layouts of the mended RTL stopped at global route on one gcell edge of TopMetal1 over by one track
(``1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks``).

- At 64 pixels the incremental route after repair was clean, but the router wrote the first route's
  marker into the report again (``GRT-1279``). The stage now deletes the report and the old markers
  before that route.
- At 80 pixels the final route left such an edge. Many of TopMetal1's gcell edges between the power
  straps hold two tracks, which the derating of 0.10 rounds down to one. TopMetal1 has no pins, so it is
  no longer derated.
- Both layouts then routed with no overflow and no DRC on the first detailed route.

Trial layouts
-------------

The layouts of commit 2c26e2c (both sizes side by side, 8 and 7 threads) routed with no overflow and no
DRC. ``signoff run --only slack,electrical,clocks`` passed at all three levels: setup +0.948 ns (120 MHz),
+0.351 ns (133 MHz, against +0.371 in release 7.1) and +0.875 ns (80 pixels, against +0.955), hold +0.103
and +0.081 ns. The new path from the window sum into decision stage 1 keeps +0.773 ns at 133 MHz. Power by
phase on those layouts, with sign-off's parasitics and power check of each level:

::

   PASS power-phases: vaduz_hist, binning 21.867 mW, readout 15.845 mW, whole workload 15.009 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.872 mW, readout 16.972 mW, whole workload 16.063 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.227 mW, readout 16.266 mW, whole workload 15.574 mW, each within its limit

Every window is within 0.06 mW of release 7.1's. The layouts were rebuilt once more after the design
settings named the new base-layer tables, with the same routed DEFs, and the tables and SDC digests were
written from them (commit 170fa67).

Cells grew more than the new logic. Synthesis added 459 cells at 64 pixels (23,344) and placement 908
(33,133 placed, against 32,225), of them 413 buffers and 141 inverters from repair. At 80 pixels synthesis
mapped 1,011 more inverters (4,300 against 3,289), most on the inputs of AND-OR cells in multiplexer trees
and 149 in inverter pairs, a different mapping of logic outside the peak finder that the change set off;
the derivative places 38,304 cells against 36,752. Its power and timing stay within their limits, and we
did not look for a synthesis setting that maps it back.

Record run ``rec72``
--------------------

``make signoff`` (``--record``) on a clean checkout of commit 170fa67 with an empty build folder.

- Time: 7,189 s. The layouts took 204 s side by side, the 64-pixel levels with their own checks and views
  4,216 s and the derivative 2,769 s. DRC with the extra rules took about 25 minutes a level.
- The routed DEFs equal the trial layouts' (dbc304d9 at 64 pixels, 6fceb347 at 80).
- Verdicts, each in ``func``, ``shift`` and ``capture``:

::

   SIGNOFF PASS vaduz_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vaduz_hist_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vaduz_hist_80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Every own check of both sizes passed, with 66 faults seen at 64 pixels and 38 at 80, the written SDC
  against the new digests and the base layers against the new tables included. The figures are recorded
  in runs/signoff.csv (commit aaf709c).
- Own checks at 64 pixels: latency 12.20 and 12.33 core cycles (13.20 and 13.33 with a late synchronizer
  edge); clock tree insertion 2.375 ns, skew 0.562 ns, lead 0.392 ns; lane skew 0.101 ns; utilization
  51.39% placed; ten chains of at most 791 flops; spares 65 clusters, 195.54 um.
- At 80 pixels: clock tree 2.471, 0.424 and 0.262 ns; lane skew 0.096 ns; utilization 50.65% placed;
  twelve chains of at most 720 flops; spares 89 clusters, 190.74 um.
- Power-phases gave the trial layouts' figures above.
- Hand-off read-back at the slow corner: stream outputs +2.789 ns (``m_axis_tlast``) and ``m_axis_tready``
  +1.734 ns at 64 pixels, +2.968 and +1.262 ns at 80; lane data setup +0.948 and +0.947 ns.
- Sign-off's mutant check caught 26 of 30 and 19 of 20 at 64 pixels, and 28 of 30 and 17 of 20 at 80.

Figures, release 7.1 (rec71) against release 7.2 (rec72):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vaduz_hist``
     - ``vaduz_hist_133``
     - ``vaduz_hist_80``
   * - setup, slow
     - +0.942 / +0.948 ns
     - +0.371 / +0.351 ns
     - +0.955 / +0.875 ns
   * - hold
     - +0.087 / +0.103 ns
     - +0.087 / +0.103 ns
     - +0.098 / +0.081 ns
   * - readout window
     - 15.84 / 15.84 mW
     - 17.01 / 16.97 mW
     - 16.29 / 16.27 mW
   * - placed cells
     - 32,225 / 33,133
     - same
     - 36,752 / 38,304
