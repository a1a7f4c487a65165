=============================
Vaduz-HIST integration notes
=============================

Vaduz-HIST is delivered as one hard block, ``vaduz_hist``, for IHP SG13G2. It sits between the two halves of the TDC array on its north side and the point-cloud DSP on its east side, and joins the SoC's register ring, clocks, resets and scan on its west side. From release 4.0 the same layout is delivered in two grades, with the core clock at 120 MHz or at 133 MHz (section Release 4.0). A second level, ``vaduz_hist_80``, is the same design for an 80-pixel column, delivered from release 5.0 (commit 4446585, run ``release50b``) beside the unchanged 64-pixel block (section 80-pixel derivative). Releases 6.0 and 7.0 are new bases of all three levels (sections Release 6.0 and Release 7.0). These notes give what the SoC needs to place, power, time and test it. What is seen at the ports is specified in *Vaduz-HIST interface*, and the function behind them in *Vaduz-HIST specification*.

Every measured figure names the release and the run that produced it. The run ``release`` is release 1.0's whole sign-off run with the release bars on a clean checkout of the release commit 69000ad, which gave SIGNOFF PASS. Its layout is the same as that of the earlier whole runs ``full3`` and ``clean1``, because no input of the layout has changed since commit d326708. "Release 1.0's layout" marks a figure that the project's own checks or the route stage's reports took from that same routed layout. The run record *Release 1.0* holds the report lines. Later releases' figures are given in their own sections, and the sections after them keep release 1.0's figures, each marked, where the later releases did not change them or report them apart.

Release 1.1
===========

Release 1.1 adds ``saturated_pixels`` to status bits 199:193 as a functional ECO on release 1.0's routed block. For the SoC it changes the following, and nothing else:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.0
     - Release 1.1
   * - status bits 199:193
     - zero
     - ``saturated_pixels`` (*Vaduz-HIST interface*, section Register ring)
   * - outline, pins, pin order, LEF
     - 2,479.68 x 1,549.80 um, 116 pins
     - equal to release 1.0 (``make eco-abstract``)
   * - scan chains 4 and 5 (``core_clk``)
     - 778 flops each
     - 789 flops each, the longest chains, so a load takes 789 cycles (31.6 us)
   * - scan chain 9 (``ring_clk``)
     - 408 flops
     - 415 flops
   * - core clock insertion at slow
     - 2.161 ns, skew 0.331 ns, SRAM lead 0.250 ns
     - 2.161 ns, skew 0.331 ns, SRAM lead 0.251 ns
   * - stream port budget slack at slow
     - outputs +2.862 ns, ``m_axis_tready`` +1.089 ns
     - outputs +2.855 ns, ``m_axis_tready`` +1.088 ns
   * - ring ports, hold at fast
     - +0.184 ns
     - +0.196 ns
   * - power on the workload, static IR drop
     - 31.6 mW, 0.16%
     - 31.8 mW, 0.16%

The lane window and the lane skew are those of release 1.0, because the lane front ends and the lane clock trees were not touched. The mean clock arrivals that the SoC balances against moved by at most 2.4 ps (``ring_clk`` at the slow corner, 0.819 ns against 0.817 ns), and by 1.3 ps on ``core_clk``. Release 1.1's views are written to build/eco/handoff by ``make eco-checks`` on a checkout of commit 8f7c0b2, and read back as for release 1.0. The figures above are from the release run ``release11`` on commit 8f7c0b2 and its own checks, which equal those of the earlier run ``eco1`` (run record *ECO 1: saturated pixel count*).

Release 2.0
===========

Release 2.0 is a new base for later fixes. Its RTL holds release 1.1's function, ``saturated_pixels`` in status bits 199:193, and the block is placed and routed again with spare cells, so that a later fix can change the metal and via masks alone. Releases 1.0 and 1.1 stay buildable from their own commits (69000ad and 8f7c0b2). Against release 1.1 it changes the following for the SoC:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.1
     - Release 2.0
   * - function and status map
     - ``saturated_pixels`` in status bits 199:193
     - the same (*Vaduz-HIST interface*, section Register ring)
   * - outline, pins, pin order, LEF
     - 2,479.68 x 1,549.80 um, 116 pins
     - equal to release 1.1 in outline, pin names, uses and shapes (abstract comparison, ``make abstract-compare``)
   * - spare cells
     - none
     - 65 clusters of 17 cells over the spine, the bank channels and the north strip (1,105 cells)
   * - scan chains
     - 789 flops on chains 4 and 5, 415 on chain 9
     - 781 flops on chains 0 to 5, 780 on chain 6, 481 on chains 7 and 8, 415 on chain 9, so a load takes 781 cycles (31.2 us)
   * - core clock insertion at slow
     - 2.161 ns, skew 0.331 ns, SRAM lead 0.251 ns
     - 2.145 ns, skew 0.328 ns, SRAM lead 0.234 ns
   * - mean clock arrivals of ``core_clk`` and ``ring_clk``
     - those of release 1.0 within 2.4 ps: 2.006 and 0.821 ns at slow, 0.875 and 0.361 ns at fast
     - 1.987 and 0.835 ns at slow, 0.868 and 0.365 ns at fast
   * - stream port budget slack at slow
     - outputs +2.855 ns, ``m_axis_tready`` +1.088 ns
     - outputs +2.889 ns, ``m_axis_tready`` +1.149 ns; hold at fast +0.195 and +0.157 ns
   * - ring ports, hold at fast
     - +0.196 ns
     - +0.204 ns
   * - lane window and lane skew
     - those of release 1.0: setup 0.496 ns and hold -0.058 ns needed at the pins, spread 0.061 ns
     - setup 0.504 ns (slow) and hold -0.058 ns (fast) needed at the pins, spread 0.069 ns
   * - power on the workload, static IR drop
     - 31.8 mW, 0.16%
     - 31.7 mW, 0.17%

The spare cells change nothing at the ports. Their inputs are tied inside the block and their outputs are open. Their flops are scan flops left out of the chains and off the clock trees, so the SoC still sees ten chains shifted as before. A later fix on release 2.0 is made with these cells, so it keeps the base layers, the outline and the pins.

Every cell is placed again, so timing, hold, lane skew, IR drop and DRC were judged anew. The figures above are from the whole run ``release20`` on a clean checkout of commit 3aa8e06 (SIGNOFF PASS), its own checks and its hand-off read-back, and the release run ``release20r`` on commit 97fc1e0, release 2.0, gave the same (run record *Release 2.0: new base with spare cells*). The figures in the rest of these notes are release 1.0's unless marked. Release 2.0's views come from ``make handoff`` as release 1.0's did, and the SoC balances its clocks against the mean arrivals in the table above. The lane A capture registers sit 0.345 ns before the mean of their domain at the slow corner, against sign-off's 0.5 ns, where release 1.0 had 0.139 ns.

Release 2.1
===========

Release 2.1 adds ``window_hold`` in configuration bit 68 as a metal-only ECO on release 2.0's routed block. Spare cells carry the change, so no cell is added or moved. Against release 2.0 it changes the following for the SoC:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.0
     - Release 2.1
   * - configuration bit 68
     - reserved, reads back as written and has no effect
     - ``window_hold``, default 0 (*Vaduz-HIST interface*, section Register ring)
   * - configuration bits 71:69
     - reserved, read back as written
     - the same
   * - outline, pins, pin order, LEF
     - 2,479.68 x 1,549.80 um, 116 pins
     - equal to release 2.0
   * - mask set
     - release 2.0
     - release 2.0's base layers with new Metal1 to Metal5 and Via1 to Via4 masks; TopVia1 and TopMetal1 unchanged
   * - scan chains
     - 781 flops on chains 0 to 5, 780 on chain 6
     - 782 on chain 4, 781 on chains 0 to 3, 5 and 6, so a load takes 782 cycles; chains 7 to 9 unchanged
   * - core clock insertion at slow
     - 2.145 ns, skew 0.328 ns, SRAM lead 0.234 ns
     - 2.146 ns, skew 0.329 ns, SRAM lead 0.234 ns
   * - mean clock arrivals of ``core_clk`` and ``ring_clk`` at slow
     - 1.967 and 0.836 ns (sign-off)
     - 1.968 and 0.836 ns (sign-off)
   * - stream port budget slack at slow
     - outputs +2.889 ns, ``m_axis_tready`` +1.149 ns
     - outputs +2.829 ns, ``m_axis_tready`` +1.149 ns; the arrivals at the pins are the same, and the hand-off SDC refers the outputs to another register
   * - lane window and lane skew
     - setup 0.504 ns (slow) and hold -0.058 ns (fast) needed at the pins, spread 0.069 ns
     - the same
   * - power on the workload, static IR drop
     - 31.7 mW, 0.17%
     - 31.7 mW, 0.17%

The figures of release 2.1 are from the run ``eco2`` on a clean checkout of commit 6b9f1cb (SIGNOFF PASS), its own checks and its hand-off read-back, and the release run ``release21`` on commit e2b751c, release 2.1, gave the same (run record *ECO 2: window hold, metal-only*). Release 2.1's views come from ``make handoff`` on a checkout of commit e2b751c, into build/eco2/handoff beside release 2.0's.

A SoC that leaves bit 68 at 0, its default, needs no change. The stream, the status map, the ports and every other field behave as in release 2.0. Releases up to 2.0 read the bit back and ignore it, so software that writes the hold runs on every release and gets the hold from release 2.1 on. Its use is described in section Configuration and link test.

Release 3.0
===========

