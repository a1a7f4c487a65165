Release 2.0: new base with spare cells
======================================

Release 2.0 holds release 1.1's function in the RTL itself, and its layout carries spare cells, so that a
later fix can change the metal and via masks alone. The floorplan, pins, macro places, power grid, clock
tree structure and scan plan are release 1.0's. Every cell is placed again, so timing, hold, the clock
trees, lane skew, IR drop, DRC and LVS were judged anew.

Sources
-------

The RTL and testbench of record are release 1.1's patched sources. The bench patch's model and case
generator changes were folded into model/, and the generator wrote tests/cases/ again. Sign-off's lock,
design, bench (12 runs) and coverage checks passed on them at once, and the mutants gave the survivors 20,
24 and 98 of release 1.0. The first synthesis gave 23,854 cells, as release 1.1's patched copy did.

Spare cells
-----------

``flow/spares.tcl`` runs in the placement stage after the scan stitch and the tie sharing, and places
65 clusters of 17 cells FIRM before the incremental placement. The specification's floorplan notes give
the mix and the lattice. The first lattice missed in three ways, each found with the coverage measurement
that later became the spare check:

* The channels were taken between a macro and every macro above it, so the first channel reached over
  the next pair's back and a cluster landed where no row is. The channel is now the gap to the nearest
  macro above.
* The north strip took its width from the narrowest row that touched it, a row cut by the macros' halo
  below the strip, so its clusters covered the spine's width only (220,511 sites past 200 um). Each area
  now takes its extent from its widest rows.
* Clusters pushed down out of the lane capture regions left the top edge beside the lanes 8 um short
  (224 sites past 200 um, 208.4 um at worst). A cluster that would touch a capture region is now replaced
  by one on each side of the region, and the region reaches 40 um beside the outer lane pins, where the
  capture flops and their delay cells end, instead of 60 um.

The spare check on the routed design::

    radius           ok: worst 195.54 um (limit 200) over 1296564 sites, rows between pair backs left out
    mix              ok: 65 clusters, 65 of them whole with 17 cells
    ties             ok: 2275 input pins on their own cluster's tie nets
    open outputs     ok: 975 outputs of gates, buffers and flops open
    no scan or clock ok: 130 flops, Q reaches nothing, CLK and SCE tied low, SCD tied
    placement        ok: 1105 cells FIXED, clusters clear of 4 keep-outs
    table            ok: doc/spare_clusters.csv lists 65 clusters
    PASS spares: 65 clusters, worst radius 195.54 um (limit 200) over 1296564 sites

With cluster c23, in the middle of the north strip, taken out of the DEF, the check fails on 18,076 sites
up to 270.78 um away. The floorplan and scan rules check skips the 130 tied spare flops, and fails when one
spare flop's ``SCE`` is moved onto ``scan_en``.

.. image:: ../doc/images/spares.png

Clock lead into the SRAMs
-------------------------

The first routed layout with spares passed every sign-off group that was run on it (all but DRC, LVS,
bench, coverage and mutants, which a whole run on the same layout then passed but for DRC, stopped
unfinished), but the clock tree check failed on the SRAM clock lead::

    func slow: SRAM lead 0.196 ns (latest SRAM pin g_bank[3].u_bank.u_sram.u_macro/B_CLK) is outside 0.20 to 0.35
    FAIL check-clock-tree: insertion 2.137 ns of 2.70, skew 0.289 ns of 0.60, SRAM lead 0.196 to 0.196 ns (slow)

The clock tree stage puts plain buffers in front of the SRAM tree's tap until the lead falls below
0.31 ns on placement estimates. Each buffer moves the lead by about 0.1 ns, and the routed lead lies up to
0.03 ns either side of the estimate (0.227 ns estimated and 0.196 ns routed here, 0.231 and 0.250 ns in
release 1.0), so the chain could end anywhere from 0.21 to 0.31 ns and miss after routing. The stage now
adds buffers until the lead reaches 0.275 ns, the middle of the range, then sizes the chain together
(``buf_2``, ``buf_8`` or ``buf_16``) or cuts its last buffer, whichever estimate lies nearest::

    SRAM clock lead 0.326 ns after 2 buffers
    SRAM clock lead 0.227 ns after 3 buffers
    SRAM clock lead 0.252 ns with 3 buffers of sg13g2_buf_8
    SRAM clock lead 0.256 ns with 3 buffers of sg13g2_buf_16

Routed, the lead is 0.234 ns. The timing-by-mode report also counted the spare flops' tied reset pins
as pins without recovery and removal checks. It now counts reset pins on a tie cell apart (130 in every
session).

Hold
----

The least hold slack is +0.027 ns (func, fast), against release 1.1's +0.057 ns, into an SRAM data pin::

    Startpoint: g_bank[3].u_bank.written_data_older[6]$_DFF_PP0_
    Endpoint: g_bank[3].u_bank.u_sram.u_macro  (B_DIN[6])
         1   28.3739    0.0453    0.0736    1.2218 ^ load_slew22830/X (sg13g2_buf_2)
                                  0.3527    1.1986   library hold time
                                           0.0275   slack (MET)

The macro's hold time grows with the slew of the long wire into ``B_DIN``, and the flow repairs hold with
a 0.1 ns margin on its own extraction, which gives +0.070 ns there. Sign-off's fast corner takes 0.88 of
the nominal capacitance and its own extraction. The slack is met, so no ECO was run for it.

Sign-off
--------

