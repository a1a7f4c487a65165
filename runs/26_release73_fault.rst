Release 7.3: the part test of the peak finder, mended
=====================================================

Release 7.2's part test of rule a still lost two kinds of return. This record covers the two faults, the
mend, the tests, the trial layouts and the record run ``rec73``. The release run is recorded in *Release
7.3: release run*.

The faults
----------

Release 7.2 judged a window whose occupied span reached exactly one of its ends on S together with the
coarse bin of its own end slot.

- An empty slot just inside the end. Defaults with ``shots_per_frame`` 1 (W0 = 32, ``track_min`` 8,
  ``acquire_min`` 16), three words on each of 1436 to 1443 but none on 1439, for lane A's pixel 5. Window 0
  at 1408 holds 9 counts, its span ends at offset 30, and coarse bin 22 keeps 12. No rule applies, both
  windows go off, and the next frame acquires 1408 again, in every frame.
- One count at the first slot of a search phase. W0 = 48, three words on each of 372 to 379 (offsets 52
  to 59 of coarse bin 5) and one on 320. Window 0 at 320 holds the single count in its first slot, its own
  coarse bin 5 holds the return, so S + C reaches ``acquire_min`` and rule a centres the window on that
  count (296). The next frame acquires 320 again, and the return is never inside a window. Release 7.1
  found it in the third frame.

The reference model showed both at every width and for both windows.

The mend
--------

- The rest of a return that leaves a window at its occupied end lies in the coarse bin of the slot just
  outside that end, start - 1 or start + W, and no rest exists off the range. The part test takes that
  bin, and judges a part only while the bin alone is below ``acquire_min``. A rest that reaches it alone is
  left to rule b.
- Rule b keeps a searching window whose S together with its own coarse bin reaches ``acquire_min``, where
  it needed the coarse bin alone. A phase that holds part of a return, or a part that stops at an empty
  slot, then steps on to the next phase, which holds the rest.
- RTL: each window's sum is compared with ``acquire_min`` against C1 and against C2 in 17 bits, and the
  bin of the rest slot or the window's own bin picks a result after the compares. No flop was added
  (6,883 and 7,827 in synthesis, as in release 7.2); synthesis maps 23,491 cells at 64 pixels (release
  7.2: 23,344) and 26,634 at 80.
- The promise in *Vaduz-HIST specification*, section Peak finder, is now nph(W) + 1 frames for a return
  inside one search phase, with one count of up to three elsewhere in its bin, and nph(W) + 2 frames for
  a return that a phase boundary cuts, with or without an empty slot. One count at a window's end beside a
  return that reaches ``acquire_min`` elsewhere in the bin looks the same to every rule as the first slot
  of a return that continues past that end, so a cut return can take the extra frame.

Tests
-----

- The model's self test adds cut returns of every length up to W/2 at every offset within nph(W) + 2
  frames, one empty inner slot across every phase boundary, one count of 1, 2 or 3 at every other offset
  of the bin, and the two inputs above, for both windows at every width. Against release 7.2's rules it
  fails at the empty slot (W0 = 32, 1439 empty), at the stray count (W0 = 32, offset 0) and on both
  inputs. A CI step runs it in about 4 s.
- A wider sweep of the model was run once and is not kept: returns of 1 to W/2 slots at every offset of
  coarse bins 0, 22 and 63, each with no gap, with every inner slot empty in turn, or with a count of 1 or
  3 at every offset outside it, for six window settings. Every return inside one phase was whole from
  frame nph(W) + 1 on and every cut return from nph(W) + 2.
- The windows case (both sizes) carries the first input on lane A's pixel 5 in frames 1 to 5 (the full
  return across offset 32 moves to pixel 6) and the second on lane A's pixel 7 in frames 6 to 8, the only
  frames read out with W0 = 48 at the default thresholds. Its generator asserts each bound.
- On release 7.2's RTL the windows case fails at frame 3, pixel 5 (descriptor 30000000 against
  300025a0). With that run left out it fails at frame 8, pixel 7 (80003128 against 80003170). The
  regenerated resets_lane case fails at frame 11, pixel 0 (b0001347 against b0001350). All pass on the
  mended RTL at both sizes, and every other case is byte-identical.
- Sign-off's mutant check in the record run below caught 28 of 30 and only 16 of 20 at 80 pixels. The new
  survivor, control mutant 110, is window 0's high-end flag never loaded when window 1 restarts the
  accumulator. The flag is read only while the pixel's window 1 is on, and no run of the windows case had
  window 0 holding part of a return at its high end with window 1 on. Lane B's pixel 11 now gets the cut
  return at W0 = 32 beside 20 counts a frame at stamp 3000 for window 1 (commit b75e87e). With the
  flag's load held off by hand the bench fails at frame 3, pixel 43 (64 pixels) and 51 (80 pixels),
  descriptor 36e425a0 against 36e4258e, and it passed with the earlier case. ``signoff run --only
  lock,design,bench,mutants`` then gave 28 of 30 and 17 of 20 at 80 pixels and 26 of 30 and 19 of 20 at 64,
  the survivors of release 7.2.
