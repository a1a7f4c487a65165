Release 7.3: release run
========================

Release 7.3 is commit b75e87e. The release run ``release73`` is ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of that commit with an empty build folder, on this machine alone.

- Time: 3,806 s. The layouts took 165 s side by side, the 64-pixel levels with their own checks and
  views 2,170 s and the derivative 1,471 s.
- Verdicts, each in ``func``, ``shift`` and ``capture``, with lock and record:

::

   SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_80: 30 passed; not applicable: frozen, rebuilt, levels, faults

- Every own check of both sizes passed, with 66 faults seen at 64 pixels and 38 at 80, as in
  release 7.2.
- Power-phases, held to the limits:

::

   PASS power-phases: vaduz_hist, binning 21.774 mW, readout 15.890 mW, whole workload 15.050 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.785 mW, readout 17.004 mW, whole workload 16.098 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.105 mW, readout 16.305 mW, whole workload 15.594 mW, each within its limit

- Sign-off's mutant check, with the windows case of this commit: 26 of 30 and 19 of 20 at 64 pixels, 28
  of 30 and 17 of 20 at 80 (mutant 110 caught).
- The hand-off views of both sizes were written and read back. The written func and shift SDC equal
  release 7.3's digests (12 and 6 files), the abstracts' outline and pins equal release 6.0's, and the base
  layers match release 7.3's tables. signoff/pending is empty.

The routed DEFs are those of the record run ``rec73``: 9070cf0c at 64 pixels and c1414b38 at 80 pixels.
