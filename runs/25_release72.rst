Release 7.2: release run
========================

Release 7.2 is commit aaf709c. The release run ``release72`` is ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of that commit with an empty build folder, on this machine alone.

- Time: 3,833 s. The layouts took 173 s side by side, the 64-pixel levels with their own checks and
  views 2,187 s and the derivative 1,473 s. DRC took the release's rules only (the record run's extra rules
  took about 25 minutes a level).
- Verdicts, each in ``func``, ``shift`` and ``capture``, with lock and record:

::

   SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vaduz_hist_80: 30 passed; not applicable: frozen, rebuilt, levels, faults

- Every own check of both sizes passed, with 66 faults seen at 64 pixels and 38 at 80, as in
  release 7.1.
- Power-phases, held to the limits:

::

   PASS power-phases: vaduz_hist, binning 21.867 mW, readout 15.845 mW, whole workload 15.009 mW, each within its limit
   PASS power-phases: vaduz_hist_133, binning 21.872 mW, readout 16.972 mW, whole workload 16.063 mW, each within its limit
   PASS power-phases: vaduz_hist_80, binning 22.227 mW, readout 16.266 mW, whole workload 15.574 mW, each within its limit

- The hand-off views of both sizes were written and read back. The written func and shift SDC equal
  release 7.2's digests (12 and 6 files), the abstracts' outline and pins equal release 6.0's, and the base
  layers match release 7.2's tables. signoff/pending is empty.

The routed DEFs are those of the record run ``rec72``: dbc304d9 at 64 pixels and 6fceb347 at 80 pixels.