- The lockstep applies the same change, written for release 2.1's RTL
  (tests/lockstep/release73_function.patch), after those of releases 7.1 and 7.2. All twelve runs pass.

Not covered:

- A return whose own coarse bin drops out of the two highest while a window holds part of it. Rules a and
  b credit only c1 and c2, so when two other coarse bins each hold more than the rest, the window goes
  off and the whole return is acquired at the same phase again. The model shows it with the first input
  and counts of 15 and 14 at stamps 200 and 2600. The specification's promise names this condition.
- The bench holds at most 32 frames, all used by the windows case, so each input is checked at one
  boundary or offset. The model's self test covers the rest.

Trial layouts
-------------

The layouts of commit 9767ece (both sizes side by side, 8 and 7 threads) routed with no overflow and no
DRC on the first detailed route. ``signoff run --only slack,electrical,clocks`` passed at all three
levels: setup +0.950 ns (120 MHz), +0.341 ns (133 MHz, against +0.351 in release 7.2) and +0.955 ns (80
pixels, against +0.875), hold +0.094, +0.094 and +0.073 ns. Power by phase on those layouts, with
sign-off's parasitics and power check of each level:

::

   PASS power-phases: vaduz_hist, binning 21.774 mW, readout 15.890 mW, whole workload 15.050 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.785 mW, readout 17.004 mW, whole workload 16.098 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.105 mW, readout 16.305 mW, whole workload 15.594 mW, each within its limit

The readout windows rose by 0.05, 0.03 and 0.04 mW, and the binning windows fell by 0.09, 0.09 and
0.12 mW. The base-layer tables and the written-SDC digests were written from these layouts (commit
37c19d1). The 18 func and shift SDC files differ from release 7.2's only in the reference pins of the
stream and ring port budgets.

Record run ``rec73``
--------------------

``make signoff`` (``--record``) on a clean checkout of commit 37c19d1 with an empty build folder.

- Time: 6,372 s. The layouts took 169 s side by side, the 64-pixel levels with their own checks and views
  3,692 s and the derivative 2,511 s.
- The routed DEFs equal the trial layouts' (9070cf0c at 64 pixels, c1414b38 at 80).
- Verdicts, each in ``func``, ``shift`` and ``capture``:

::

   SIGNOFF PASS vaduz_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vaduz_hist_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vaduz_hist_80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Every own check of both sizes passed, with 66 faults seen at 64 pixels and 38 at 80, the written SDC
  against the new digests and the base layers against the new tables included. The figures are recorded
  in runs/signoff.csv (commit cce0497). The windows case changed after this run (mutant 110 above); the
  recorded figures do not depend on it.
- Own checks at 64 pixels: latency 12.20 and 12.33 core cycles (13.20 and 13.33 with a late synchronizer
  edge); clock tree insertion 2.306 ns, skew 0.544 ns, lead 0.405 ns; lane skew 0.097 ns; utilization
  51.38% placed; ten chains of at most 791 flops; spares 65 clusters, 195.54 um.
- At 80 pixels: clock tree 2.485, 0.404 and 0.303 ns; lane skew 0.091 ns; utilization 50.68% placed;
  twelve chains of at most 720 flops; spares 89 clusters, 190.74 um.
- Power-phases gave the trial layouts' figures above.
- Hand-off read-back at the slow corner: stream outputs +3.095 ns (``m_axis_tdata``) and ``m_axis_tready``
  +1.463 ns at 64 pixels, +3.045 and +1.505 ns at 80; lane data setup +0.950 (lane A) and +0.955 ns
  (lane B).

Figures, release 7.2 (rec72) against release 7.3 (rec73):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vaduz_hist``
     - ``vaduz_hist_133``
     - ``vaduz_hist_80``
   * - setup, slow
     - +0.948 / +0.950 ns
     - +0.351 / +0.341 ns
     - +0.875 / +0.955 ns
   * - hold
     - +0.103 / +0.094 ns
     - +0.103 / +0.094 ns
     - +0.081 / +0.073 ns
   * - readout window
     - 15.84 / 15.89 mW
     - 16.97 / 17.00 mW
     - 16.27 / 16.31 mW
   * - binning window
     - 21.87 / 21.77 mW
     - 21.87 / 21.79 mW
     - 22.23 / 22.11 mW
   * - placed cells
     - 33,133 / 32,933
     - same
     - 38,304 / 38,590
   * - core clock skew
     - 0.562 / 0.544 ns
     - same
     - 0.424 / 0.404 ns

Not run here: density and fill, as in every release.
