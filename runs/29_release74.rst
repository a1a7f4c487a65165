Release 7.4: release run
========================

Release 7.4 is commit 66ddc30. The release run ``release74`` is ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of that commit with an empty build folder, on this machine alone.

- Time: 4,444 s. The layouts took 204 s side by side, the 64-pixel levels with their own checks and
  views 2,499 s and the derivative 1,741 s.
- Verdicts, each in ``func``, ``shift`` and ``capture``, with lock and record:

::

   SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_80: 30 passed; not applicable: frozen, rebuilt, levels, faults

- Every own check of both sizes passed, with 67 faults seen at 64 pixels and 39 at 80.
- Power-phases, held to the limits:

::

   PASS power-phases: vaduz_hist, binning 21.857 mW, readout 15.755 mW, whole workload 14.968 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.894 mW, readout 16.839 mW, whole workload 16.018 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.003 mW, readout 15.918 mW, whole workload 15.267 mW, each within its limit

- Sign-off's mutant check, with the windows case of this commit: 26 of 30 and 19 of 20 at 64 pixels, 28
  of 30 and 17 of 20 at 80 (mutant 108 caught).
- The hand-off views of both sizes were written and read back. The written func and shift SDC equal
  release 7.4's digests (12 and 6 files), the abstracts' outline and pins equal release 6.0's, and the base
  layers match release 7.4's tables. signoff/pending is empty.

The routed DEFs are those of the record run ``rec74``: DE67 at 64 pixels and DE39 at 80 pixels.
