=============================
Vaduz-HIST integration notes
=============================

Vaduz-HIST is delivered as one hard block, ``vaduz_hist``, for IHP SG13G2. It sits between the two halves of the TDC array on its north side and the point-cloud DSP on its east side, and joins the SoC's register ring, clocks, resets and scan on its west side. These notes cover what the SoC needs to place, power, time and test it. Port-level behaviour is in *Vaduz-HIST interface*.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - merged layout with cells and SRAM macros, pins on TopMetal1 and below
   * - LEF
     - outline, pins, obstructions from Metal1 to TopMetal1, supply pins on TopMetal1
   * - Liberty
     - slow (1.08 V, 125 C) and fast corners, with every lane bit's setup and hold against its forwarded clock at the pins, which is the lane's capture window, and the budgets of the other ports
   * - netlist
     - Verilog of the routed block with the scan chains stitched
   * - SPEF
     - extracted parasitics at both corners
   * - SDC
     - ``func`` and ``shift``, arranged by clock and interface
   * - lane skew reports
     - data pin-to-D less clock pin-to-CK for every bit of each lane, in both modes at both corners

The views are built by the repository's Makefile. Until the block signs off, its open items stand in ``signoff/pending``.

Outline and pins
================

The die is 2,479.68 x 1,549.80 um (1.6:1), fixed at RTL freeze, with a core of 2,429.76 x 1,496.88 um inside a margin of about 25 um. The LEF written by ``make handoff`` is the reference.

* North: ``lane_a_clk`` and ``lane_a_data`` in the west half near x = 605 um, ``lane_b_clk`` and ``lane_b_data`` in the east half near x = 1,815 um, each clock amid its own bits.
* East: the stream and ``readout_busy``, on the upper part of the edge.
* West: ``core_clk`` at about 605 um above the south edge, the resets, the ring and scan on the upper part of the edge.

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the SoC and may cross the block anywhere.

Power
=====

The supply pins are the block's TopMetal1 stripes, VDD and VSS. The SoC connects them with TopMetal2 straps, and each crossing of a strap and a stripe is a feed point. We assume a strap every 100 um along each stripe. A coarser strap pitch lengthens the paths inside the block, and the block's IR analysis must then be rerun with the real feed points.

Static IR drops of the two levels add, so the limit is shared out.

* The block keeps its drop within the specification's 3% on each rail, measured from the feed points to every cell and macro pin.
* The SoC's grid, from its supply source down to the feed points, takes the rest of the chip's budget, and the sum of the two must meet that budget.

Lane timing
===========

Each lane is center-aligned SDR. Every data bit must be valid from 1.75 ns before to 1.75 ns after the rising edge of its forwarded clock at our pins. The TDC's launch skew and the route to our pins take the other 65% of the 10 ns period, so the SoC's route from the TDC to our pins is part of the TDC's share and must keep each lane's bits matched to its clock.

Inside the block the capture window at the pins must fit in what is left after uncertainty. Setup at the pins is at most 1.75 - 0.30 = 1.45 ns and hold at most 1.75 - 0.05 = 1.70 ns. The Liberty model gives the real setup and hold for every bit, and the lane skew reports show the spread of pin-to-D less pin-to-CK, which must stay within 0.4 ns per lane at both corners and in both modes.

The other port budgets assume a ``sg13g2_buf_4`` driver on every input and a 20 fF load on every output. The stream outputs and ``readout_busy`` have a 3.7 ns output delay, ``m_axis_tready`` a 4.2 ns input delay, and the ring ports 16 ns. A stronger load or weaker driver in the SoC must be checked against the Liberty model.

Rules for the SoC
=================

* Hold the laser while ``readout_busy`` is high.
* After the last shot of a frame, wait ``close_wait`` plus 44 core cycles from the later lane's closing marker at our pins, then sample ``readout_busy`` and fire again only when it is low. The derivation is in *Vaduz-HIST interface*, section Shots.
* Wait at least 16 lane cycles after ``ring_update`` before relying on a new setting, and rewrite the whole configuration after a ring reset.
* Run a lane's link test as set out in *Vaduz-HIST interface*, section Link test sequence. The pattern sequence must keep running until 16 lane cycles after ``link_test`` is cleared, because any other word seen during the test sets flags.
* Assert and release the resets in any order, and keep every clock running while its reset is released. The lane clocks must also run through a core reset and its clear sweep.
* Keep ``scan_en`` and ``test_mode`` low in functional operation.

The block's ring segment is 200 bits long, and the SoC's ring driver must count it in the chain length.

Scan
====

Every flop is a scan flop. There is one set of chains per clock domain and no lockup latches, so a chain's ``scan_in`` and ``scan_out`` are timed against its own clock.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``scan_in``, ``scan_out`` bit
     - Clock
     - Chain
   * - 0 to 6
     - ``core_clk``
     - core logic, at most 800 flops each (777 or 778 in the routed design)
   * - 7
     - ``lane_a_clk``
     - lane A front end
   * - 8
     - ``lane_b_clk``
     - lane B front end
   * - 9
     - ``ring_clk``
     - ring segment

In shift every clock runs at 25 MHz from its own pin. ``scan_en`` high enables every clock gate. ``test_mode`` high bypasses the reset synchronizers, so the reset pins act directly, and with ``scan_en`` it holds the SRAMs idle. The SRAMs' BIST pins are tied off inside the block, so the macros cannot be reached by a memory test from outside.
