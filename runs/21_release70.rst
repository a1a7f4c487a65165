Release 7.0: release run
========================

Release 7.0 is commit e6b4627. The release run ``release70`` is ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of that commit with an empty build folder, on this machine alone apart from a CI run
of commit 0b40636 at the lowest priority during its first part.

- Time: 4,251 s. The layouts took 154 s side by side, the 64-pixel levels with their own checks and views
  2,479 s and the derivative 1,618 s. The record run's DRC had taken 1,690 to 2,267 s a level; here it
  took 516 to 631 s.
- Verdicts, each in ``func``, ``shift`` and ``capture``, with lock and record:

::

   SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_80: 30 passed; not applicable: frozen, rebuilt, levels, faults

- Every own check of both sizes passed, with 61 faults seen at 64 pixels (release 6.0: 54) and 36 at 80
  (28). The new ones are the four gate assertion faults at each size, ``reset_x_gate_unlisted``,
  ``power_instances_dropped`` and ``power_window_raised`` (and the derivative's power faults).
- Power-phases, held to the limits:

::

   PASS power-phases: vaduz_hist, binning 21.895 mW, readout 15.702 mW, whole workload 14.994 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.910 mW, readout 16.962 mW, whole workload 16.043 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.168 mW, readout 16.056 mW, whole workload 15.484 mW, each within its limit

- The clock tree check read insertion 2.358 ns, skew 0.593 ns and lead 0.402 ns at 64 pixels, the lane
  skew checks 0.101 and 0.098 ns.
- The hand-off views of both sizes were written and read back (30 and 21 views), the written func and
  shift SDC match the new digests, the abstracts' outline and pins equal release 6.0's, and the base
  layers match the new tables. signoff/pending is empty.
- Stream port budget slack from the read-back at 120 MHz: outputs +2.694 and ``m_axis_tready`` +1.845 ns
  at 64 pixels, +3.021 and +1.531 ns at 80. The 133 MHz grade's are 0.833 ns less, +1.861 and +1.012 ns.
- CI (``.ci/run`` with HOME empty) passed all 26 steps on commit 0b40636 while the run's 64-pixel part
  ran.

The routed DEFs are those of the record run ``rec70``: acd9f01a at 64 pixels and 8494cd8b at 80 pixels.