Release 3.0 is a new base with release 2.1's function in the RTL and clock gates on the register groups that are idle in most cycles (*Vaduz-HIST specification*, section Clock gating). The ports, the register ring and the stream behave exactly as in release 2.1, which a lockstep simulation of both RTLs over every bench run shows at the ports and the SRAM pins. Against release 2.1 it changes the following for the SoC:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.1
     - Release 3.0
   * - power on the workload (typical corner)
     - 31.7 mW, clock network 8.6 mW
     - 18.55 mW, clock network 7.6 mW
   * - power in a binning window, in a readout window
     - 36.1 mW, 31.8 mW
     - 21.5 mW, 20.6 mW
   * - static IR drop, worst rail
     - 0.17%
     - 0.14%
   * - outline, pins, pin order, LEF
     - 2,479.68 x 1,549.80 um, 116 pins
     - equal to release 2.1
   * - mask set
     - release 2.0's base layers with new Metal1 to Metal5 and Via1 to Via4
     - all new
   * - scan chains
     - 782 on chain 4, 781 on chains 0 to 3, 5 and 6
     - 782 on chain 0, 781 on chains 1 to 6; chains 7 to 9 481, 481 and 415
   * - core clock insertion at slow
     - 2.146 ns, skew 0.329 ns, SRAM lead 0.234 ns
     - 2.296 ns, skew 0.363 ns, SRAM lead 0.293 ns
   * - mean clock arrivals of ``core_clk`` and ``ring_clk`` at slow
     - 1.968 and 0.836 ns (sign-off)
     - 2.122 and 1.094 ns (sign-off)
   * - stream port budget slack at slow
     - outputs +2.829 ns, ``m_axis_tready`` +1.149 ns
     - outputs +2.956 ns, ``m_axis_tready`` +1.412 ns
   * - lane window and lane skew
     - setup 0.504 ns (slow) and hold -0.058 ns (fast) needed at the pins, spread 0.069 ns
     - setup 0.506 ns and hold -0.059 ns, spread 0.072 ns

The power by phase comes from ``make power-phases``: the workload run on the routed netlist, each net's activity taken in a window of 6.5 us of binning at the full lane rate (89.2 to 95.7 us) and in 34.7 us of one readout (95.9 to 130.6 us), at the typical corner with sign-off's extraction. The whole workload gives 18.546 mW there against sign-off's 18.552 mW. A SoC whose frames spend a larger share binning than the bench's workload should budget from the binning figure. The figures are from the run ``rec30`` on a clean checkout of commit c41aa61 (SIGNOFF PASS) and its own checks, and the release run ``release30`` on commit 6e9845c gave the same (run record *Release 3.0: power recovery*).

A SoC that used release 2.1 needs no change beyond the new views. Releases 2.0 and 2.1 are rebuilt from their commits, 97fc1e0 and e2b751c.

Release 4.0
===========

Release 4.0 is a new base with release 3.0's function, closed at a core clock of 7.5 ns and signed off on one layout at two levels: ``vaduz_hist`` at 8.333 ns (120 MHz), with the specification's limits, and ``vaduz_hist_133`` at 7.5 ns (133 MHz). The lanes stay at 100 MHz, and the ring and scan shift at 25 MHz. The readout's clock gates were narrowed to the stages that have valid bits of their own (*Vaduz-HIST specification*, section Clock gating). The ports, the register ring and the stream behave as in release 3.0 at either grade. Against release 3.0 it changes the following for the SoC. Where the 133 MHz column reads "the same", the figure does not depend on the core period and holds at both grades.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Release 3.0
     - Release 4.0, 120 MHz
     - Release 4.0, 133 MHz
   * - power on the workload (typical corner)
     - 18.55 mW, clock network 7.6 mW
     - 15.57 mW, clock network 5.82 mW
     - 16.72 mW, clock network 6.32 mW
   * - power in a binning window, in a readout window
     - 21.5 mW, 20.6 mW
     - 24.1 mW, 15.8 mW
     - 24.3 mW, 17.1 mW
   * - static IR drop, worst rail
     - 0.14%
     - 0.12% (VSS)
     - 0.13% (VSS)
   * - outline, pins, pin order, LEF
     - 2,479.68 x 1,549.80 um, 116 pins
     - equal to release 3.0
     - the same
   * - mask set
     - all new
     - all new
     - the same
   * - scan chains
     - 782 on chain 0, 781 on chains 1 to 6; chains 7 to 9 481, 481 and 415
     - equal to release 3.0
     - the same
   * - core clock insertion at slow
     - 2.296 ns, skew 0.363 ns, SRAM lead 0.293 ns
     - 2.291 ns, skew 0.553 ns, SRAM lead 0.438 ns
     - the same
   * - mean clock arrivals of ``core_clk`` and ``ring_clk`` at slow
     - 2.122 and 1.094 ns (sign-off)
     - 2.107 and 1.124 ns (sign-off)
     - the same
   * - stream port budget slack at slow
     - outputs +2.956 ns, ``m_axis_tready`` +1.412 ns
     - outputs +2.719 ns (``readout_busy``), ``m_axis_tready`` +1.701 ns
     - outputs +1.885 ns, ``m_axis_tready`` +0.868 ns
   * - lane window and lane skew
     - setup 0.506 ns and hold -0.059 ns, spread 0.072 ns
     - setup 0.515 ns (slow) and hold -0.054 ns (fast) needed at the pins, spread 0.105 ns (lane B)
     - the same
   * - capture to commit, worst case (limit 14 core cycles)
     - 12.20 core cycles, 13.20 with a late synchronizer edge
     - 12.20 core cycles, 13.20
     - 12.33 core cycles, 13.33
   * - readout on the workload, 64 pixels
     - 4,182 core cycles, 34.85 us
     - 4,182 core cycles, 34.85 us
     - 4,182 core cycles, 31.37 us
   * - wait from the closing marker at the default ``close_wait``
     - 556 core cycles, 4.63 us
     - 556 core cycles, 4.63 us
     - 556 core cycles, 4.17 us
   * - maximum delay of crossings, reset pins and scan ports in ``func``
     - 8.0 ns
     - 7.0 ns, worst crossing slack 3.982 ns
     - the same
   * - SDC
     - ``vaduz_hist_{func,shift}_{corner}.sdc``
     - ``vaduz_hist_{func,shift}_{corner}.sdc``
     - ``vaduz_hist_133_{func,shift}_{corner}.sdc``

The SoC gets one set of views for both grades and takes the SDC of the grade at which it clocks the block (section Hand-off views). The stream's 3.7 ns and 4.2 ns budgets stay in ns, so at 133 MHz the block keeps 0.83 ns less of each stream path, which the slacks above include. A figure in core cycles is the same at both grades unless these notes give two, and a time derived from one is a tenth shorter at 133 MHz. A SoC that used release 3.0 at 120 MHz needs no change beyond the new views.

The SRAM clock pins now lead the register mean by 0.438 ns, against 0.293 ns, to give the SRAM read room at 7.5 ns. The core skew counts them and comes to 0.553 ns, within the specification's 0.6 ns. The SoC balances against the register mean as before.

The power by phase comes from ``make power-phases`` as in release 3.0, in 6.5 us of binning and in one readout of each grade's workload run: 89.2 to 95.7 us and 95.9 to 130.6 us at 120 MHz, 43.8 to 50.3 us and 50.5 to 81.7 us at 133 MHz. The whole workload gives 15.566 and 16.717 mW there against sign-off's 15.57 and 16.72 mW. At 120 MHz the binning window rose from 21.5 to 24.1 mW, while the whole workload and the readout window fell. The readout's sequencer, gather spine and peak finder now run on the free clock, so they are clocked during binning too. Release 3.0 gated them on ``readout_active``, but they work in nearly every cycle of a readout, and their gated trees cost more over the readouts than they saved in binning. A SoC whose frames spend a larger share binning than the bench's workload should budget from its grade's binning figure.

The figures are from the sign-off runs ``rec40`` (``signoff run`` with ``--record`` of both levels on a clean checkout of commit a81b083) and from the project's own checks on the same layout: the hand-off read-back, power by phase and timing by mode. The release run ``release40`` on commit a701404, release 4.0, gave the same (run record *Release 4.0: 133 MHz grade*). Release 3.0 is rebuilt from its commit, 6e9845c.

80-pixel derivative
===================

Release 5.0 adds a second level, ``vaduz_hist_80``, for an SoC with an 80-pixel SPAD column. It is the same design at 80 pixels, with ten banks and ten SRAM macros, on a layout and outline of its own (*Vaduz-HIST specification*, section 80-pixel derivative). Release 4.0's 64-pixel block is delivered unchanged beside it, at both grades.

* Its GDS, LEF, Liberty, netlists and SPEF carry the level's own name, so they sit beside the 64-pixel block's views in one library, and an SoC can place either or both.
* The port names, their sides and the modes are those of the 64-pixel block, and so are the lane word, the register ring and the stream format. ``scan_in`` and ``scan_out`` are 12 bits wide, for nine ``core_clk`` chains, one on each lane clock and one on the ring clock, which gives 120 pins.
* It has the 120 MHz grade alone, with the port budgets of section Port budgets, and its SDC comes for each mode and corner at that grade.
* Lane A carries pixels 0 to 39 and lane B pixels 40 to 79, as local indices in the same 6-bit field, and a frame is 80 x 65 beats. These and the other figures that follow the pixel count are in *Vaduz-HIST interface*, section Pixel count.
* We hold its static drop to the same 0.5% share of section Static IR share.

