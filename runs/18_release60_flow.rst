Release 6.0: the scan enable timed in the flow
===============================================

Release 5.1's capture mode missed setup at the slow corner on the 64-pixel layout by 1.964 ns (run
``rec51``). The cause was in the flow: no repair step had ever seen a bound on ``scan_en``. This record
covers the flow change, the rebuilt layouts of both sizes and the record run ``rec60`` on commit
8944cba. The release run is recorded in *Release 6.0: release run*.

Where the buf_1 nodes came from
-------------------------------

The fanout tree stage (flow/fanout_tree.tcl) builds the ``scan_en`` tree of 1,003 buf_4 nodes. We counted
the node sizes in each saved database of release 5.0's build:

.. list-table::
   :header-rows: 1

   * - Database
     - buf_4
     - buf_2
     - buf_1
   * - 5_place (after design repair)
     - 958
     - 14
     - 31
   * - 6_1_tree (clock trees built, before repair)
     - 958
     - 14
     - 31
   * - 6_cts (after the tree stage's repair)
     - 0
     - 0
     - 1,003

A scratch copy of the tree stage that printed the sizes after each step put all of the change in the
setup repair (``repair_timing -setup``), which sizes every cell for slack and area before detailed routing
and resized 4,144 cells in that run, 3,412 of them down. In ``func`` ``scan_en`` is held at 0 and in
``shift`` at 1, so the tree had no timed path in any scene of the repair, and the sizer took every node to
the smallest buffer. Hold repair, the SRAM lead trim and detailed placement changed none. The idle-term
nets behind the tree (``_16828_``, an and2_1, and the buf_1 ``load_slew27400`` driving 267 fF) were left
small for the same reason.

The fix and the repair bound
----------------------------

- The clock tree, global route and detailed route stages load the ``capture`` scenes at both corners
  beside ``func`` and ``shift`` (``FLOW_MODES`` in the Makefile, which also keys the tree stage). The
  sizer now sees the ``scan_en`` paths, so it can only size a test net down while the bound still holds.
  This stops the step from undoing a sized test net.
- The repair sessions aim ``scan_en`` at 6.2 ns (``scan_enable_repair_bound`` in flow/corners.tcl, beside
  ``sram_hold_target``). On release 5.0's routed 64-pixel layout the flow's own slow extraction put the
  path to ``A_MEN`` of bank 4 at 7.946 ns and sign-off's at 8.452 ns, a loss of 0.51 ns. With sign-off's
  0.3 ns margin that gives 7.0 - 0.3 - 0.5 = 6.2 ns. It is never written into a view. We checked in a
  session that the repair bound replaces the 7.0 ns one (the path reads 6.200 ns ``max_delay``).
- The placed, tree and routed reports give capture slack and the slack from ``scan_en`` at each corner.
  The routed report fails under +0.3 ns at the slow corner. Fault ``scan_enable_slowed`` (the tree's
  nodes made delay cells and its upper levels moved to the die's corner) reads -14.706 ns and fails.

Capture slack by stage
----------------------

Slack from ``scan_en`` against the 7.0 ns bound, at the slow and fast corners. The placed figure is before
any repair has seen the path.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``vaduz_hist`` (64 px)
     - ``vaduz_hist_80``
   * - placement (estimates, ideal clocks)
     - -1.361 ns
     - -0.640 ns
   * - tree stage (placement estimates)
     - +3.029 / +5.158 ns
     - +2.878 / +5.110 ns
   * - global route (route estimates)
     - +3.717 / +5.566 ns
     - +3.026 / +5.378 ns
   * - routed, flow's extraction
     - +3.668 / +5.626 ns
     - +2.917 / +5.349 ns
   * - sign-off (``setup`` item in ``capture``)
     - +3.539 / +5.666 ns
     - +2.622 / +5.433 ns

The change was judged on both sizes side by side in trial folders, from release 5.0's placed databases
through the tree stage and global route, before either was routed. Global route left no overflow at
either size, and the worst func setup on route estimates stayed where it was (+0.25 ns at 64 pixels and
7.5 ns, +0.92 ns at 80 pixels, against +0.25 and +0.89 ns in release 5.0's build), so both were routed.
``signoff run --only slack,electrical`` then passed at all three levels on the trial layouts, whose DEFs
the record run rebuilt byte for byte (411b4622... and 2636ded3...).

The routed report's capture floor reads +2.159 ns (64 px) and +2.075 ns (80 px) on all capture paths.

The 64-pixel path before and after
----------------------------------

The same endpoint, ``A_MEN`` of bank 4, at sign-off's slow corner. Before, from run ``rec51``
(capacitance in fF)::

    scan_en (in)                              0.3149
    scan_en_tree3_1001/X (sg13g2_buf_1)       1.0306
    fanout26457/X (sg13g2_buf_1)              2.4064   250 fF, 1.57 ns slew
    scan_en_tree2_990/X (sg13g2_buf_1)        3.1846
    fanout26984/X (sg13g2_buf_1)              3.7163
    scan_en_tree1_910/X (sg13g2_buf_1)        3.9661
    fanout27068/X (sg13g2_buf_1)              4.3573
    scan_en_tree0_241/X (sg13g2_buf_1)        4.8064
    _16828_/X (sg13g2_and2_1)                 5.0606   idle term
    _17473_/X (sg13g2_buf_1)                  5.7825
    load_slew27400/X (sg13g2_buf_1)           7.2658   267 fF, 1.68 ns slew
    _18676_/Y (sg13g2_a21oi_1)                7.6122
    load_slew27591/X (sg13g2_buf_1)           8.1194
    load_slew27592/X (sg13g2_buf_2)           8.4489
    u_macro/A_MEN                             8.4517   required 6.4878, slack -1.9639

After, from the record run's layout and parasitics (capacitance in pF)::

    scan_en (in)                              0.0707
    rebuffer27906 .. 27909 (4 x sg13g2_inv_8) 0.3468
    scan_en_tree3_1001/X (sg13g2_buf_8)       0.4905
    fanout26457/X (sg13g2_buf_16)             0.6179
    scan_en_tree2_990/X (sg13g2_buf_8)        0.7731
    fanout26984/X (sg13g2_buf_8)              0.8959
    scan_en_tree1_910/X (sg13g2_buf_8)        1.0161
    fanout27068/X (sg13g2_buf_8)              1.1366
    scan_en_tree0_241/X (sg13g2_buf_2)        1.2681
    _16828_/X (sg13g2_and2_1)                 1.4186   idle term
    _17473_/X (sg13g2_buf_2)                  1.5626
    rebuffer28103, 28104 (inv_4, inv_8)       1.7251
    load_slew27400/X (sg13g2_buf_8)           1.9097   0.116 pF, 0.11 ns slew
    rebuffer28125, 28128 (inv_8, inv_4)       2.1490
    _18676_/Y (sg13g2_a21oi_1)                2.2412
    load_slew27591/X (sg13g2_buf_4)           2.4544
    load_slew27592/X (sg13g2_buf_2)           2.6580
    u_macro/A_MEN                             2.6609   required 6.5006, slack +3.8397

The names are the same because placement is unchanged. The setup repair, now timing the path, sized its
trunk up and split the two heavy idle-term nets. The worst capture setup path at sign-off is now a flop's
SCE (+3.539 ns). Across the tree the sizer still took nodes with room down: after the tree stage 895 nodes
are buf_1, 102 buf_2 and 6 buf_8.

Release 5.0 figures on the new layouts
--------------------------------------

Sign-off figures from ``rec51`` (release 5.0's layouts) and ``rec60`` (the rebuilt ones), own checks from
the release 5.0 record and ``rec60``. Slacks are at the slow corner for setup and the fast corner for hold
unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 px, release 5.0
     - 64 px, rec60
     - 80 px, release 5.0
     - 80 px, rec60
   * - func setup, 8.333 ns
     - +0.935
     - +0.936
     - +0.942
     - +0.953
   * - func setup, 7.5 ns
     - +0.294
     - +0.285
     - n/a
     - n/a
   * - hold, every mode
     - +0.099
     - +0.081
     - +0.079
     - +0.083
   * - shift setup (worst of setup and recovery)
     - +2.150
     - +1.997
     - +2.157
     - +1.932
   * - capture setup (worst of setup and recovery)
     - -1.964
     - +1.997
     - +0.699
     - +1.932
   * - lane skew, spread
     - 0.105 ns
     - 0.105 ns
     - 0.063 ns
     - 0.088 ns
   * - core insertion / skew
     - 2.291 / 0.553 ns
     - 2.285 / 0.535 ns
     - 2.344 / 0.372 ns
     - 2.374 / 0.418 ns
   * - SRAM lead (window)
     - 0.438 (0.35 to 0.45)
     - 0.435
     - 0.276 (0.2 to 0.35)
     - 0.304
   * - power on the workload
     - 15.57 mW (133 MHz: 16.72)
     - 15.54 mW (16.69)
     - 16.09 mW
     - 16.04 mW
   * - IR drop, worst rail
     - 0.12% (133 MHz: 0.13)
     - 0.13% (0.14)
     - 0.13%
     - 0.13%
   * - cell area, utilization
     - 711,657 um2, 52.7%
     - 713,457 um2, 52.75%
     - 820,406 um2, 52.1%
     - 809,620 um2, 51.9%
   * - latency, 8.333 / 7.5 ns
     - 12.20 / 12.33 cycles
     - 12.20 / 12.33
     - 12.20
     - 12.20
   * - spares, chains
     - 195.5 um, 782 worst
     - 195.5 um, 782 worst
     - 190.7 um, 713 worst
     - 190.7 um, 713 worst
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean

Every figure meets its target. Those that moved, from their paths:

- Hold at 64 pixels, 0.099 to 0.081 ns. The worst hold is now the direct scan hop
  ``u_readout.spine_data[24]`` to ``u_readout.d1_coarse2_strong/SCD`` at the fast corner, with no cell
  between them. The same hop had +0.108 ns in release 5.0: its launch clock now arrives 16 ps earlier
  (0.855 against 0.871 ns) and its capture clock 6 ps later (1.005 against 0.999 ns), as the leaves of the
  rebuilt tree moved with the repair cells around them.
- SRAM read at 7.5 ns, +0.294 to +0.285 ns. The same path (bank 4 ``A_DOUT[9]`` to ``u_word[9]``): the
  SRAM clock pin arrives 12 ps later (1.749 against 1.737 ns) on the second level of the SRAM tree,
  whose net now carries 1 fF more, and the capture clock 3 ps later.
- Shift and capture recovery, 2.150 to 1.997 ns. The worst is ``core_rst_n`` through the test bypass to
  ``g_bank[5].u_bank.u_word[16]/RESET_B`` under the 7.0 ns bound. Between the reset tree's second and first
  levels its repair buffers were sized again and the path takes 0.87 ns there against 0.67 ns.
- Cell area grew by 1,800 um2 (0.25%) for the ``scan_en`` tree's larger buffers, and power fell by
  0.03 mW, within the spread of the sizer's other choices.
- The derivative's tree stage had never run setup repair: ``func`` met its 0.1 ns margin at 8.333 ns, so
  its fanout trees kept their buf_4 nodes and its capture setup of +0.699 ns came from placement. The
  capture bound now starts that repair, and its sizing takes cells with room down for area: 2,044 fewer
  buf_4 and 594 fewer buf_2, 3,344 more buf_1. Cell area fell by 10,786 um2 (1.3%), power by 0.05 mW,
  and func setup rose to +0.953 ns. Among the cells sized down are the lane data input buffers
  (``input24208`` on ``lane_a_data[2]``, buf_4 to buf_1), whose early arrival at the capture flops fell by
  up to 33 ps, so the lane A spread grew from 0.058 to 0.088 ns and lane B's from 0.063 to 0.086 ns,
  against 0.4 ns.
- The derivative's core skew moved from 0.372 to 0.418 ns and its SRAM lead from 0.276 to 0.304 ns
  (window 0.2 to 0.35 ns). The extremes are the same pins: the latest sink, bank 8's ``u_word[0]``, now
  arrives at 2.374 against 2.344 ns, and the earliest, bank 9's ``A_CLK``, at 1.956 against 1.972 ns. The
  trees are built the same way; the repair cells that the sizer moved change the leaf wires near them.

Hand-off constraints
--------------------

The func and shift SDC that the timer writes differ from release 5.0's in one respect. The port budgets
of the stream and ring ports count from the mean clock arrival, and the SDC names the register that
lies nearest it as the reference pin. In the rebuilt trees these are other registers::

    -reference_pin [get_pins {u_readout.beat_data[20]$_DFF_PP0_/CLK}]           (74 lines, release 5.0)
    -reference_pin [get_pins {u_window_table.g_entry[18].entry[17]$_DFF_PP0_/CLK}] (74 lines, release 6.0)
    -reference_pin [get_pins {u_ring.shadow[25]$_DFFE_PP0P_/CLK}]               (10 lines, release 5.0)
    -reference_pin [get_pins {u_ring.shadow[57]$_DFFE_PP0P_/CLK}]               (10 lines, release 6.0)

With the reference pins masked, all 12 files of the 64-pixel block and the derivative's 6 equal release
5.0's. The derivative's reference pins moved likewise (``u_ring.ring_bits[162]`` to ``[146]`` and
``u_window_table.g_entry[14].entry[25]`` to ``g_entry[2].entry[14]``, under ``u_core.``). The digests of
release 6.0 are committed in doc/handoff and were read by ``make check-handoff-sdc`` on the record run's
views.

Scan description and ECO plan on the new layouts
------------------------------------------------

The description's waveform moved the pulse to 35 to 39 ns, with inputs at 0 ns and the strobe at 30 ns
(*Vaduz-HIST specification*, section Scan description timing), and ``load_unload`` now has n Shift
vectors. On the record run's layouts (``make scan-description check-scan-routed scan-description-faults``
on commit 9954dc0's scripts)::

    PASS scan description: .../vaduz_hist.stil, 10 chains of 782 781 781 781 781 781 781 481 481 415 flops,
         0 inverting, 130 tied spare flops, 42 lane capture flops, inputs at 0 ns, strobe at 30 ns, pulse 35 to 39 ns
    PASS scan routed: 10 chains of 782 781 781 781 781 781 781 481 481 415 cells, 12 loads checked cell by cell and unloaded
    PASS scan routed: 12 chains of 713 712 713 712 713 712 713 712 712 481 481 415 cells, 12 loads checked cell by cell and unloaded

Six faults are seen at both sizes: ``scan_cells_swapped``, ``scan_out_wrong``, ``scan_outputs_crossed``,
``scan_old_procedure`` (the old procedure on the new waveform: 2,306 cell checks differ on chain 0
at 64 pixels), ``scan_edge_inputs`` (clocks pulsing with the input change) and
``scan_arrival_late`` (``ring_clk`` 5 ns late in the slow clock report, which the writer refuses).

The ECO plan's capture session on the 64-pixel layout (``make eco-leaf-faults eco-slack-faults`` on a
trial build with the same DEF) lists 961 ``scan_en`` leaves, the worst at +3.668 ns. A new flop beside
``table_write_en`` takes a leaf 111 um away with +4.603 ns, and the slack session agrees (+4.464 ns less
wire). With the nearest leaf given -0.5 ns the plan takes the next one at 113 um; with every leaf negative,
a leaf missing or a line unparsed it fails; a new flop hung 3.1 mm from its leaf fails the slack session
at -0.202 ns.

Times
-----

Run ``rec60``: both layouts side by side in 193 s, ``vaduz_hist`` and ``vaduz_hist_133`` with the
64-pixel own checks and hand-off in 4,323 s (DRC took 1,691 and 1,609 s), and ``vaduz_hist_80`` with its
own checks and hand-off in 2,895 s (DRC 2,168 s), 7,411 s in all. Sign-off's bench simulation took 25.5,
26.1 and 33.1 s at the three levels.

What failed on the way
----------------------

- The record run's own steps failed where the references still were release 5.0's: the base-layer check
  (every base layer but DigiBnd and SRAM differs, and the new layout has no antenna diode) and the written
  SDC digests at both sizes. New tables were written from the record run's GDS and hand-off views.
- A first capture floor fault swapped the tree nodes to delay cells on the routed wires. The extractor
  refused the overlapping pins (RCX-0577), and the delay cells alone left +0.632 ns. The fault now times
  the edited copy on placement estimates with the upper levels moved to the die's corner.

What went unchecked
-------------------

- The repair bound was derived from one path on one layout. The rebuilt path lost 0.13 ns between the
  flow's extraction and sign-off's (+3.668 against +3.539 ns), so the 0.5 ns allowance is not tight.
- Placement does not take the capture bound. The placed report shows the path before any repair.