The whole run ``release20`` ran ``make signoff`` (``--record``) on a clean checkout of commit 3aa8e06
beside the lock, from an empty build folder.

The run took 51 minutes and gave SIGNOFF PASS, with DRC on the kit's main and extra rules::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        18 of 18 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  crossings    10 of 10 items passed, 139 s
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        39 of 39 items passed, 187 s
    PASS  clocks       28 of 28 items passed, 405 s
    PASS  constrained  19 of 19 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  power        6 of 6 items passed, 467 s
    PASS  rtl          6 of 6 items passed, 630 s
    PASS  ir           2 of 2 items passed, 728 s
    PASS  lvs          10 of 10 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  drc          3 of 3 items passed, 2585 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7.0496e+05 wire_length_um=2.1522e+06 power_mw=31.685 period_ns=8.333
             setup_slack_ns=0.90021 hold_slack_ns=0.027474 timed_endpoints=41708 ...
    SIGNOFF PASS vaduz_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage reached all 952 lines and 382 branches, and the mutants 28 of 30 and 19 of 20, with the
survivors 20, 24 and 98. The own checks, the hand-off and the abstract comparison then passed on the same
build::

    PASS scan: 10 of 10 chains shift with their traced length (781 781 781 781 781 781 780 481 481 415 cycles)
    PASS spares: 65 clusters, worst radius 195.54 um (limit 200) over 1296564 sites
    PASS check-lane-skew: worst spread 0.069 ns (lane b func slow) of 0.40, points +0.004 to +0.086 ns
    PASS check-clock-tree: insertion 2.145 ns of 2.70, skew 0.328 ns of 0.60, SRAM lead 0.234 to 0.234 ns (slow)
    PASS readback: the model within 0.015 ns and the hand-off SDC within 0.001 ns of the netlist at slow, typ, fast
    PASS abstract against the release: outline 2479.68 x 1549.80 um and 116 pins equal
    fault seen: abstract_pin_moved

The CI script passed on a clean checkout of the same commit in 6 minutes (12 steps).

Release run on commit 97fc1e0
-----------------------------

Commit 97fc1e0, release 2.0, adds this record and runs/signoff.csv to 3aa8e06 and changes no input of the
layout. A clean checkout of it beside the lock ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build folder (run ``release20r``, 25 minutes). With the release bars, sign-off runs DRC without the kit's
extra rules at this size; they passed in ``release20``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check, the spare check, the hand-off with its read-back and the abstract comparison passed on
the same build with the figures above.

Before and after
----------------

Release 1.1's figures are from the run ``eco1`` and its own checks, release 2.0's from the run
``release20`` and the own checks and ``make timing-modes`` on its build.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 2.0
   * - cells routed (without buffers and inverters), spare cells included
     - 30,098 (18,876)
     - 31,213 (19,631), 1,105 spares
   * - utilization, placed and routed
     - 52.1% routed
     - 51.2% placed, 52.5% routed
   * - setup WNS, func slow
     - +0.919 ns
     - +0.900 ns
   * - hold WNS, func fast
     - +0.057 ns
     - +0.027 ns
   * - setup WNS, shift slow (a reset pin's recovery)
     - +2.775 ns
     - +3.356 ns
   * - hold WNS, shift fast
     - +0.066 ns
     - +0.088 ns
   * - ring clock setup, func slow
     - +17.844 ns
     - +17.333 ns
   * - lane capture setup at slow, hold at fast
     - +0.954 ns, +0.106 ns
     - +0.946 ns, +0.088 ns
   * - core tree insertion, skew, SRAM lead (own check, slow)
     - 2.161, 0.331, 0.251 ns
     - 2.145, 0.328, 0.234 ns
   * - core and ring mean clock arrival, slow (route report)
     - 2.006 and 0.821 ns (release 1.0)
     - 1.987 and 0.835 ns
   * - lane skew, worst spread
     - 0.061 ns
     - 0.069 ns
   * - stream port budget slack at slow, outputs and ``m_axis_tready``
     - +2.855 ns, +1.088 ns
     - +2.889 ns, +1.149 ns
   * - scan chains
     - 778 778 778 777 789 789 777 481 481 415
     - 781 781 781 781 781 781 780 481 481 415
   * - power on the workload
     - 31.81 mW
     - 31.69 mW, 8.55 mW of it in the clocks
   * - static IR drop, worst rail
     - 0.162%
     - 0.168% (VDD)
   * - cell area, wire length (sign-off)
     - 688,362 um2, 2.160 m
     - 704,963 um2, 2.152 m

Every cell moved, so every path differs, and the figures above moved by what a new placement gives. The
spare cells took 17,690 um2, about half a point of utilization. Timing in both modes at three corners is in
``make timing-modes``; the least slacks are those above.

Noticed and left
----------------

* Sign-off's port skew of lane A rose from 0.157 ns to 0.345 ns at the slow corner, against its 0.5 ns.
  Placement drew lane A's FIFO further into the spine (median y 1,100 um against 1,217 um), so the tree
  builder put the root of lane A's remaining domain at (972, 1115), about 730 um of wire from the branch
  buffer under the pins, and the domain's mean arrival rose from 1.06 ns to 1.26 ns while the capture
  flops stayed at 0.87 ns. The lane window and lane skew are unchanged, since the capture branch has its
  own tree. Not changed in this release.
* Clock pin slew is 61.7 ps (release 1.1: 57.5 ps), against 150 ps.