Its outline was fixed at its RTL freeze: a die of 2,739.84 x 1,712.34 um (4,691,537.6 um2, 1.6001:1) with the 120 pins below, on the same edges and layers as the 64-pixel block's. Sign-off holds the die area to it as a goal of the derivative's limits from release 5.0 on.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``vaduz_hist``, release 4.0, 120 MHz
     - ``vaduz_hist_80``, release 5.0, 120 MHz
   * - outline, pins
     - 2,479.68 x 1,549.80 um, 116 pins
     - 2,739.84 x 1,712.34 um, 120 pins
   * - SRAM macros, routed cells, utilization
     - 8; 31,005 cells, 52.7%
     - 10; 34,215 cells, 52.1%
   * - power on the workload (typical corner)
     - 15.57 mW, clock network 5.82 mW
     - 16.09 mW, clock network 6.39 mW
   * - power in a binning window, in a readout window
     - 24.1 mW, 15.8 mW
     - 24.5 mW, 16.2 mW
   * - static IR drop, worst rail
     - 0.12% (VSS)
     - 0.13% (VSS)
   * - core clock insertion at slow
     - 2.291 ns, skew 0.553 ns, SRAM lead 0.438 ns (window 0.35 to 0.45 ns)
     - 2.344 ns, skew 0.372 ns, SRAM lead 0.276 ns (window 0.2 to 0.35 ns)
   * - mean clock arrivals of ``core_clk`` and ``ring_clk`` at slow
     - 2.107 and 1.124 ns (sign-off)
     - 2.156 and 1.080 ns (sign-off)
   * - stream port budget slack at slow
     - outputs +2.719 ns (``readout_busy``), ``m_axis_tready`` +1.701 ns
     - outputs +2.530 ns (``readout_busy``), ``m_axis_tready`` +1.004 ns
   * - port hold slack at fast
     - stream outputs +0.182 ns, ``m_axis_tready`` +0.122 ns, ring inputs +0.253 ns
     - stream outputs +0.197 ns, ``m_axis_tready`` +0.173 ns, ring inputs +0.246 ns
   * - lane window and lane skew
     - setup 0.515 ns (slow) and hold -0.054 ns (fast) needed at the pins, spread 0.105 ns (lane B)
     - setup 0.503 ns (slow) and hold -0.061 ns (fast) needed at the pins, spread 0.063 ns (lane B)
   * - scan chains
     - 782 on chain 0, 781 on chains 1 to 6; chains 7 to 9 481, 481 and 415
     - 713 on chains 0, 2, 4 and 6, 712 on chains 1, 3, 5, 7 and 8; chains 9 to 11 481, 481 and 415
   * - capture to commit, worst case (limit 14 core cycles)
     - 12.20 core cycles, 13.20 with a late synchronizer edge
     - 12.20 core cycles, 13.20 with a late synchronizer edge
   * - readout on the workload
     - 4,182 core cycles, 34.85 us, for 64 pixels
     - 5,222 core cycles, 43.52 us, for 80 pixels (limit 5,248)
   * - SDC
     - ``vaduz_hist_{func,shift}_{corner}.sdc``
     - ``vaduz_hist_80_{func,shift}_{corner}.sdc``

The derivative keeps every port budget of section Port budgets at 120 MHz, so the SoC's side of each stream, ring and lane path is the same for both sizes. ``m_axis_tready`` keeps less slack inside the block than at 64 pixels: +1.004 ns against +1.701 ns at the slow corner in the hand-off read-back (the endpoint report of run ``pass80f`` gave +1.030 ns). Its budget counts from the core clock's mean register arrival, and the stream stage's count register that it feeds takes its clock about 0.31 ns before that mean in the larger tree (run record *Derivative vaduz_hist_80: trial and first pass*). The rest is the path from the pin, about 2.3 ns through six cells of the smallest sizes, which the repair left because they meet the budget. The 4.2 ns budget holds with 1.0 ns to spare, so a SoC that meets it needs nothing more, but it should not count on the 64-pixel block's margin.

The SoC balances the derivative's clocks by the same rules as the 64-pixel block's (section Clocks and what the SoC balances), against its own mean arrivals above: ``core_clk`` 2.156 ns at the slow corner and 0.957 ns at the fast one, ``ring_clk`` 1.080 and 0.477 ns (sign-off). Its supply stripes follow the 64-pixel grid over the larger die, 44 ``VDD`` and 45 ``VSS`` stripes, which give 748 and 765 feed points with the straps of section Power at y = 100, 200, ... 1,700 um. Its static drop is 0.131% on ``VDD`` and 0.133% on ``VSS``, within the block's 0.5% share. The power by phase comes from ``make DESIGN=vaduz_hist_80 power-phases`` in 6.5 us of binning and one readout of the workload run, and the whole workload gives 16.087 mW there against sign-off's 16.09 mW.

The figures are from the release run ``release50b`` (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 4446585), whose derivative layout equals that of run ``pass80f`` (commit dfbe740, figures in runs/signoff.csv), and from the same run's hand-off read-back, power by phase and clock tree check (run record *Release 5.0: the 80-pixel derivative released*). The 64-pixel column is release 4.0's (run ``release40``), which the same run rebuilt with the same DEF.

.. include:: pins_80.rst

Release 6.0
===========

Release 6.0 (commit 9954dc0, release run ``release60``) is a new base of all three levels with release 5.0's RTL, constraints, floorplan, pins, outline, power grid, clock-tree structure, spare clusters and scan order. The flow's repair now times ``capture`` beside ``func`` and ``shift``, which re-sized the ``scan_en`` tree and the SRAM idle-term nets, and ``capture`` is signed off at every level. Release 5.1 was not made, and its content (the ``capture`` mode and its SDC, the scan description and the routed-netlist scan shift) is delivered here.

* The GDS, netlists, SPEF, Liberty and SDC of release 6.0 replace release 5.0's at both sizes. The LEF's outline and pins do not change (2,479.68 x 1,549.80 um with 116 pins, and 2,739.84 x 1,712.34 um with 120 pins), so the SoC's floorplan stays.
* The written ``func`` and ``shift`` SDC differ from release 5.0's only in the reference pin of the stream and ring port budgets, which names the register nearest the mean clock arrival of the rebuilt tree.
* The scan description's waveform changed (section Scan description).

