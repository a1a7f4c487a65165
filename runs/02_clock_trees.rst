Clock trees on the placed design
================================

We built the core trunk, the lane roots and the tree builder's trees on the placement of commit
c9a21a2 (30,330 placed cells), with timing at both corners and in both modes on placement estimates.
Four runs decided the shape of the stage.

Trunk sites
-----------

The first run placed the six ``buf_16`` trunk stages along the gap between the west macro pairs, but
legalization moved the first two into the channel of pair 0, 246 um away, because the floorplan had
no rows in the gap. The stage that then spanned the detour took 0.27 ns::

    1    0.12    0.05    0.15    0.40 ^ core_clk_trunk_1/X (sg13g2_buf_16)
    1    0.02    0.04    0.27    0.68 ^ core_clk_trunk_2/X (sg13g2_buf_16)

A 5 um vertical halo in ``cut_rows`` also removed the two rows that the gap is meant to keep. With a
4 um vertical halo the two rows run through both gaps and every channel row stays as it was. The trunk
now reaches the taps at the die centre in 1.19 ns less the detour, and legalization moves no trunk
buffer more than 23 um.

Clock gates
-----------

With one call of the tree builder, the 64 window table gates were treated as plain sinks and their own
trees were built after, so their flops came 0.9 ns after the rest (3.72 ns against 2.82 ns). The
gated nets are now built in a first call and the taps in a second, which then sees each gate's
insertion delay and drives the gates early. The spread over the registers fell to 0.14 ns.

SRAM lead
---------

The SRAM tap's own tree is shallow, so its pins ran 0.50 to 0.69 ns ahead of the register mean at
the slow corner. The stage now puts ``buf_2`` cells in front of the SRAM tap until the lead is within
0.04 ns of 0.27 ns, which took four cells on the last run.

Lane design point
-----------------

The capture branch (root ``buf_8``, three ``buf_4`` leaves of seven flops) gives 0.32 ns from pin to
CK at the slow corner, and the data came within 0.19 ns of the -0.2 ns edge of the design point. One
``dlygate4sd1_1`` on each data bit moves the point to about zero at both corners.

Results
-------

Late arrival at the sink clock pins, from ``flow/report_clocks.tcl`` (placement estimates):

============================== ============ ============ ============
figure                         first run    two calls    stage as kept
============================== ============ ============ ============
core insertion, slow (ns)      3.72         2.30         2.49
core skew with SRAMs, slow     1.79         0.59         0.34
register skew, slow            1.77         0.14         0.14
SRAM lead, slow                0.65         0.50         0.27
SRAM lead, fast                not measured 0.22         0.14
lane A point, slow             not measured -0.18        -0.005 to +0.046
lane A point, fast             not measured -0.08        -0.006 to +0.015
lane B spread, slow            not measured 0.02         0.05
ring skew, slow                not measured 0.011        0.011
============================== ============ ============ ============

The lane figures are the same in both modes. The core insertion moved from 2.30 to 2.49 ns between the
second and the last run without a change to the tree settings: the delay cells shifted the
legalized placement, and the tree builder's register tree came out 0.17 ns deeper. It is
deterministic for a given placement.

Func setup WNS is +0.89 ns at the slow corner and hold +0.10 ns at the fast one after 248 hold
buffers.

What failed or was not checked
------------------------------

- In shift mode every reset port now has a 16 ns input delay and also the 8.0 ns
  ``set_max_delay -ignore_clock_latency`` of functional mode, so 6,814 recovery ends miss by up to
  15.3 ns. Setup repair ran on them, could not close them, and resized 3,661 cells. The constraints
  need the bound in functional mode only; the stage has not been rerun without that miss.
- The lane capture flops and the rest of each lane domain are 0.98 ns apart at the slow corner, so the
  capture word's fanout carries hold buffers.
- All figures rest on placement estimates. Nothing has been routed or extracted yet.
