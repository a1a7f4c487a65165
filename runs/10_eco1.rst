ECO 1: saturated pixel count
============================

Release 1.1 adds ``saturated_pixels`` to status bits 199:193 as a functional ECO on release 1.0's routed
database. The patches in eco/ change the readout, the core status crossing (29 to 36 bits) and the ring's
status map, and the bench and model. ``make`` synthesizes the patched copy with the release's script, and
the ECO stages patch the release's routed database as ``make`` rebuilds it. Release 1.0 still builds
unchanged from the same checkout.

Plan
----

``scripts/eco_plan.py`` simulates both netlists on random values at every register output, macro output
and input port, and compares every register input, macro input and output port by name::

    registers compared: 6947
    observed points: 23273 in the release, 23360 patched
    new registers: 29
    registers with changed inputs: 7
      u_ring.ring_bits[193]$_DFFE_PP0P_/D  ... to ring_bits[199]
    cone cells copied: 113 (buffers passed through: 328)
    PASS eco plan

The 29 new registers are the readout's flag, counter and field (15) and the status snapshot's and its
ring-side copy's new bits (7 + 7). Only ring bits 193 to 199 changed function among the release's
registers, since their capture input was a constant zero. Synthesis buffers are left out of the copied
cones, and fanout is repaired in the layout instead.

Edit, repair and route
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Count
   * - cells added
     - 161: 29 flops, 113 cone gates, 4 clock leaf buffers, 5 reset and 5 scan enable leaf buffers, 5 fanout
       buffers from design repair
   * - cells removed
     - 14: the inverter and AOI gate of each old data cone of ring bits 193 to 199
   * - cells resized or moved
     - none (sign-off's frozen check: ``cells_resized=0 cells_moved=0``)
   * - nets rerouted
     - 308 (sign-off's ``nets_rerouted``); the edit and repair touched 260, and the router moved the rest aside
   * - clock leaves touched
     - 4 core leaves take 5 new flops; 3 new core leaf buffers (buf_4) take 17, and 1 new ring leaf buffer
       (buf_8) takes the 7 ring-side copies, each on a parent net that had room
   * - scan chains touched
     - core chains 4 and 5 go from 778 to 789 flops with 11 new flops each, and the ring chain from 408 to 415
   * - sinks moved
     - 2 scan enable pins, each onto the new leaf buffer in front of its full leaf

The new flops sit near their cones in the readout's spine and beside the status crossing, as the picture
shows (``make eco-gds``):

.. image:: ../doc/images/eco1_cells.png

Hold was repaired in both modes at the fast corner with every release cell under ``set_dont_touch`` and
locked in place. On the release's extraction, with the new nets at pin loads alone, no end of the ECO came
under the 0.08 ns margin, so the repair added nothing::

    ECO ends: 173, worst hold 0.137 ns at u_readout.saturated_count[4]$_DFFE_PP0P_/SCD

The route stage removed the wires of every touched net that had some (82), routed them again globally and
in detail, and found no antenna violation and no router violation before and after fill.

What failed on the way
----------------------

* The first hold repair padded 265 release ends that met hold narrowly, with 286 buffers, which the
  400-cell budget cannot take. The repair now pads only ends that miss the margin.
* Three nets went past the fanout limit of 8 with the copied cones' loads (``ring_capture``'s input
  buffer with 19 loads, ``readout_start`` with 13). Sign-off's electrical check failed until design repair
  ran in the repair stage, which added the 5 fanout buffers.
* Before leaf splitting, the scan enable pins of ten new flops went to the nearest leaf with room, up to
  510 um away. A full reset or scan enable leaf now gets a buffer in front of its sink nearest the new flop.
* In the first whole run (commit 88fdc72) the new registers had unescaped bus brackets in their names,
  unlike the release's. Sign-off's extraction lost them, and parasitics, power and IR failed::

      FAIL  parasitics   0 of 3 items passed, 130 s
          fail slow_1p08V_125C: 79 of 30421 loaded nets have no or partial parasitics (unrouted or open?)
      ERROR power        0 of 1 items passed, 289 s
          error run: the parasitics do not fit the layout (net u_core_status.snapshot\[31\]$_DFFE_PP0P_ not found)

  The edit stage now escapes them as the release's registers are named (commit 7e79885).
* Mutant 107, ``saturated_count[3]`` inverted where the count holds, first survived, because no run read the
  status after a frame of eight or more saturated pixels in a way that showed the flip. The backpressure
  run now reads the status after every frame and catches it.

Sign-off
--------

The whole run ``eco1`` signed off the ECO on a clean checkout of commit 7e79885 beside the lock, with
``--record``, after the same checkout's whole run of release 1.0 (``clean4``, commit 88fdc72, SIGNOFF PASS
with 29 passed and the same figures as the release)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        18 of 18 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  crossings    10 of 10 items passed, 217 s
    PASS  frozen       7 of 7 items passed, 347 s
            note: placement: frozen.except allows 14 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  electrical   19 of 19 items passed, 348 s
    PASS  slack        39 of 39 items passed, 351 s
    PASS  clocks       28 of 28 items passed, 546 s
    PASS  power        6 of 6 items passed, 555 s
    PASS  ir           2 of 2 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 1014 s
    PASS  lvs          10 of 10 items passed, 1148 s
    PASS  drc          3 of 3 items passed, 2965 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS vaduz_hist_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

    cells_added=161 cells_removed=14 cells_resized=0 cells_moved=0 nets_rerouted=308