Figures from the record run ``rec60`` (commit 8944cba), whose layouts the release run rebuilt:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - ``vaduz_hist``, 120 MHz
     - ``vaduz_hist_133``, 133 MHz
     - ``vaduz_hist_80``, 120 MHz
   * - ``capture`` setup, slow / fast (``scan_en`` bound)
     - +3.539 / +5.666 ns (release 5.0's layout: -1.964 ns)
     - the same
     - +2.622 / +5.433 ns
   * - ``capture`` hold, slow / fast
     - +0.287 / +0.081 ns
     - the same
     - +0.279 / +0.083 ns
   * - core setup, slow
     - +0.936 ns
     - +0.285 ns (SRAM read)
     - +0.953 ns
   * - hold, every mode
     - +0.081 ns
     - the same
     - +0.083 ns
   * - core insertion, skew, SRAM lead
     - 2.285, 0.535, 0.435 ns
     - the same
     - 2.374, 0.418, 0.304 ns
   * - lane skew (spread)
     - 0.105 ns
     - the same
     - 0.088 ns
   * - stream outputs, ``m_axis_tready`` (budget slack)
     - +2.774 / +1.770 ns
     - +1.941 / +0.937 ns
     - +2.703 / +1.251 ns
   * - power on the workload
     - 15.54 mW
     - 16.69 mW
     - 16.04 mW

Release 7.0
===========

Release 7.0 (commit e6b4627, release run ``release70``) is a new base of all three levels that lowers power in a binning window. The readout's registers that hold outside a readout, 286 flops at 64 pixels and 290 at 80, now sit behind four clock gates whose enable is ``readout_active`` (*Vaduz-HIST specification*, section Clock gating). The ports, the register ring and the stream behave as in release 6.0, and the lockstep against release 2.1 passes every bench run.

* The GDS, netlists and SPEF of release 7.0 replace release 6.0's at both sizes, and the Liberty models and SDC are written again from them. The LEF's outline and pins do not change (2,479.68 x 1,549.80 um with 116 pins, and 2,739.84 x 1,712.34 um with 120 pins), so the SoC's floorplan and pin hookup stay.
* The floorplan, macro places, power grid, lane front ends, scan rules, spare clusters and the scan description's waveform are release 6.0's.

Power by phase comes from ``make power-phases`` as before, in 6.5 us of binning and in one readout of each level's workload run, at the typical corner with sign-off's extraction. From this release it holds each window and the whole workload to the level's limit below and fails above it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Binning window, 6.0 / 7.0 (limit)
     - Readout window, 6.0 / 7.0 (limit)
     - Whole workload, 6.0 / 7.0 (limit)
   * - ``vaduz_hist``, 120 MHz
     - 24.0 / 21.9 mW (22.5)
     - 15.8 / 15.7 mW (16.0)
     - 15.54 / 14.99 mW (15.54)
   * - ``vaduz_hist_133``, 133 MHz
     - 24.3 / 21.9 mW (22.8)
     - 17.0 / 17.0 mW (17.2)
     - 16.69 / 16.04 mW (16.69)
   * - ``vaduz_hist_80``, 120 MHz
     - 24.5 / 22.2 mW (23.0)
     - 16.2 / 16.1 mW (16.4)
     - 16.04 / 15.48 mW (16.04)

A gate on ``readout_active`` is open in every readout cycle, so it can raise a readout window while it lowers a binning window. With a binning cut B and a readout rise R, the block's power falls whenever the time outside readouts exceeds R/B times the readout time. At the limits (B = 1.5 mW and R = 0.2 mW at 120 MHz) that would be 4.7 us beside a 34.9 us readout. The measured readout window fell as well at every level, so R is negative and the block's power falls at every frame duty. The specification gives the break-even from the measured figures (*Vaduz-HIST specification*, section Power by phase).

The four gated trees were built for their load, and the tree stage rebalanced the sinks behind them. At 64 pixels each bank's U stage now takes its clock through one more buf_2, which gives the SRAM read into it that delay, and the SRAM lead is aimed lower in its window, at 0.40 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Core clock at slow
     - 64 pixels, 6.0
     - 64 pixels, 7.0
     - 80 pixels, 6.0
     - 80 pixels, 7.0
   * - insertion
     - 2.285 ns
     - 2.358 ns
     - 2.374 ns
     - 2.445 ns
   * - skew
     - 0.535 ns
     - 0.593 ns
     - 0.418 ns
     - 0.487 ns
   * - SRAM lead (window)
     - 0.435 ns (0.35 to 0.45)
     - 0.402 ns
     - 0.304 ns (0.2 to 0.35)
     - 0.260 ns
   * - mean register arrival (sign-off)
     - not given
     - 2.088 ns
     - not given
     - 2.135 ns

A SoC that used release 6.0 changes nothing at the pins. It takes the new views, balances its stream clock against the new mean register arrival above (section Clocks and what the SoC balances), and budgets the block's power from its level's new binning figure when its frames spend a larger share binning than the bench's workload.

The figures are from the record run ``rec70`` (``make signoff`` with ``--record`` on a clean checkout of commit c0b179c), its 64-pixel own checks, power-phases run on its build afterwards and the derivative's clock tree check on the same DEF. The release run ``release70`` on commit e6b4627 rebuilt the same layouts (run records *Release 7.0: binning power* and *Release 7.0: release run*). Release 6.0 is rebuilt from its commit, 9954dc0.

Release 7.1
===========

Release 7.1 (commit 7a8b415, release run ``release71``) mends three faults of release 7.0 and is a new base of all three levels, laid out once from the mended RTL. No ECO was made.

* A fine window that finds a steady return spread over several slots keeps it. Rule a of the peak finder (*Vaduz-HIST specification*, section Peak finder) also tracks a window whose sum reaches ``acquire_min``, and then centres it on the window's occupied span when no single slot reaches ``track_min``. Descriptors and windows differ from release 7.0's for such returns. In release 7.0 such a window went off every other frame.
* A ring reset at any time leaves every configuration copy with its old value or with an update already on its way, never the defaults or a mix. The shadow takes the defaults on the first ring edge after the reset's release, which is the edge on which the strobes start to act, so a capture on that edge and after still reads the defaults in bits 71:0.
* No reset clears a register that another domain reads. In the up to three core cycles before the core treats a reset lane as OFF it may pop words written before the reset, each one whole. During a lane or core reset the domain's status fields show the last snapshot taken before it, and the first snapshot after the release comes at least 15 source cycles after it, still within 8 ring cycles (*Vaduz-HIST interface*, section Resets).

The ports, the register ring, the stream format and every timing figure that the SoC budgets from are unchanged.

* The GDS, netlists and SPEF of release 7.1 replace release 7.0's at both sizes, and the Liberty models and SDC are written again from them. The LEF's outline and pins do not change (2,479.68 x 1,549.80 um with 116 pins, and 2,739.84 x 1,712.34 um with 120 pins), so the SoC's floorplan and pin hookup stay.
* The floorplan, macro places, power grid, lane front ends, scan rules, spare clusters and the scan description's waveform are release 7.0's. The base layers are held in doc/masks/release71_base_layers.tsv and doc/masks/vaduz_hist_80_release71_base_layers.tsv.

Power by phase and the core clock trees, release 7.0 against release 7.1:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Binning window, 7.0 / 7.1 (limit)
     - Readout window, 7.0 / 7.1 (limit)
     - Whole workload, 7.0 / 7.1 (limit)
   * - ``vaduz_hist``, 120 MHz
     - 21.90 / 21.93 mW (22.5)
     - 15.70 / 15.84 mW (16.0)
     - 14.99 / 15.05 mW (15.54)
   * - ``vaduz_hist_133``, 133 MHz
     - 21.91 / 21.93 mW (22.8)
     - 16.96 / 17.01 mW (17.2)
     - 16.04 / 16.10 mW (16.69)
   * - ``vaduz_hist_80``, 120 MHz
     - 22.17 / 22.26 mW (23.0)
     - 16.06 / 16.29 mW (16.4)
     - 15.48 / 15.62 mW (16.04)

The readout window rises by the peak finder's new flops (37 behind the window gate, open for the fine windows' words, and two on the peak gate) and their logic. A binning window is unchanged within 0.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Core clock at slow
     - 64 pixels, 7.0
     - 64 pixels, 7.1
     - 80 pixels, 7.0
     - 80 pixels, 7.1
   * - insertion
     - 2.358 ns
     - 2.341 ns
     - 2.445 ns
     - 2.325 ns
   * - skew
     - 0.593 ns
     - 0.583 ns
     - 0.487 ns
     - 0.404 ns
   * - SRAM lead (window)
     - 0.402 ns (0.35 to 0.45)
     - 0.391 ns
     - 0.260 ns (0.2 to 0.35)
     - 0.310 ns
   * - mean register arrival (sign-off)
     - 2.088 ns
     - 2.074 ns
     - 2.135 ns
     - 2.141 ns

Setup at 133 MHz rose from +0.315 to +0.371 ns (SRAM read into a U stage), and hold is +0.087 and +0.098 ns. A SoC that used release 7.0 changes nothing at the pins. It takes the new views and balances its stream clock against the new mean register arrival above (section Clocks and what the SoC balances).

