Release 7.1: release run
========================

Release 7.1 is commit 7a8b415. The release run ``release71`` is ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of that commit with an empty build folder, on this machine alone apart from the last
own checks of the record run ``rec71`` during its first minutes.

- Time: 4,070 s. The layouts took 175 s side by side, the 64-pixel levels with their own checks and views
  2,264 s and the derivative 1,631 s. DRC took about 400 s a level (the record run's, with the extra
  rules, about 30 minutes).
- Verdicts, each in ``func``, ``shift`` and ``capture``, with lock and record:

::

   SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_80: 30 passed; not applicable: frozen, rebuilt, levels, faults

- Every own check of both sizes passed, with 66 faults seen at 64 pixels (release 7.0: 61) and 38 at 80
  (36). The new ones are ``cdc_race_update_absorbed``, ``cdc_race_status_answer_early``,
  ``cdc_race_release70``, ``window_gate_stuck_open`` and ``hold_gate_stuck_open`` at 64 pixels, and the
  last two at 80.
- Power-phases, held to the limits:

::

   PASS power-phases: vaduz_hist, binning 21.931 mW, readout 15.843 mW, whole workload 15.046 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.931 mW, readout 17.007 mW, whole workload 16.098 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.258 mW, readout 16.286 mW, whole workload 15.625 mW, each within its limit

- The clock tree check read insertion 2.341 ns, skew 0.583 ns and lead 0.391 ns at 64 pixels and 2.325,
  0.404 and 0.310 ns at 80, the lane skew checks 0.104 and 0.088 ns.
- The hand-off views of both sizes were written and read back (30 and 21 views). The written func and
  shift SDC equal release 7.1's digests (12 and 6 files), the abstracts' outline and pins equal release
  6.0's, and the base layers match release 7.1's tables. signoff/pending is empty.

The routed DEFs are those of the record run ``rec71``: d2c5c6f6 at 64 pixels and aee3890a at 80 pixels.
