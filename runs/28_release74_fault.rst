Release 7.4: a part held in either half of a window
====================================================

Release 7.3's peak finder still lost two kinds of cut return. This record covers the faults, the mend,
the tests, the power and slew work on the trial layouts and the record run ``rec74``. The release run is
recorded in *Release 7.4: release run*.

The faults
----------

Both inputs use ``shots_per_frame`` 1 (W0 = 32, ``track_min`` 8, ``acquire_min`` 16) and lane A's pixel 5.

- Both slots at the phase boundary empty. Three words on each of 1436, 1437, 1438, 1441, 1442 and 1443.
  Window 0 at 1408 holds 9 counts on 1436 to 1438 and its span ends at offset 30, and at 1440 it holds 9
  counts that start at offset 1. Release 7.3 judged a part only when the span reached one end of the
  window, so neither phase was judged, and rule b stepped between 1408 and 1440 in every frame.
- The rest outranked. Three words on each of 1436 to 1443 (24 counts), with 15 counts in coarse bin 3 and
  14 in coarse bin 50. Window 0 at 1408 holds 12 counts and coarse bin 22 keeps 12, which ranks third. Rules
  a and b credited only c1 and c2, so the window went off and 1408 was acquired again in the next frame.

The reference model showed both at every phase boundary of every width, for both windows.

The mend
--------

- A window holds part of a return when its occupied span lies wholly in one half of it. The rest slot is
  start + W for the upper half and start - 1 for the lower, and its coarse bin e is judged on
  C(e) < ``acquire_min`` <= S + C(e), whatever its rank. A span across the middle is not judged, so stray
  counts at both edges of a searching window still do not hold it.
- Rule b keeps a searching window when S + C(b) reaches ``acquire_min`` and b is c1 or c2 or S + C(b) is
  above C2, so its own bin is ranked with what the window holds of the return.
- RTL: both bins can be any coarse bin, so each window's S + C(b) (17 bits) and its part flag are taken as
  the coarse words pass, behind a new gate ``u_bin_gate`` (36 flops), with the assertion ``a_bin_gate`` and
  the fault ``bin_gate_stuck_open`` at both sizes. Window 0's end flags became half flags. Synthesis gives
  6,919 flops and 23,950 cells at 64 pixels (release 7.3: 6,883 and 23,483) and 7,863 flops and 26,311
  cells at 80 (7,827 and 26,624).
- The promise of *Vaduz-HIST specification*, section Peak finder, now covers a cut return whatever slots of
  it are empty, and counts what a window holds of a return in its bin. The model's check of uncertain bins
  follows the halves and rule b's rank.

Both inputs are whole from frame 3 (1421 then 1424, and 1422 then 1424). Release 7.3's one-empty-slot input
now goes 1408, 1421, 1424, and the stray-count input stays at 320, 368, 352.

Tests
-----

- The model's self test adds every pattern of empty inner slots in a return of W/2 slots (eight at most)
  across every phase boundary, a return beside 15 and 14 counts in two other coarse bins at every
  boundary, and both inputs, for both windows at every width it covers. Each of the three fails on
  release 7.3's rules (the first at W0 = 32 with 1439 and 1440 empty).
- The windows case carries both inputs for window 0 (lane A's pixel 8 and lane B's pixel 8, frames 1 to 5)
  and for window 1 (lane A's pixel 13 and lane B's pixel 14 in the window hold steps, which now run with
  W1 = 32, ``track_min`` 6 and ``acquire_min`` 8, counts scaled to match). Each input alone fails on
  release 7.3's RTL at both sizes, window 0 at frame 3 (pixel 8: 300025a0 against 3000258d; pixel 40 or
  48: 30000000 against 3000258e) and window 1 at frame 21 (pixel 13: 59682ba0 against 59636ba0; pixel 46
  or 54: 50002ba0 against 5963aba0). The regenerated resets_lane case changes with the rules, and the
  locked cases are byte-identical.
- Sign-off's mutant check (``signoff run --only lock,design,bench,mutants`` on 610bc12) caught 26 of 30
  and 19 of 20 at 64 pixels, the survivors of release 7.3, and 28 of 30 and 16 of 20 at 80. The new
  survivor, control mutant 108, loads ``window0_lower`` in every cycle, so that window 0's part test reads
  window 1's flag; it is read only while window 1 is on. Lane A's pixel 11 now gets the cut return with a
  stray count at 1410, which keeps the first phase from the part test, beside 20 counts a frame for
  window 1 (commit dfba4fc). With the mutant made by hand the bench fails at frame 4, pixel 11 at both
  sizes (46e82580 against 46e82592).
- The lockstep applies the same change, written for release 2.1's RTL
  (tests/lockstep/release74_function.patch), after those of releases 7.1 to 7.3. All twelve runs pass.

Trial layouts
-------------

The first layouts (commit 8dfa1e4) had no overflow after one fix and no DRC, and met timing, but missed
the readout power limits.

- Global route at 64 pixels. The first route had no overflow, but the incremental route after 788 hold
  buffers left two gcell edges over their derated capacity. When the incremental route leaves a report,
  the stage now routes the repaired placement again with the first route's iterations (commit 8dfa1e4).