The figures are from the record run ``rec71`` (``make signoff`` with ``--record`` on a clean checkout of commit 601083d), its own checks and power-phases of both sizes. The release run ``release71`` on commit 7a8b415 rebuilt the same layouts (run records *Release 7.1: the peak finder's tracking and the reset crossings* and *Release 7.1: release run*). Release 7.0 is rebuilt from its commit, e6b4627.

Release 7.2
===========

Release 7.2 (commit aaf709c, release run ``release72``) mends one fault of release 7.1 and is a new base of all three levels, laid out once from the mended RTL. No ECO was made.

* A fine window that holds part of a return keeps it. Rule a also tracks a window whose occupied span reaches exactly one of its ends when its sum together with a coarse bin at that end reaches ``acquire_min``. In release 7.1 a return that a phase boundary cut was dropped in every other frame when neither part reached ``acquire_min``. Descriptors and windows differ from release 7.1's for such returns. Release 7.3 replaced this test (section Release 7.3).

The ports, the register ring, the stream format and every timing figure that the SoC budgets from are unchanged.

* The GDS, netlists and SPEF of release 7.2 replace release 7.1's at both sizes, and the Liberty models and SDC are written again from them. The LEF's outline and pins do not change, so the SoC's floorplan and pin hookup stay.
* The floorplan, macro places, power grid, lane front ends, scan rules, spare clusters and the scan description's waveform are release 7.1's. TopMetal1 is no longer derated in global routing. The base layers are held in doc/masks/release72_base_layers.tsv and doc/masks/vaduz_hist_80_release72_base_layers.tsv.

Power by phase and the core clock trees, release 7.1 against release 7.2:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Binning window, 7.1 / 7.2 (limit)
     - Readout window, 7.1 / 7.2 (limit)
     - Whole workload, 7.1 / 7.2 (limit)
   * - ``vaduz_hist``, 120 MHz
     - 21.93 / 21.87 mW (22.5)
     - 15.84 / 15.84 mW (16.0)
     - 15.05 / 15.01 mW (15.54)
   * - ``vaduz_hist_133``, 133 MHz
     - 21.93 / 21.87 mW (22.8)
     - 17.01 / 16.97 mW (17.2)
     - 16.10 / 16.06 mW (16.69)
   * - ``vaduz_hist_80``, 120 MHz
     - 22.26 / 22.23 mW (23.0)
     - 16.29 / 16.27 mW (16.4)
     - 15.62 / 15.57 mW (16.04)

The peak finder's 18 new flops sit behind the window gate, which is open for the fine windows' words only. Every window is within 0.06 mW of release 7.1's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Core clock at slow
     - 64 pixels, 7.1
     - 64 pixels, 7.2
     - 80 pixels, 7.1
     - 80 pixels, 7.2
   * - insertion
     - 2.341 ns
     - 2.375 ns
     - 2.325 ns
     - 2.471 ns
   * - skew
     - 0.583 ns
     - 0.562 ns
     - 0.404 ns
     - 0.424 ns
   * - SRAM lead (window)
     - 0.391 ns (0.35 to 0.45)
     - 0.392 ns
     - 0.310 ns (0.2 to 0.35)
     - 0.262 ns
   * - mean register arrival (sign-off)
     - 2.074 ns
     - 2.112 ns
     - 2.141 ns
     - 2.219 ns

Setup at 133 MHz is +0.351 ns (release 7.1: +0.371 ns), an SRAM read into a U stage, and at 80 pixels +0.875 ns (+0.955 ns), now also an SRAM read. Hold is +0.103 and +0.081 ns. A SoC that used release 7.1 changes nothing at the pins. It takes the new views and balances its stream clock against the new mean register arrival above (section Clocks and what the SoC balances).

The figures are from the record run ``rec72`` (``make signoff`` with ``--record`` on a clean checkout of commit 170fa67), its own checks and power-phases of both sizes. The release run ``release72`` on commit aaf709c rebuilt the same layouts (run records *Release 7.2: a return that a window holds in part* and *Release 7.2: release run*). Release 7.1 is rebuilt from its commit, 7a8b415.

Release 7.3
===========

Release 7.3 (commit b75e87e, release run ``release73``) mends two faults of release 7.2 in the peak finder and is a new base of all three levels, laid out once from the mended RTL. No ECO was made.

* A return with an empty slot just inside a search phase's end is found. Rule b now keeps a searching window whose sum together with its own coarse bin reaches ``acquire_min``, so the search steps on to the phase that holds the rest (*Vaduz-HIST specification*, section Peak finder).
* One count at a searching window's end no longer pulls the window out of its search. A window is judged to hold part of a return on the coarse bin of the slot just outside its occupied end, and only while that bin alone is below ``acquire_min``. Release 7.4 replaced this test (section Release 7.4).
* A steady return inside one search phase is whole inside a fine window within nph(W) + 1 frames, with one count of up to three elsewhere in its bin, as in release 7.1. A return that a phase boundary cuts takes up to nph(W) + 2 frames, with or without an empty slot. Descriptors and windows differ from release 7.2's for such returns.

The ports, the register ring, the stream format and every timing figure that the SoC budgets from are unchanged.

* The GDS, netlists and SPEF of release 7.3 replace release 7.2's at both sizes, and the Liberty models and SDC are written again from them. The LEF's outline and pins do not change, so the SoC's floorplan and pin hookup stay.
* The floorplan, macro places, power grid, lane front ends, scan rules, spare clusters, routing settings and the scan description's waveform are release 7.2's. The base layers are held in doc/masks/release73_base_layers.tsv and doc/masks/vaduz_hist_80_release73_base_layers.tsv.

Power by phase and the core clock trees, release 7.2 against release 7.3:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Binning window, 7.2 / 7.3 (limit)
     - Readout window, 7.2 / 7.3 (limit)
     - Whole workload, 7.2 / 7.3 (limit)
   * - ``vaduz_hist``, 120 MHz
     - 21.87 / 21.77 mW (22.5)
     - 15.84 / 15.89 mW (16.0)
     - 15.01 / 15.05 mW (15.54)
   * - ``vaduz_hist_133``, 133 MHz
     - 21.87 / 21.79 mW (22.8)
     - 16.97 / 17.00 mW (17.2)
     - 16.06 / 16.10 mW (16.69)
   * - ``vaduz_hist_80``, 120 MHz
     - 22.23 / 22.11 mW (23.0)
     - 16.27 / 16.31 mW (16.4)
     - 15.57 / 15.59 mW (16.04)

The mend adds no flop. Its compares work in the readout, and the readout windows rose by 0.03 to 0.05 mW.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Core clock at slow
     - 64 pixels, 7.2
     - 64 pixels, 7.3
     - 80 pixels, 7.2
     - 80 pixels, 7.3
   * - insertion
     - 2.375 ns
     - 2.306 ns
     - 2.471 ns
     - 2.485 ns
   * - skew
     - 0.562 ns
     - 0.544 ns
     - 0.424 ns
     - 0.404 ns
   * - SRAM lead (window)
     - 0.392 ns (0.35 to 0.45)
     - 0.405 ns
     - 0.262 ns (0.2 to 0.35)
     - 0.303 ns
   * - mean register arrival (sign-off)
     - 2.112 ns
     - 2.067 ns
     - 2.219 ns
     - 2.284 ns

Setup at 133 MHz is +0.341 ns (release 7.2: +0.351 ns), an SRAM read into a U stage, and at 80 pixels +0.955 ns (+0.875 ns), a lane capture path again. Hold is +0.094 ns at 64 pixels, on a scan hop into the core configuration copy at the fast corner, and +0.073 ns at 80, on ``scan_in`` into a chain's first flop in ``shift``. A SoC that used release 7.2 changes nothing at the pins. It takes the new views and balances its stream clock against the new mean register arrival above (section Clocks and what the SoC balances).

The figures are from the record run ``rec73`` (``make signoff`` with ``--record`` on a clean checkout of commit 37c19d1), its own checks and power-phases of both sizes. The release run ``release73`` on commit b75e87e rebuilt the same layouts (run records *Release 7.3: the part test of the peak finder, mended* and *Release 7.3: release run*). Release 7.2 is rebuilt from its commit, aaf709c.

Release 7.4
===========

Release 7.4 (commit 66ddc30, release run ``release74``) mends two faults of release 7.3 in the peak finder and is a new base of all three levels, laid out once from the mended RTL. No ECO was made.

* A return that a phase boundary cuts is found whatever slots of it are empty, both slots at the boundary included. A window now holds part of a return when its occupied span lies wholly in one half of it, not only when the span reaches one end (*Vaduz-HIST specification*, section Peak finder).
* A window that holds part of a return keeps it when two other coarse bins outrank the rest it leaves. The part test judges the rest bin whatever its rank, and rule b ranks a searching window's own coarse bin with the window's sum counted in it.
* A steady return inside one search phase is whole inside a fine window within nph(W) + 1 frames, with one count of up to three elsewhere in its bin, and one that a phase boundary cuts within nph(W) + 2 frames, as in release 7.3. Descriptors and windows differ from release 7.3's for such returns.

The ports, the register ring, the stream format and every timing figure that the SoC budgets from are unchanged.

* The GDS, netlists and SPEF of release 7.4 replace release 7.3's at both sizes, and the Liberty models and SDC are written again from them. The LEF's outline and pins do not change, so the SoC's floorplan and pin hookup stay.
* The floorplan, macro places, power grid, lane front ends, scan rules, spare clusters and the scan description's waveform are release 7.3's. The tree stage now builds the trees behind the gather's pair and group gates, both window table read gates and the stream output gate by hand, as it does for the readout's gates, and global route routes the repaired placement again when the incremental route leaves overflow. The base layers are held in doc/masks/release74_base_layers.tsv and doc/masks/vaduz_hist_80_release74_base_layers.tsv.

Power by phase and the core clock trees, release 7.3 against release 7.4:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Binning window, 7.3 / 7.4 (limit)
     - Readout window, 7.3 / 7.4 (limit)
     - Whole workload, 7.3 / 7.4 (limit)
   * - ``vaduz_hist``, 120 MHz
     - 21.77 / 21.86 mW (22.5)
     - 15.89 / 15.76 mW (16.0)
     - 15.05 / 14.97 mW (15.54)
   * - ``vaduz_hist_133``, 133 MHz
     - 21.79 / 21.89 mW (22.8)
     - 17.00 / 16.84 mW (17.2)
     - 16.10 / 16.02 mW (16.69)
   * - ``vaduz_hist_80``, 120 MHz
     - 22.11 / 22.00 mW (23.0)
     - 16.31 / 15.92 mW (16.4)
     - 15.59 / 15.27 mW (16.04)

The mend adds 36 flops behind one gate and their compares, about 0.06 mW in a readout. The hand-built trees took back more than that in a readout. The tree builder's trees move by up to 0.3 mW from one layout to the next, so the margins are read with that in mind.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Core clock at slow
     - 64 pixels, 7.3
     - 64 pixels, 7.4
     - 80 pixels, 7.3
     - 80 pixels, 7.4
   * - insertion
     - 2.306 ns
     - 2.416 ns
     - 2.485 ns
     - 2.316 ns
   * - skew
     - 0.544 ns
     - 0.570 ns
     - 0.404 ns
     - 0.381 ns
   * - SRAM lead (window)
     - 0.405 ns (0.35 to 0.45)
     - 0.404 ns
     - 0.303 ns (0.2 to 0.35)
     - 0.283 ns
   * - mean register arrival (sign-off)
     - 2.067 ns
     - 2.145 ns
     - 2.284 ns
     - 2.132 ns

Setup at 133 MHz is +0.345 ns (release 7.3: +0.341 ns), an SRAM read into a U stage, and at 80 pixels +0.945 ns (+0.955 ns), now an SRAM read too. Hold is +0.076 ns at 64 pixels and +0.091 ns at 80, each on a ``scan_in`` pin into a window table entry's first chain flop in ``shift`` at the fast corner. A SoC that used release 7.3 changes nothing at the pins. It takes the new views and balances its stream clock against the new mean register arrival above (section Clocks and what the SoC balances).

The figures are from the record run ``rec74`` (``make signoff`` with ``--record`` on a clean checkout of commit 3f18814), its own checks and power-phases of both sizes. The release run ``release74`` on commit 66ddc30 rebuilt the same layouts (run records *Release 7.4: a part held in either half of a window* and *Release 7.4: release run*). Release 7.3 is rebuilt from its commit, b75e87e.

Hand-off views
==============

``make handoff`` writes the views from the routed database. From release 4.0 one set of GDS, LEF, Liberty, netlists and SPEF serves both grades, because no arc of the Liberty model depends on the core period, and only the SDC comes for each grade. From release 5.0 ``make DESIGN=vaduz_hist_80 handoff`` writes the derivative's views the same way, each file named after ``vaduz_hist_80`` (``vaduz_hist_80.lef``, ``vaduz_hist_80_slow_1p08V_125C.lib``, ``vaduz_hist_80_func_slow.sdc`` and so on), with the SDC of its one grade at 120 MHz. Each timing view and each SDC is written in a session that loads its corner alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - merged layout of the cells and the eight SRAM macros, with no metal fill (see Fill and density)
   * - LEF
     - outline, pins, obstructions from Metal1 to TopMetal1, supply pins on TopMetal1 alone
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, written in ``func`` without a driving cell, so the SoC's own driver is timed on top. Every lane bit has setup and hold arcs against its forwarded clock at the pins, which is the lane's capture window.
   * - netlists
     - Verilog of the routed block with the scan chains stitched, with and without supply ports
   * - SPEF
     - sign-off's extraction at each of the three corners
   * - SDC
     - one file for each grade, mode and corner, ``vaduz_hist_{func,shift}_{corner}.sdc`` at 120 MHz and ``vaduz_hist_133_{func,shift}_{corner}.sdc`` at 133 MHz (``vaduz_hist_func_slow.sdc`` and so on), each written after that corner's SPEF and sourcing nothing. Up to release 3.0 only the first set was written. The port budgets are resolved to plain input and output delays against the register that sign-off refers them to at that corner, which differs between corners.
   * - lane skew reports
     - data pin-to-D less clock pin-to-CK for every bit of each lane, in both modes at the slow and fast corners

``make handoff`` reads the views back as a new user would, in a folder that holds only copies of them. The LEF agrees with the GDS in its outline, its 114 signal pins and its 85 supply stripes, and its obstructions cover every shape from Metal1 to TopMetal1 (release 1.0, run ``release``). Release 4.0's LEF has the same outline and 116 pins, supplies included (run ``release40``). The Liberty model in place of the netlist gives the netlist's port slacks, lane windows and clock insertion within 15 ps at every corner (releases 1.0 and 4.0, runs ``release`` and ``release40``). The largest difference in release 1.0 was 10.2 ps, on ``ring_clk``'s outputs at the slow corner (its candidate run on commit 8eaee36), and comes from the interpolation of the model's tables. The hand-off SDC of each grade gives the committed constraints' port slacks at that grade's period within 1 ps (release 4.0, run ``release40``). The read-back also writes the pin table from the LEF and holds it to the committed one, line by line, from release 5.0. The derivative's LEF agrees with its GDS in its outline of 2,739.84 x 1,712.34 um, its 118 signal pins and its 93 supply stripes, gives its pin table in section 80-pixel derivative, and its obstructions cover Metal1 to TopMetal1 and leave TopMetal2 free. Its model is within 4.1 ps of its netlist at every corner, and its hand-off SDC within 1 ps of the committed constraints (run ``release50b``).

* The model's setup and hold arcs already hold the block's 5% OCV, so the SoC must not derate them again. Its clock-to-output arcs take the SoC's own derate.
* The model's clock insertion figures are nominal, without derate.
* The reset pins' paths into plain logic end at no register, so they have no arc in the model. Only their recovery and removal arcs are there.

Placement and pins
==================

The 64-pixel block's die is 2,479.68 x 1,549.80 um (1.6:1), fixed at RTL freeze and unchanged from release 1.0 to release 4.0, with a core of 2,429.76 x 1,496.88 um inside a margin of 24.96 um on the west and east and 26.46 um on the south and north. The block is placed unrotated, so that the lanes face the TDC array to the north and the stream faces the DSP to the east.

* North: each lane's 21 data bits at a 4.8 um pitch on Metal4, with the forwarded clock between bits 9 and 10. Lane A lies in the west half and lane B in the east half.
* East: the stream and ``readout_busy`` on Metal3, in the north strip above the east macro column.
* West: ``core_clk`` at y = 606.06 um, in the gap between the two west macro pairs, and the resets, ring and scan pins on Metal3 in the north strip above the west macro column.

The table below is generated from release 4.0's routed DEF, whose pins equal release 1.0's. The LEF written by ``make handoff`` remains the reference for the shapes. The derivative's pins are in section 80-pixel derivative.

.. include:: pins.rst

Layers and keep-outs
--------------------

The block uses Metal1 to TopMetal1. Signals route on Metal2 to TopMetal1, and Metal1 holds the rails and the cells' pins. Nothing of the block is drawn on TopMetal2.

* TopMetal2 belongs to the SoC and may cross the block anywhere, with signals and with its supply straps.
* TopVia2 may land only on the block's TopMetal1 supply stripes. TopMetal1 also carries the block's signals, so a TopVia2 anywhere else over the block can short to one of them.
* The SoC routes nothing on Metal1 to TopMetal1 over the outline, including the 25 um margin, which holds the Metal5 and TopMetal1 supply ring. The block's DRC, timing and IR figures were taken without foreign shapes on those layers.
* Each pin is reached from outside the die on its own layer, Metal4 from the north and Metal3 from the east and west.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' periphery and array supplies are joined to them inside the block, so there are no other supplies, power domains or switches. The supply pins are the block's TopMetal1 stripes, 4 um wide at a 60 um pitch for each net, running across the whole height of the block (see the supply pin table). The SoC connects them with TopMetal2 straps running east to west, and each crossing of a strap with a stripe of its own net is a feed point.

The IR figure assumes the following hookup, and the SoC must provide at least this much:

* a ``VDD`` strap and a ``VSS`` strap across the whole width of the block every 100 um, at y = 100, 200, ... 1,500 um,
* a TopVia2 array at every crossing of a strap with a stripe of its own net, which gives 600 ``VDD`` feed points on 40 stripes and 615 ``VSS`` feed points on 41 stripes on the 64-pixel block's grid (from release 1.0's run ``full2`` on, unchanged through release 4.0).

