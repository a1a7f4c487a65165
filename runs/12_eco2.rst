ECO 2: window hold, metal-only
==============================

ECO 2 makes configuration bit 68 ``window_hold`` (release 2.1), as a metal-only change on release 2.0's
routed database. Seven spare cells carry it. No cell was added, removed, moved or resized, and every base
layer of the GDS equals release 2.0's as released.

Sources
-------

``eco/eco2_rtl.patch`` takes the core copy's bit 68 into a new register ``u_readout.readout_hold`` at
``readout_start`` and gates the D input of ``u_readout.table_write_en`` with it. ``eco/eco2_bench.patch``
gives the model the hold and adds its cases to the existing runs (twelve runs is the bench's limit). The
patched copy in build/eco2/src is synthesized with the release's settings, which gave 23,856 cells
against release 2.0's 23,854.

On the patched copy sign-off's bench check passes all twelve runs, coverage reaches 957 of 957 lines and
385 of 385 branches, and the mutants give 28 of 30 and 19 of 20, with the survivors 20, 25 and 98. Mutant 25
is release 2.0's survivor 24 under a new number, since the drawn text is the same. The one mutant drawn in
the new logic (``!readout_hold`` stuck at 1) is caught by the ``lanes`` run.

The bench sweeps a ring update across the ``readout_start`` cycle one core cycle at a time and requires a
single step from a written to a held readout, with every readout either fully written or fully held. The
ports show neither ``readout_start`` nor the copy's load, so a design that took the hold one cycle later
also passes (a scratch copy with that change passed every run).

Cone and spares
---------------

``scripts/eco_spares.py`` simulates the release's routed netlist, read from its DEF, and the patched
netlist on the same random values at register outputs, macro outputs and ports. Three registers differ::

    registers compared: 6949
    targets: 3
      new u_core_config.copy[68]$_DFFE_PP0P_
      new u_readout.readout_hold$_DFFE_PP0P_
      changed u_readout.table_write_en$_DFF_PP0_
    cone of u_core_config.copy[68]$_DFFE_PP0P_: 4 inputs, 2 spare gates (sg13g2_a22oi_1, sg13g2_inv_1)
    cone of u_readout.readout_hold$_DFFE_PP0P_: 4 inputs, 2 spare gates (sg13g2_a22oi_1, sg13g2_inv_1)
    cone of u_readout.table_write_en$_DFF_PP0_: 2 inputs, 1 spare gates (sg13g2_nor2_1)

Each cone is cut at the first nets that the release already has, in either polarity. The load enable of
the configuration copy and its complement, ``readout_start``'s complement and ``d8_valid``'s complement
all exist, so each multiplexer is one ``a22oi`` and an inverter, and the write enable is a ``nor2`` of
``d8_valid``'s complement and the hold. Synthesis had used ``and2`` and ``a21o`` for the copy, neither of
which a cluster holds. The plan finds the fewest spare gates for each cone's function over those nets.

Each register's spares come from the cluster nearest the mean of the existing pins that its cone joins:

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Spare
     - Master
     - Place (um)
     - Use
   * - ``spare_c59_ff_0``
     - ``sdfrbpq_1``
     - 1054.8, 1018.7
     - ``u_core_config.copy[68]``
   * - ``spare_c59_aoi22_0``, ``spare_c59_inv_0``
     - ``a22oi_1``, ``inv_1``
     - 1047.8, 1022.5
     - its load multiplexer, from ``u_ring.shadow[68]``
   * - ``spare_c56_ff_0``
     - ``sdfrbpq_1``
     - 1229.5, 852.4
     - ``u_readout.readout_hold``
   * - ``spare_c56_aoi22_0``, ``spare_c56_inv_0``
     - ``a22oi_1``, ``inv_1``
     - 1222.6, 856.2
     - its load multiplexer on ``readout_start``
   * - ``spare_c53_nor2_0``
     - ``nor2_1``
     - 1403.5, 689.9
     - D input of ``u_readout.table_write_en``

Both flops found a core clock leaf, a reset leaf and a ``scan_en`` leaf with room under the fanout limit
of 8 within their reach, so no spare buffer joined a tree (review row M1). Each joins the core chain of
its nearest neighbours. The neighbour's ``Q`` drives the flop's ``SCD``, and the flop's ``Q`` takes the
first load of the old hop (neither hop had hold buffers), never after a synchronizer's first stage::

    scan: spare_c59_ff_0 (u_core_config.copy[68]) into chain 6 after u_core_status.acknowledge,
          before u_core_status.u_request_sync.sync_stage1, 0.0 um more wire; chain now 781
    scan: spare_c56_ff_0 (u_readout.readout_hold) into chain 4 after u_dispatch.c4_timestamp[0][0],
          before u_dispatch.c4_timestamp[0][5], 15.1 um more wire; chain now 782

The chains are now 781 781 781 781 782 781 781 481 481 415.

Edit and route
--------------

The edit stage refuses a start whose spares lack ``dont_touch`` and a rebuilt start whose base layers
differ from the committed table. It then only rewires: the seven spares leave their ties and lose
``dont_touch``, three pins move (the write enable's D and the two scan hops), and the cell count is
checked unchanged. The route stage destroys the wires of the 27 nets whose pins changed (20 had wires),
routes them incrementally, and checks that no cell moved. The router found no antenna violation, so no
layer change was needed, and no fill or diode was placed. Sign-off's frozen check counts 27 nets rerouted,
so the router left every other net as it was. No net into an SRAM data pin was touched.

.. image:: ../doc/images/eco2_spares.png

Masks
-----

The base-layer check compares each layer's digest of flattened geometry in the ECO's GDS with the
committed table of release 2.0 as released (doc/masks/release20_base_layers.tsv, from the clean rebuild of
commit 97fc1e0 that the run ``release20r`` signed off; the clean rebuilds of the run ``release20`` and of
main give the same 33 rows). In CI on a clean checkout of commit 6b9f1cb, the rebuilt start and the ECO's
GDS both passed::

    PASS base_layers: 9 base layers of build/flow/vaduz_hist.gds (17152639 polygons) match doc/masks/release20_base_layers.tsv
    PASS base_layers: 9 base layers of build/eco2/flow/vaduz_hist.gds (17152639 polygons) match doc/masks/release20_base_layers.tsv

The layer-by-layer comparison of the ECO's GDS with the rebuilt release (``make eco-masks``) finds nine
masks changed, Metal1 to Metal5 and Via1 to Via4, and no base layer::

    Metal1.drawing (8/0)   interconnect  5233030   5233037
    Metal2.drawing (10/0)  interconnect  3310889   3310892
    Via1.drawing (19/0)    interconnect  2308764   2308771
    Via2.drawing (29/0)    interconnect  1186996   1187011
    Metal3.drawing (30/0)  interconnect  1194356   1194444
    Via3.drawing (49/0)    interconnect  599071    599122
    Metal4.drawing (50/0)  interconnect  150147    150284
    Via4.drawing (66/0)    interconnect  376563    376594
    Metal5.drawing (67/0)  interconnect  53222     53271
    changed: 9 layers, unchanged: 9 base and 15 interconnect layers
    base layers changed: none

TopVia1 and TopMetal1, with the supply stripes, are unchanged. The check fails on a copy with one flop
moved by a site (Activ, GatPoly, Cont, pSD, NWell and prBoundary differ), on a copy with one Activ square
added, and on a missing file.

Sign-off
--------

The run ``eco2`` ran ``signoff run signoff/vaduz_hist_eco2.toml --record`` on a clean checkout of commit
6b9f1cb beside the lock, after CI had built the release and the ECO from an empty build folder there. It
took 53 minutes, with DRC on the kit's main and extra rules::

    PASS  bench        18 of 18 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  slack        39 of 39 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  crossings    10 of 10 items passed, 185 s
    PASS  clocks       28 of 28 items passed, 302 s
    PASS  frozen       8 of 8 items passed, 312 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 941 s
    PASS  lvs          10 of 10 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 3042 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=31.707 setup_slack_ns=0.90028 hold_slack_ns=0.0275 timed_endpoints=41720 ...
    SIGNOFF PASS vaduz_hist_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 27, with ports, pins, pin order, outline, placement, base layers and the clock tree kept
and only ``spare_c59_ff_0`` and ``spare_c56_ff_0`` excepted as new clock sinks. Equivalence proves the
routed netlist against the patched synthesis with the two spare flops in the registers' places.

The ECO's own checks then ran on the same build (``make eco-checks``), with the run's parasitics::

    PASS scan: 10 of 10 chains shift with their traced length (781 781 781 781 782 781 781 481 481 415 cycles)
    PASS check-lane-skew: worst spread 0.069 ns (lane b func slow) of 0.40, points +0.004 to +0.086 ns
    PASS check-clock-tree: insertion 2.146 ns of 2.70, skew 0.329 ns of 0.60, SRAM lead 0.234 to 0.234 ns (slow)
    PASS latency: worst 12.20 core cycles (13 rounded up), 13.20 (14) with a late synchronizer edge, limit 14
    PASS reset_x: 6 control outputs over 900 core cycles after the last reset release, 3 runs, outputs unknown: none
    PASS floorplan: every rule met; 52.52%, die aspect 1.6000:1, 10 chains ..., 128 tied spare flops skipped
    PASS handoff: 18 views in build/eco2/handoff
    PASS readback: the model within 0.015 ns and the hand-off SDC within 0.001 ns of the netlist at slow, typ, fast
    PASS spares (ECO): 65 clusters, 7 spares used, worst radius 349.92 um from 62 whole free clusters (limit 200, reported only)
    PASS base_layers: 9 base layers of build/eco2/flow/vaduz_hist.gds (17152639 polygons) match doc/masks/release20_base_layers.tsv

The abstract comparison failed in that run only because release 2.0's hand-off views had not been built
in that folder (``eco-checks`` alone was run, not ``make signoff``). The target now builds them when they
are missing, and in the same build it gave::

    PASS abstract against the release: outline 2479.68 x 1549.80 um and 116 pins equal   (release 2.0's LEF)
    PASS abstract against the release: outline 2479.68 x 1549.80 um and 116 pins equal   (release 1.1's pins)

Release run
-----------

Commit e2b751c records the run ``eco2`` and is release 2.1. A clean checkout of it beside the lock ran
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (run ``release21``, 48 minutes). It
built release 2.0 and the ECO, signed off both with the release bars, and ran the own checks of both
releases, both hand-offs and every fault. With the release bars, DRC runs without the kit's extra rules;
they passed in ``eco2``::

    SIGNOFF PASS vaduz_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 235 s
    PASS  drc          3 of 3 items passed, 809 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=31.707 setup_slack_ns=0.90028 hold_slack_ns=0.0275 timed_endpoints=41720 ...
    SIGNOFF PASS vaduz_hist_eco2: 31 passed; not applicable: rebuilt, levels, faults
    PASS base_layers: 9 base layers of build/flow/vaduz_hist.gds (17152639 polygons) match doc/masks/release20_base_layers.tsv
    PASS base_layers: 9 base layers of build/eco2/flow/vaduz_hist.gds (17152639 polygons) match doc/masks/release20_base_layers.tsv
    changed: 9 layers, unchanged: 9 base and 15 interconnect layers
    base layers changed: none

The own checks gave the figures of the run ``eco2`` above, both abstract comparisons passed, and the make
target ended with status 0.

Every fault of the new checks was seen: the plan on a patched netlist whose ``readout_busy`` logic
changed, the edit stage on a start with one spare released, the spare check's four bad copies, and the
base-layer check's three.

Before and after
----------------

Release 2.0's figures are from the run ``release20`` and the own checks on its build, release 2.1's from
the run ``eco2`` and the ECO's own checks. ``make timing-modes`` ran on each layout, for the ECO with
``TIMING_MODES_DB=build/eco2/flow/9_final.odb`` and the parasitics of a sign-off run of the layout groups
on the same layout (``eco2_partial`` in runs.csv, 23 passed).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 2.1
   * - cells, area, utilization
     - 31,213, 704,963 um2, 52.5%
     - the same cells in the same places
   * - setup WNS, func slow, typ, fast
     - +0.900, +1.140, +1.262 ns
     - +0.900, +1.140, +1.262 ns
   * - hold WNS, func fast (into an SRAM data pin)
     - +0.027 ns
     - +0.028 ns
   * - setup WNS, shift slow (a reset pin's recovery); hold WNS, shift fast
     - +3.356 ns; +0.088 ns
     - +3.356 ns; +0.088 ns
   * - lane capture setup at slow, lane hold at fast
     - +0.946 and +0.949 ns, +0.088 ns
     - the same
   * - ring clock setup, func slow
     - +17.333 ns
     - +17.336 ns
   * - core tree insertion, skew, SRAM lead (own check, slow)
     - 2.145, 0.328, 0.234 ns
     - 2.146, 0.329, 0.234 ns
   * - clock pin slew, worst (sign-off)
     - 61.7 ps
     - 86.2 ps, at ``spare_c56_ff_0``
   * - lane skew, worst spread
     - 0.069 ns
     - 0.069 ns
   * - stream port budget slack at slow, outputs and ``m_axis_tready``
     - +2.889 ns, +1.149 ns
     - +2.829 ns, +1.149 ns
   * - scan chains
     - 781 781 781 781 781 781 780 481 481 415
     - 781 781 781 781 782 781 781 481 481 415
   * - power on the workload, static IR drop
     - 31.69 mW, 0.168%
     - 31.71 mW, 0.168%
   * - wire length, vias (sign-off)
     - 2.152 m, 268,716
     - 2.155 m, 268,820
   * - timed endpoints, registers
     - 41,708, 6,843
     - 41,720, 6,845

The hold hop adds one ``nor2`` in front of ``table_write_en``, and the copy's and the hold's multiplexers
sit on paths of their own, so no worst path changed. The stream outputs read 60 ps less budget slack at
slow because the hand-off SDC refers each port to the register nearest its domain's mean arrival, and the
two new core sinks moved that choice to another register (``u_stream_out.buffer_entry[11][29]`` before).
The netlist's arrivals at the pins are the same to 0.1 ps.

What failed on the way
----------------------

* The first plan found every SRAM's tied ``A_BM`` and ``B_BM`` pins changed, because both netlists tie them
  with tie cells and the Liberty function reader gave a tie cell's output a single bit. Tie cells now give
  constants in both netlists.
* ``scan_out[9]`` compared unequal, since the patched netlist is taken before scan is stitched. Scan
  outputs are left out of the output comparison, as sign-off's equivalence leaves them out.
* The second flop's splice looked for a hop after the first spare flop, whose output the DEF does not
  yet hold. Hops next to a spare in use are skipped.

Noticed and left
----------------

* Clock pin slew rose from 61.7 ps to 86.2 ps, at ``spare_c56_ff_0``. Its leaf, the nearest core clock
  leaf with room, drives it from further away than its own sinks. The limit is 150 ps.
* The worst distance from a site to a whole free cluster is now 349.9 um. Clusters c53, c56 and c59
  are partly used and still hold free cells, which the radius does not count.
* The route stage stops on an antenna violation instead of mending it by a layer change, and the stages
  have no hold or slew repair with spare buffers. ECO 2 needed none of them, so neither was built.
* The bench cannot see the cycle in which the hold is taken (section Sources).
