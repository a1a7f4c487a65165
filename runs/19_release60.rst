Release 6.0: release run
========================

Release 6.0 is commit 9954dc0. The run ``release60`` is ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of it, with an empty build folder: both layouts built side by side, then the three levels
with the release bars, each size's own checks, hand-off views with their read-back, the abstract
comparison and the base-layer check.

Verdicts::

    SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vaduz_hist_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vaduz_hist_80: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock and record passed at each level, so every sign-off figure equals the record run ``rec60``'s
(runs/signoff.csv). Both routed DEFs equal ``rec60``'s (411b4622... at 64 pixels, 2636ded3... at 80).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold
     - ``capture`` setup / hold, slow
     - ``capture`` setup / hold, fast
     - Power
   * - ``vaduz_hist``
     - +0.936 ns
     - +0.081 ns
     - +1.997 / +0.287 ns (``scan_en`` paths +3.539 ns)
     - +4.895 / +0.081 ns (``scan_en`` paths +5.666 ns)
     - 15.54 mW
   * - ``vaduz_hist_133``
     - +0.285 ns
     - +0.081 ns
     - the same
     - the same
     - 16.69 mW
   * - ``vaduz_hist_80``
     - +0.953 ns
     - +0.083 ns
     - +1.932 / +0.279 ns (``scan_en`` paths +2.622 ns)
     - +4.882 / +0.083 ns (``scan_en`` paths +5.433 ns)
     - 16.04 mW

The worst ``capture`` setup figure at each level is the recovery of ``core_rst_n`` through the test
bypass under the 7.0 ns bound, which ``shift`` shares.

Own checks and views
--------------------

Every own check of both sizes passed, with 54 faults seen on the 64-pixel block and 28 on the
derivative. Lines from the run::

    PASS check-clock-tree: insertion 2.285 ns of 2.70, skew 0.535 ns of 0.60, SRAM lead 0.435 to 0.435 ns (slow)
    PASS check-lane-skew: worst spread 0.105 ns (lane a func slow) of 0.40, points -0.007 to +0.098 ns
    PASS scan routed: 10 chains of 782 781 781 781 781 781 781 481 481 415 cells, 12 loads checked cell by cell and unloaded
    PASS handoff-sdc: 12 func and shift SDC files equal doc/handoff/vaduz_hist_release60_sdc.sha256
    PASS abstract against the release: outline 2479.68 x 1549.80 um and 116 pins equal
    PASS base_layers: 9 base layers of build/flow/vaduz_hist.gds (17166835 polygons) match doc/masks/release60_base_layers.tsv
    PASS eco slack: worst margin +5.800 ns at 8.333 ns, +4.967 ns at 7.5 ns, +4.464 ns in capture
    fault seen: scan_enable_slowed
    fault seen: eco_leaf_nearest_negative took another leaf

    PASS check-clock-tree: insertion 2.374 ns of 2.70, skew 0.418 ns of 0.60, SRAM lead 0.304 to 0.304 ns (slow)
    PASS check-lane-skew: worst spread 0.088 ns (lane a func slow) of 0.40, points -0.011 to +0.080 ns
    PASS scan routed: 12 chains of 713 712 713 712 713 712 713 712 712 481 481 415 cells, 12 loads checked cell by cell and unloaded
    PASS handoff-sdc: 6 func and shift SDC files equal doc/handoff/vaduz_hist_80_release60_sdc.sha256
    PASS abstract against the release: outline 2739.84 x 1712.34 um and 120 pins equal
    PASS base_layers: 10 base layers of build/vaduz_hist_80/flow/vaduz_hist_80.gds (21101698 polygons) match doc/masks/vaduz_hist_80_release60_base_layers.tsv

The hand-off views of both sizes (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of ``func``,
``shift`` and ``capture`` for each grade and corner, the STIL description and lane skew reports) were
written and read back. The scan description of each size carries the waveform of inputs at 0 ns, strobe at
30 ns and pulse at 35 to 39 ns, and the routed-netlist shift applied those times at both sizes.

Times
-----

Both layouts side by side in 172 s, ``vaduz_hist`` and ``vaduz_hist_133`` with the 64-pixel own checks
and views in 2,546 s, ``vaduz_hist_80`` with its own in 1,569 s, 4,287 s in all. Sign-off's bench
simulation took 21.2, 26.9 and 23.1 s at the three levels. CI (``.ci/run`` with an empty HOME on a clean
clone of 9954dc0) passed its 26 steps while the run was going.