The analysis takes each feed point as an ideal supply and puts both nets' points at the same y, so a ``VDD`` and ``VSS`` strap pair a few microns apart counts as one row. The ring stripes at the block's edges are not fed in the analysis. A coarser strap pitch lengthens the paths inside the block, and the feed points (``make feed-points``, at the generator's strap pitch) and sign-off's ``ir`` check must then be rerun with the real straps.

Static IR share
---------------

The specification's limit is a 3% static drop on each rail, and the drops of the block and the SoC add. We share it out as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - Share per rail
     - Measured
   * - block, from the feed points to every cell and macro pin
     - 0.5%
     - 0.16% on the worse rail, ``VSS`` (release 1.0, run ``release``, typical corner, 31.6 mW with the workload's activity); 0.12% and 0.13% (``VSS``) in release 4.0 at 120 and 133 MHz (run ``rec40``)
   * - SoC, from its supply source to the feed points
     - 2.5%
     - the SoC's own analysis
   * - total
     - 3%
     -

The block's share leaves about three times its measured drop for changes in activity and straps. Note that the block's own sign-off bar is the whole 3%, so the 0.5% share is held by these notes and by each new sign-off figure, not by the sign-off verdict.

Clocks and what the SoC balances
================================

Each clock enters at its own pin, and the four are asynchronous to each other. Insertion below is the late arrival at the sink clock pins, measured from the clock pin, on release 1.0's layout (route stage clock report, with the flow's nominal extraction). Later releases' mean arrivals are given in their own sections. The figures are the same in ``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Sinks
     - Count
     - Slow: min, max, mean (ns)
     - Fast: min, max, mean (ns)
   * - ``core_clk`` registers
     - 5,444
     - 1.913, 2.072, 2.006
     - 0.836, 0.901, 0.875
   * - ``core_clk`` SRAM clock pins
     - 16
     - 1.750, 1.758, 1.754
     - 0.775, 0.776, 0.776
   * - ``lane_a_clk``
     - 481
     - 0.914, 1.100, 1.062
     - 0.395, 0.475, 0.460
   * - ``lane_b_clk``
     - 481
     - 0.910, 1.129, 1.085
     - 0.393, 0.489, 0.467
   * - ``ring_clk``
     - 408
     - 0.801, 0.827, 0.821
     - 0.358, 0.364, 0.361

With sign-off's extraction at the slow corner the core tree has 2.161 ns insertion and 0.331 ns skew over every sink, SRAM clock pins included, with the SRAM pins 0.250 ns ahead of the register mean of 2.086 ns (release 1.0, run ``release``, ``make check-clock-tree``), against the specification's 2.7 ns and 0.6 ns. At the fast corner the register mean is 0.916 ns (the same run). Release 4.0 has 2.291 ns, 0.553 ns and a lead of 0.438 ns (run ``release40``).

* ``core_clk``: the stream budgets are referred to the register nearest the mean arrival, 2.006 ns after the pin at the slow corner and 0.875 ns at the fast one in release 1.0 (2.107 ns at the slow corner in release 4.0, section Release 4.0). The SoC must balance its clock at the DSP's stream registers against our pin plus that mean. Any difference at either corner, including the difference between how the two trees scale from slow to fast, comes out of the 3.7 ns and 4.2 ns stream budgets.
* ``ring_clk``: the same rule against a mean of 0.821 ns (slow) and 0.361 ns (fast) in release 1.0 (1.124 ns at the slow corner in release 4.0). The ring's 16 ns budgets leave wide room.
* ``lane_a_clk``, ``lane_b_clk``: nothing to balance. The lanes are source-synchronous, their budgets are taken against the clock pin, and the capture flops sit 0.91 ns (slow) and 0.39 ns (fast) after the pin in release 1.0, which the lane window already includes.

Every clock must run while its own reset is released, and the lane clocks must also run through a core reset and its clear sweep.

Port budgets
============

The SoC's part of each path is given as input or output delay. Budgets of the core and ring ports are taken against the mean register clock arrival described above, and those of the lane data against the lane clock pin. Every input is timed with an ``sg13g2_buf_4`` driver and every output with a 20 fF load, in both modes. A weaker driver or a larger load must be checked against the Liberty model. The delays are the same at both grades. Up to release 3.0 the maximum delays were 8.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 28 22 20

   * - Ports
     - ``func``
     - ``shift``
     - Clock
   * - ``lane_a_data``, ``lane_b_data``
     - input delay 1.75 to 8.25 ns (valid 1.75 ns either side of the rising edge at the pins)
     - as ``func``
     - own lane clock
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``readout_busy``
     - output delay 3.7 ns
     - 16 ns
     - ``core_clk``
   * - ``m_axis_tready``
     - input delay 4.2 ns
     - 16 ns
     - ``core_clk``
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - input delay 16 ns
     - 16 ns
     - ``ring_clk``
   * - ``ring_out``
     - output delay 16 ns
     - 16 ns
     - ``ring_clk``
   * - ``core_rst_n``, ``lane_a_rst_n``, ``lane_b_rst_n``, ``ring_rst_n``
     - asynchronous, 7.0 ns maximum delay from the pin, no hold check
     - as ``func``
     -
   * - ``scan_en``, ``test_mode``
     - held low
     - input delay 16 ns, held high
     - ``core_clk``
   * - ``scan_in``, ``scan_out``
     - held still, 7.0 ns maximum delay
     - input and output delay 16 ns
     - clock of each chain

Inside the block this leaves 4.38 ns from the mean clock to a stream output pin and 3.56 ns from ``m_axis_tready`` to its register at 120 MHz, 3.55 and 2.73 ns at 133 MHz, and 23 ns for the ring ports at both (*Vaduz-HIST specification*, section Timing budgets). Every port path met these budgets in every release. In release 1.0 the least budget slack was +2.862 ns on the stream outputs and +1.089 ns on ``m_axis_tready`` at the slow corner, with hold slacks of +0.222 and +0.132 ns at the fast corner, and +18.457 ns on the ring ports (run ``release``, hand-off read-back). Release 4.0's stream slacks at both grades are in section Release 4.0.

Lane capture window
===================

Each lane is center-aligned SDR at 100 MHz. Every data bit must be valid from 1.75 ns before to 1.75 ns after the rising edge of its forwarded clock at our pins. The TDC's launch skew and the route to our pins take the other 6.5 ns (65%) of the 10 ns period. The SoC's route from the TDC to our pins is part of the TDC's share, so it must keep each lane's 21 bits matched to their clock.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the 3.5 ns window at the pins
     - Setup side (ns)
     - Hold side (ns)
   * - half window
     - 1.75
     - 1.75
   * - uncertainty
     - 0.30
     - 0.05
   * - capture flop requirement at the pins (release 1.0, run ``release``, ``make check-lane-skew``)
     - 0.496
     - -0.058
   * - margin
     - 0.954
     - 1.758

The capture flops therefore use 0.438 ns of the 3.5 ns window. Within each lane the spread of data pin-to-D less clock pin-to-CK is 0.061 ns at worst (lane A, slow), with every bit between +0.003 and +0.080 ns, against the specification's 0.4 ns spread (release 1.0, run ``release``, ``make check-lane-skew``, both modes at the slow and fast corners on sign-off's extraction). Release 4.0 needs 0.515 ns and -0.054 ns at the pins, with a spread of 0.105 ns on lane B (run ``release40``). The reports are in build/handoff/ and excerpted in the run record *Release 1.0*.

