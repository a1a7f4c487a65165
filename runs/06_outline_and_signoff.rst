Fixed outline and the first whole sign-off runs
===============================================

RTL freeze and outline
----------------------

The RTL was frozen at commit babe8f8. The routed design of commit 1f3b333, still on the trial outline
(die 2,419.20 x 1,512.00 um), had 684,290 um2 of standard cells at 54.7%. With the eight macros
(1,205,201 um2) at 52%, the core must hold 3.634 mm2. The floorplan now fixes a core of 5,062 sites by
396 rows (2,429.76 x 1,496.88 um) in a die of 2,479.68 x 1,549.80 um (1.6000:1), commit 21daeb0.

Run full1 (commit 842b178, trial outline)
-----------------------------------------

The first whole run passed everything that finished but ``clocks``, whose lane port skew failed at the
slow corner (runs/05_lane_port_skew.rst has the fix). Its DRC with the extra rules had not ended after
40 minutes when the layout was replaced by the fixed outline, so it was stopped.

Run full2 (layout of commit 898368b, fixed outline)
---------------------------------------------------

::

  PASS  slack        39 of 39 items passed
  PASS  clocks       28 of 28 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 600 points of power.sources; VSS at the 615 points of power.sources
  PASS  lvs          10 of 10 items passed
  FAIL  drc          3 of 4 items passed, 2982 s
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (699.17, 376.56) in vaduz_hist
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for vaduz_hist: run once with --record, and commit it
  SIGNOFF FAIL vaduz_hist (not signed off): 28 passed; failed: drc, record

Every other check passed: lock, design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl,
crossings, placement, macros, grid, antenna, routing, power, parasitics, corners, electrical, sdc,
constrained, exceptions and goals.

The one DRC marker lies on bank 1's SRAM edge between the pins ``A_BIST_DIN[31]`` and ``B_BIST_DIN[31]``,
which with ``A_DIN[31]`` were three neighbouring pins (0.51 um pitch) of one shared tie net. The router
joined them with a short Metal2 jog, and the jog and the pin shapes left a 0.18 um notch. The router's own
checker passed it. The tie cells now take neighbouring pins alternately (commit d326708), so no two pins of
one tie net stand side by side.

Run full3 (commit d326708, fixed outline, tie cells alternated)
----------------------------------------------------------------

::

  PASS  slack        39 of 39 items passed
  PASS  clocks       28 of 28 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed, 2489 s
        note: density was not checked
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vaduz_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It was run with ``--record``, which wrote runs/signoff.csv. Every check passed, the main and extra DRC
rules included; density was not checked, since no ``[decks] density`` is set.

============================ =========== ===========
figure                       full2       full3
============================ =========== ===========
standard cells               29,419      29,951
utilization                  51.9%       52.0%
setup WNS, func slow (ns)    +0.959      +0.919
hold WNS, func fast (ns)     +0.005      +0.057
core clock arrival (ns)      1.93        1.99
power (mW)                   31.7        31.6
IR drop, worst rail          0.17%       0.16%
DRC markers                  1 (M2.b)    0
============================ =========== ===========

The hold margin of full2 lay on a path into an SRAM's ``B_DIN`` at the fast corner, where the macro's hold
time is 0.355 ns. The core clock arrival is sign-off's mean figure at the slow corner, not the
latest sink. On the full3 layout the own checks gave a lane skew spread of 0.060 ns at most (points +0.004 to
+0.084 ns) and a core tree of 2.072 ns insertion and 0.322 ns skew with an SRAM lead of 0.248 ns at the
slow corner (``make check-lane-skew check-clock-tree``).