Its 17 figures are in runs/signoff.csv under ``vaduz_hist_eco1``. ``make eco-checks`` on the same build
passed every own check on the ECO's layout and patched RTL, built release 1.1's views and read them back::

    PASS scan: 10 of 10 chains shift with their traced length (778 778 778 777 789 789 777 481 481 415 cycles)
    PASS check-clock-tree: insertion 2.161 ns of 2.70, skew 0.331 ns of 0.60, SRAM lead 0.251 to 0.251 ns (slow)
    PASS check-lane-skew: worst spread 0.061 ns (lane a func slow) of 0.40, points +0.003 to +0.080 ns
    PASS reset_x: 6 control outputs over 900 core cycles after the last reset release, 3 runs, outputs unknown: none
    PASS readback: the model within 0.015 ns and the hand-off SDC within 0.001 ns of the netlist at slow, typ, fast
    PASS abstract against the release: outline 2479.68 x 1549.80 um and 116 pins equal

Release run on commit 8f7c0b2
-----------------------------

Commit 8f7c0b2, release 1.1, holds the record above, and a clean checkout of it beside the lock ran
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (run ``release11``, 44 minutes). Both
configurations passed with the release bars, and their figures equal the record::

    SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 320 s
    PASS  drc          3 of 3 items passed, 1009 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vaduz_hist_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every own check, both hand-offs with their read-backs, the abstract comparison and the ECO faults passed
on the same build, with the figures given below. With the release bars sign-off runs DRC without the
kit's extra rules at this size; they passed on the same ECO geometry in ``eco1``.

Before and after
----------------

Sign-off figures of the runs ``clean4`` (release 1.0) and ``eco1`` (release 1.1), and the own checks
and ``make timing-modes`` on each build:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup WNS, func slow
     - +0.919 ns
     - +0.919 ns
   * - hold WNS, func fast
     - +0.057 ns
     - +0.057 ns
   * - setup WNS, shift slow (a reset pin's recovery)
     - +2.778 ns
     - +2.775 ns
   * - hold WNS, shift fast
     - +0.066 ns
     - +0.066 ns
   * - ring clock setup, func slow
     - +18.457 ns
     - +17.844 ns
   * - timed and excepted endpoints
     - 41,534 and 14,748
     - 41,708 and 14,834
   * - core clock mean arrival, slow and fast
     - 1.986 and 0.872 ns
     - 1.987 and 0.873 ns
   * - ring clock mean arrival, slow and fast
     - 0.817 and 0.352 ns
     - 0.819 and 0.353 ns
   * - core tree insertion, skew, SRAM lead (own check, slow)
     - 2.161, 0.331, 0.250 ns
     - 2.161, 0.331, 0.251 ns
   * - clock pin slew (sign-off)
     - 52.4 ps
     - 57.5 ps
   * - lane skew, worst spread
     - 0.061 ns
     - 0.061 ns
   * - power on the workload, clock power
     - 31.64 mW, 8.62 mW
     - 31.81 mW, 8.67 mW
   * - static IR drop, worst rail
     - 0.161%
     - 0.162%
   * - cell area, wire length
     - 685,413 um2, 2.144 m
     - 688,362 um2, 2.160 m

The ring clock's setup slack fell by 0.6 ns and the clock pin slew rose by 5 ps. Both stay far inside
their limits, and the paths and pins that set them were not traced for this record. Every other figure
moved by under 3 ps or by the ECO's added cells and endpoints.