The Liberty models give the same window. Their setup arcs of the lane bits need 0.496 ns at worst at the slow corner and their hold arcs -0.058 ns at the fast corner, within 1.4 ps of the netlist on every bit (release 1.0, run ``release``, ``make handoff``).

Resets
======

Each domain has its own active-low reset pin, asserted asynchronously and released through a synchronizer in its own domain. The resets can be asserted and released in any order, alone or together, as long as each clock runs while its reset is released. A normal start is:

#. Start ``core_clk`` and ``ring_clk``, and let the TDC start the lane clocks.
#. Release ``ring_rst_n`` and write the whole configuration with one ring access.
#. Release ``core_rst_n``, ``lane_a_rst_n`` and ``lane_b_rst_n``. Each copy of the configuration loads the ring's shadow when its own reset ends. The core reset ends when the clear sweep of the banks ends (512 core cycles, about 4.3 us at 120 MHz and 3.8 us at 133 MHz), the settings are then put in use, and ``readout_busy`` falls.
#. Fire shots. Each enabled lane discards words until it has seen a closing marker, so the first readout carries the frame in progress with every bin zero.

Settings written after the sweep, while a lane is enabled, take effect only at the end of the first readout (*Vaduz-HIST specification*, section Frame states).

What a reset of one domain alone does in mid-traffic:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Effect
     - Ports ready again
   * - core
     - ``m_axis_tvalid`` falls at once and a readout in progress is cut short, so the DSP must drop a frame that ends without the last pixel's last beat (pixel 63, or 79 in ``vaduz_hist_80``). ``readout_busy`` is high. Words at both lanes are lost uncounted and the FIFOs are flushed. The ring runs on.
     - lane words from the third lane edge after ``readout_busy`` falls
   * - lane A or B
     - The lane's counters, link flags and FIFO write side clear and its words are ignored. The frame closes on the other lane alone, unless this lane is the only one enabled.
     - words from the sixth lane edge after release, for a reset held at least four lane cycles, then discarded until the next closing marker
   * - ring
     - ``ring_out`` is low, the strobes are ignored and the shadow returns to its defaults. The core and lane copies keep their values, so binning and readout go on.
     - strobes from the third ring edge after release, then the SoC must write the whole configuration again

The exact edge counts and the status fields after each reset are in *Vaduz-HIST interface*, section Resets.

Shot pacing
===========

``readout_busy`` is high from frame close until the last beat has been accepted and the last window entry written, and during a core reset and its clear sweep. The SoC holds the laser while it is high. After the last shot of a frame the SoC waits ``close_wait`` plus 44 core cycles from the later lane's closing marker at our pins, then samples ``readout_busy`` and fires again only when it is low. At the default ``close_wait`` of 512 this is 556 core cycles, 4.63 us at 120 MHz and 4.17 us at 133 MHz. The 44 cycles hold at both grades and are derived in *Vaduz-HIST interface*, section Shots.

With ``m_axis_tready`` held high a readout takes at most 65.6 cycles per pixel from the closing marker at the pins to the last beat, 4,198 cycles at 64 pixels (35.0 us at 120 MHz, 31.5 us at 133 MHz), under the condition given in *Vaduz-HIST interface*, section Pixel count. The bench's workload measured 4,182 cycles in release 1.0 (run ``release``), and the same at both grades in release 4.0 (34.85 and 31.37 us, run ``rec40``). The derivative's limit is 5,248 cycles (*Vaduz-HIST interface*, section Pixel count). Backpressure from the DSP lengthens the readout beat for beat, and ``readout_busy`` falls within 12 core cycles after the last beat. A shot fired while it is high fills the lane FIFOs, and every word past 17 (16 in the FIFO and one in its read register) is dropped and counted in ``overflow_drops``.

Configuration and link test
===========================

* The block's ring segment is 200 bits long, and the SoC's ring driver must count it in the chain length.
* The SoC waits at least 16 lane cycles (160 ns, four ring cycles) after ``ring_update`` before it relies on a new value. Every field but the ``link_test`` bits and ``window_hold`` then takes effect at the end of the next readout. ``window_hold`` applies to the next readout that starts.
* To hold every pixel's windows, for a calibration on a target at a known range or through a burst of interference, the SoC sets ``window_hold`` with a full ring access while the frame whose windows it wants to keep is binned, with ``ring_update`` at least 16 lane cycles before ``readout_busy`` rises for that frame, and clears it the same way. A hold written during a readout holds the next readout. After a core reset with the hold set, no pixel gets a window until the hold is cleared. After a ring reset the hold stays in force until the SoC writes the configuration again, which it must do anyway.
* A lane's link test follows *Vaduz-HIST interface*, section Link test sequence. The pattern sequence must keep running until 16 lane cycles after ``link_test`` is cleared, because any other word seen during the test sets flags.

Scan
====

Every flop is a scan flop. The chains follow the clock domains without lockup latches, so each chain's ``scan_in`` and ``scan_out`` are timed against its own clock. Chain lengths are from release 1.0's layout (run ``release``). Release 1.1 has 789 flops on chains 4 and 5 and 415 on chain 9 (see Release 1.1), and later releases' are given in their own sections. The derivative has twelve chains (section 80-pixel derivative).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - ``scan_in``, ``scan_out`` bit
     - Clock
     - Flops
     - Contents
   * - 0 to 6
     - ``core_clk``
     - 777 or 778 each, 5,444 in all
     - core logic
   * - 7
     - ``lane_a_clk``
     - 481
     - lane A capture, checker, counters and FIFO write side
   * - 8
     - ``lane_b_clk``
     - 481
     - lane B capture, checker, counters and FIFO write side
   * - 9
     - ``ring_clk``
     - 408
     - ring segment, shadow and snapshots

In ``shift`` every clock runs at 25 MHz (40 ns) from its own pin, so the SoC must give ``lane_a_clk`` and ``lane_b_clk`` a test clock in place of the TDC's forwarded clocks. A load of the longest chain takes 778 cycles (31.1 us) in release 1.0 and 782 cycles from release 2.1 to release 4.0.

* ``scan_en`` high selects the scan path of every flop and enables every clock gate through its SCE pin.
* ``test_mode`` high bypasses the reset synchronizers, so the reset pins act directly on the flops and must be held high while shifting. Together with ``scan_en`` it holds the SRAMs idle (MEN low).
* Both are held low in functional operation.

The SRAMs' BIST pins are tied off inside the block, so the macros cannot be reached by a memory test from outside.

Capture
-------

From release 5.1 a capture cycle is a third mode, ``capture``, in every sign-off configuration and in the hand-off constraints (``<level>_capture_<corner>.sdc`` beside those of ``func`` and ``shift``). The test settings of the three modes:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 38

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Reset pins
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional
     - functional, from the TDC and the SoC
   * - ``shift``
     - 1
     - 1
     - held high
     - every clock at 40 ns from its own pin, all four together
   * - ``capture``
     - 1
     - 0
     - held high
     - 40 ns pulses from the tester, one clock domain at a time

In ``capture`` the reset synchronizers are bypassed, and the clock gates and SRAM enables follow the function because both take ``scan_en``. The SoC's test must keep to these rules:

* ``scan_en`` changes only while every clock is stopped for at least one 40 ns period, before and after the change. Its tree reaches the SE, SCE and SRAM enable pins of all four domains and is timed against a 7.0 ns bound in ``capture``.
* A capture pulses one clock domain at a time, because the four domains stay asynchronous and their crossings have no hold check. Where a pattern pulses more than one domain, the receivers of each crossing below must be masked in it.
* No TDC launches the lane data in capture. The SoC must hold ``lane_a_data`` and ``lane_b_data`` still (TDC idle), or drive them from the tester inside the lane window of 1.75 to 8.25 ns around the tester's lane clock edge. Otherwise the 42 lane capture flops (``u_lane_a_capture.capture_word[0..20]`` and ``u_lane_b_capture.capture_word[0..20]``) must be masked.
* Every reset pin is held high through load, capture and unload.

Receivers of the crossings, by receiving domain (from sign-off's crossing search in ``capture`` in record run ``rec74`` of release 7.4, at both sizes apart from the derivative's ``u_core.`` prefix):

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Domain
     - Flops
     - Receivers
   * - ``core_clk``
     - 124
     - ``u_lane_a_fifo.rd_data`` and the same in ``u_lane_b_fifo``, ``u_core_config.copy``, and the first stages ``u_lane_[ab]_fifo.u_wr_gray_cdc.u_sync.sync_stage1``, ``u_lane_[ab]_fifo.u_lane_ready_sync.sync_stage1``, ``u_lane_[ab]_fifo.u_write_open_sync.sync_stage1``, ``u_ring_rst_core_sync.sync_stage1``, ``u_core_config.u_toggle_sync.sync_stage1``, ``u_core_status.u_request_sync.sync_stage1``
   * - ``lane_a_clk``
     - 11
     - ``u_lane_a_config.copy``, and the first stages ``u_lane_a_fifo.u_rd_gray_cdc.u_sync.sync_stage1``, ``u_lane_a_fifo.u_core_ready_sync.sync_stage1``, ``u_lane_a_fifo.u_read_closed_sync.sync_stage1``, ``u_ring_rst_lane_a_sync.sync_stage1``, ``u_lane_a_config.u_toggle_sync.sync_stage1``, ``u_lane_a_status.u_request_sync.sync_stage1``
   * - ``lane_b_clk``
     - 11
     - the same in lane B
   * - ``ring_clk``
     - 131
     - ``u_core_status.dst_data``, ``u_lane_a_status.dst_data``, ``u_lane_b_status.dst_data``, and the first stages ``u_*_status.u_acknowledge_sync.sync_stage1``

An at-speed capture on the functional clocks times as ``func`` with the reset pins held high and ``scan_en`` low (*Vaduz-HIST specification*, section Modes and scan).

Scan description
----------------

The hand-off views hold a scan description of each level in STIL (``vaduz_hist.stil``, ``vaduz_hist_80.stil``), written from the routed netlist: its signals and signal groups, each chain's ``scan_in`` and ``scan_out`` bits, clock, length and ordered cells, one 40 ns waveform table, and the ``test_setup``, ``load_unload`` and four capture procedures with the rules above. In release 7.2 the 64-pixel block's chains hold 791, 790 (six chains), 468, 468 and 416 flops, and the derivative's 720, 719, 720, 719, 720, 719, 720, 719, 719, 468, 468 and 416. No chain inverts. The tied spare flops (130 and 178) are on no chain. The description is driven through a scan shift simulation of the routed netlist that loads every chain, checks each named cell and unloads at the named bit (``make check-scan-routed``). From release 6.0 its waveform table keeps every input change away from the clock edges. Every clock pulses high from 35 to 39 ns, the scan, control, reset and lane data inputs change at 0 ns, and the outputs are strobed at 30 ns, before the pulse. Measured from the previous pulse's pin edge, the inputs change 5 ns after it, which lies in the window of every scan and control budget counted from the mean register clock arrival (2.168 to 16.463 ns over both sizes) and in the lane window (1.75 to 8.25 ns), and the strobe comes 35 ns after it, at least 8.8 ns after the scan outputs are valid. Each Shift vector of ``load_unload`` applies and strobes one bit before its own pulse, so a chain of n cells takes n Shift vectors with no vector before them and no pulse after them (*Vaduz-HIST specification*, section Scan description timing). Release 5.1 was not made, so its waveform, with the pulse at 0 ns and the inputs changing with it, was never handed off.

No pattern generator is installed, so no test patterns were generated and the fault coverage is not known.

Fill and density
================

The block's GDS has no metal fill, and the density rules were not checked at block level. Sign-off's DRC run is configured without the density deck, so the main and extra rules pass and density is left out (release 1.0 in runs ``clean1`` and ``release`` on one geometry, release 4.0 in run ``rec40``). We leave both to the chip because density is judged over windows of the whole chip. The windows at the block's edges take in the SoC's own shapes, and TopMetal2, one of the density layers, is drawn over the block by the SoC alone.

The SoC must therefore:

* fill over the block at chip level on the block's layers, Metal1 to TopMetal1, Activ and GatPoly, keeping the block's own shapes and pins clear,
* fill TopMetal2 over the block as part of its own layer,
* run the kit's density checks on the filled chip.

Note that the block's timing, lane skew and IR figures were extracted without fill.

Checks not run or not met
=========================

Release 1.0 signed off in run ``release``, release 4.0 at both grades in run ``release40``, release 5.0 with the derivative in run ``release50b``, release 6.0 in run ``release60`` and release 7.0 at all three levels in run ``release70``, release 7.1 in run ``release71``, release 7.2 in run ``release72``, release 7.3 in run ``release73`` and release 7.4 in run ``release74``. The following were not run, not met, or are covered only in part.

* Density rules were not checked at block level, and metal fill is not drawn (see Fill and density).
* Timing, lane skew and IR were not extracted with fill or with the SoC's TopMetal2 above the block.
* The static drop was analysed at the typical corner with ideal feed points every 100 um. Dynamic drop and current density were not checked.
* Design review rows R9 and S1 (another domain's reset against the crossings) rest on zero-delay simulation and on the crossing race harness, whose synchronizers resolve a recent change a cycle late at random and whose flops that sample another domain take each bit at its own arrival, a clear included. Metastability and real route delays were not simulated. The harness does not model a gated clock clipped by a reset: a source reset asserted inside the setup window of a status snapshot gate's latch at a load edge can load part of a snapshot, and the ring copies it when the acknowledge was falling at that edge. The status answer hold after a source reset rests on the ring's 40 ns period and a source period of at least 7.5 ns (*Vaduz-HIST specification*, section Crossings).
* Design review rows R1 and R8 (shot pacing around ``readout_busy``) rest on the bench's own model of the SoC. The SoC itself was not simulated.
* No test patterns were generated, because no pattern generator is installed, so the fault coverage is not known. The scan description was read back only by the project's own reader and the routed-netlist shift simulation; no STIL checker is installed. The four capture procedures were parsed but not simulated, and the shift of all four domains together was simulated one domain at a time.
* The SRAMs have no memory test path (BIST pins tied off).
* The bench holds at most 32 frames, all used by the windows case, so it checks a cut return at W0 = 16 at one phase boundary in one frame, and one empty slot, both slots at a boundary empty, the stray count and the outranked rest at one boundary or offset each. The reference model's self test takes every boundary of every width for both windows, every pattern of empty inner slots, a stray count at every offset of the bin and a rest outranked by two other coarse bins (*Vaduz-HIST specification*, section Peak finder).
* Sign-off's mutant check on release 7.4's RTL leaves release 6.0's five survivors at 64 pixels, now numbered 1, 17, 21, 26 and 100 (26 of 30 and 19 of 20). At 80 pixels it catches 28 of 30 and 17 of 20; mutant 93, a redundant ``beat_valid`` term that run ``release60`` proved equivalent, is undecided behind the readout's gates, and mutant 100, the lane B toggle synchronizer's first flop left out of the lane reset, changes only when the copy realigns. Sign-off's bench does not carry the bench's bind module, because its design check refuses a bind, so the survivors that no port shows are caught by the project's own checks alone. The assertion faults catch survivors 1 and 21 at 64 pixels and 9, 16 and 109 at 80, and the four-state reset check catches 17. Mutants 93 and 100 change no output, and no test can catch them (*Vaduz-HIST specification*, section Mutant survivors).
* The lockstep, its faults and the project's checks' own faults, and the faults of the metal-only ECO stages, are seen on the 64-pixel block alone. The derivative runs the assertion, spine and power faults. The ECO stages serve the 64-pixel block alone, stop on an antenna violation, and repair neither hold nor slew with spare buffers. At 133 MHz the channels' SRAM read endpoints keep +0.345 ns, so a metal-only fix there has little room beyond a spare's 0.25 ns of wire. The ECO stages were last used for ECO 2 (release 2.1, commit e2b751c). Releases 7.1 to 7.4 were laid out again instead, so no ECO patch of any of them is in the tree.
* Hold on the 64-pixel block is +0.076 ns, on ``scan_in`` into a chain's first flop in ``shift`` at the fast corner, against +0.099 ns in release 5.0, +0.081 ns in release 6.0, +0.088 ns in release 7.0, +0.087 ns in release 7.1, +0.103 ns in release 7.2 and +0.094 ns in release 7.3. At 80 pixels it is +0.091 ns, on the same kind of path. It meets the 50 ps uncertainty that the limit includes, and global route now repairs hold up to 0.13 ns to keep it.
* The derivative's lane skew grew from 0.063 ns in release 5.0 to 0.088 ns in release 6.0, because the repair sizes its lane data input buffers down, was 0.098 ns in release 7.0 and 0.096 ns in release 7.2, and is 0.091 ns in release 7.3 and 0.088 ns in release 7.4. It meets 0.4 ns.