- Power. power-phases gave readout windows of 16.05 mW at 64 pixels (limit 16.0) and 16.53 mW at 80 (limit
  16.4). A rebuild of release 7.3's layouts in the same session gave its recorded 15.89 and 16.31 mW again.
  Against it the new gate and its logic added about 0.06 mW, and the tree builder's trees moved by up to
  0.27 mW with the placement (the core register tree's upper levels and lane A's tree at 80 pixels).
  The tree builder's eight buf_16 behind window table read port A took 6.7 uW a flop in a readout, against
  1.6 to 2.0 uW for the readout gates' hand-built trees. The hand-built tree now serves the gather's pair
  and group gates, both window table read gates and the stream output gate as well (commit 4d38d62).
- Slew. On those layouts sign-off's worst clock pin slew at 64 pixels was 149.7 ps against 150, at a
  gather pair 0 flop: its leaf drove six flops spread over 719 um with a buf_4. A leaf that spreads over
  300 um is now a buf_8 (commit 7c177a4), and the worst slew fell to 90.6 ps.

Power by phase on the trial layouts, with sign-off's parasitics and power check of each level (readout
window, mW; limits 16.0, 17.2 and 16.4):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``vaduz_hist``
     - ``vaduz_hist_133``
     - ``vaduz_hist_80``
   * - release 7.3, rebuilt
     - 15.890
     - 17.004
     - 16.305
   * - 8dfa1e4
     - 16.052
     - 17.169
     - 16.528
   * - 4d38d62, hand-built trees
     - 15.614
     - 16.682
     - 15.603
   * - 7c177a4, buf_8 leaves
     - 15.755
     - 16.839
     - 15.918

The buf_8 leaves themselves cost little. The rise from 4d38d62 to 7c177a4 came again with the tree
builder's trees, so the readout margins (0.24, 0.36 and 0.48 mW) are read as up to 0.3 mW of that noise
plus what remains. The base-layer tables and the SDC digests were written from the layouts of 7c177a4
(commit 3f18814). All 18 func and shift SDC files differ from release 7.3's. The 12 of the 64-pixel block
differ only in the reference pins of the port budgets, against views written again from the rebuild of
release 7.3; the derivative's six were not compared line by line.

Record run ``rec74``
--------------------

``make signoff`` (``--record``) on a clean checkout of commit 3f18814 with an empty build folder.

- Time: 7,427 s. The layouts took 174 s side by side, the 64-pixel levels with their own checks and views
  4,236 s and the derivative 3,017 s.
- The routed DEFs equal the trial layouts' (10a31457 at 64 pixels, 90625428 at 80). The rebuild of release
  7.3 in this session gave its recorded 9070cf0c again.
- Verdicts, each in ``func``, ``shift`` and ``capture``:

::

   SIGNOFF PASS vaduz_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vaduz_hist_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vaduz_hist_80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Every own check of both sizes passed, with 67 faults seen at 64 pixels and 39 at 80 (one more each:
  ``bin_gate_stuck_open``). The figures are recorded in runs/signoff.csv (commit 66ddc30).
- Sign-off's mutant check: 26 of 30 and 19 of 20 at 64 pixels, 28 of 30 and 17 of 20 at 80 (mutant 108
  caught). The survivors are release 7.3's under the numbers 1, 17, 21, 26, 100 and 9, 16, 93, 100, 109.
- Own checks at 64 pixels: latency 12.20 and 12.33 core cycles (13.20 and 13.33 with a late synchronizer
  edge); clock tree insertion 2.416 ns, skew 0.570 ns, lead 0.404 ns; lane skew 0.103 ns; utilization
  51.60% placed; ten chains of at most 796 flops; spares 65 clusters, 195.54 um.
- At 80 pixels: clock tree 2.316, 0.381 and 0.283 ns; lane skew 0.088 ns; utilization 50.74% placed;
  twelve chains of at most 724 flops; spares 89 clusters, 190.74 um.
- Power-phases gave the figures of the trial layouts of 7c177a4 above.
- Hand-off read-back at the slow corner: stream outputs +3.030 ns (``m_axis_tdata``) and ``m_axis_tready``
  +1.450 ns at 64 pixels, +2.906 and +1.735 ns at 80; lane data setup +0.943 (lane B) and +0.953 ns
  (lane B).

Figures, release 7.3 (rec73) against release 7.4 (rec74):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vaduz_hist``
     - ``vaduz_hist_133``
     - ``vaduz_hist_80``
   * - setup, slow
     - +0.950 / +0.943 ns
     - +0.341 / +0.345 ns
     - +0.955 / +0.945 ns
   * - hold
     - +0.094 / +0.076 ns
     - +0.094 / +0.076 ns
     - +0.073 / +0.091 ns
   * - readout window
     - 15.89 / 15.76 mW
     - 17.00 / 16.84 mW
     - 16.31 / 15.92 mW
   * - binning window
     - 21.77 / 21.86 mW
     - 21.79 / 21.89 mW
     - 22.11 / 22.00 mW
   * - clock pin slew
     - 84.7 / 90.6 ps
     - same
     - 95.4 / 84.2 ps
   * - placed cells
     - 32,933 / 33,311
     - same
     - 38,590 / 38,013
   * - core clock skew
     - 0.544 / 0.570 ns
     - same
     - 0.404 / 0.381 ns

Not run here: density and fill, as in every release. The 64-pixel block's core chains hold up to 796
flops of 800 and its core clock skew is 0.570 ns of 0.6, both thinner than in release 7.3.
