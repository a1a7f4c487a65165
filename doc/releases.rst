===================
Vaduz-HIST releases
===================

Vaduz-HIST goes to chip integration as numbered releases of the hard block ``vaduz_hist`` and, from release 5.0, of its 80-pixel derivative ``vaduz_hist_80``. Each release is one commit of this repository, and a clean checkout of that commit builds it. A release counts as signed off when ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout gives SIGNOFF PASS with sign-off's release bars. What each release changes for the SoC is given in *Vaduz-HIST integration notes*, and the report lines of each run are in its run record.

Release history
===============

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - Release
     - Commit
     - What it holds
     - Signed off by
   * - 1.0
     - 69000ad
     - the block as specified
     - run ``release``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, SIGNOFF PASS
   * - 1.1
     - 8f7c0b2
     - ECO 1: ``saturated_pixels`` in status bits 199:193, as a functional ECO on release 1.0's routed database
     - run ``release11``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, SIGNOFF PASS for ``vaduz_hist`` (30 passed) and ``vaduz_hist_eco1`` (31 passed)
   * - 2.0
     - 97fc1e0
     - release 1.1's function in the RTL, placed and routed again with spare cells for metal-only fixes, with release 1.1's outline and pins
     - run ``release20r``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, SIGNOFF PASS (30 passed, lock and record included). Its figures were recorded by the run ``release20`` (``--record``, main and extra DRC rules) on commit 3aa8e06, whose layout inputs are the same.
   * - 2.1
     - e2b751c
     - ECO 2: ``window_hold`` in configuration bit 68, as a metal-only ECO on release 2.0's routed database. Seven spares are used, no cell is added, removed, moved or resized, and the base layers are release 2.0's.
     - run ``release21``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, SIGNOFF PASS for ``vaduz_hist`` (30 passed) and ``vaduz_hist_eco2`` (31 passed), lock and record included, and every own check. Its figures were recorded by the run ``eco2`` (``--record``, main and extra DRC rules) on commit 6b9f1cb, whose sources and layout inputs are the same.
   * - 3.0
     - 6e9845c
     - power recovery: release 2.1's function as a new base with 167 clock gates, 18.55 mW on the workload against the goal of 28.5 mW, with release 2.1's outline and pins
     - run ``release30``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, SIGNOFF PASS with lock and record, and every own check. Its figures were recorded by the run ``rec30`` (``--record``, main and extra DRC rules) on commit c41aa61, whose layout inputs are the same.
   * - 4.0
     - a701404
     - 133 MHz grade: release 3.0's function with the readout's clock gates narrowed, one layout closed at 7.5 ns and signed off as ``vaduz_hist`` (120 MHz) and ``vaduz_hist_133`` (133 MHz), with release 3.0's outline and pins
     - run ``release40``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, SIGNOFF PASS for ``vaduz_hist`` (30 passed) and ``vaduz_hist_133`` (30 passed) with lock and record, and every own check of both grades. Its figures were recorded by the run ``rec40`` (``--record``, main and extra DRC rules) on commit a81b083, whose layout inputs are the same.
   * - 5.0
     - 4446585
     - the 80-pixel derivative ``vaduz_hist_80`` (120 MHz, 120 pins, outline locked) with its hand-off views, abstract reference and base-layer table, beside release 4.0's 64-pixel block, unchanged at both grades
     - run ``release50b``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, both layouts built side by side, SIGNOFF PASS for ``vaduz_hist``, ``vaduz_hist_133`` and ``vaduz_hist_80`` (30 passed each) with lock and record, and every own check of both sizes. The derivative's figures were recorded by the run ``pass80f`` (``--record``, main and extra DRC rules) on commit dfbe740, and the 64-pixel block's by ``rec40``; the layouts are the same.

   * - 6.0
     - 9954dc0
     - the scan enable timed in the flow: a new base of ``vaduz_hist``, ``vaduz_hist_133`` and ``vaduz_hist_80`` with ``capture`` mode signed off, and the STIL scan description, routed-netlist scan shift, capture SDC and bench assertions that were to be release 5.1. The RTL, constraints, floorplan, pins, outline, power grid, clock-tree structure, spare clusters and scan order are release 5.0's, and the LEF's outline and pins equal release 5.0's.
     - run ``release60``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, both layouts built side by side, SIGNOFF PASS for all three levels in ``func``, ``shift`` and ``capture`` with lock and record, and every own check of both sizes. The figures were recorded by the run ``rec60`` (``--record``) on commit 8944cba, whose layout inputs are the same.
   * - 7.0
     - e6b4627
     - binning power: a new base of ``vaduz_hist``, ``vaduz_hist_133`` and ``vaduz_hist_80`` with the readout's idle registers behind four clock gates on ``readout_active``. A binning window takes 21.9, 21.9 and 22.2 mW against release 6.0's 24.0, 24.3 and 24.5 mW, a readout window 15.7, 17.0 and 16.1 mW, and the whole workload 14.99, 16.04 and 15.48 mW. The outline, pins, floorplan, power grid, spare clusters and scan rules are release 6.0's, and the LEF's outline and pins equal release 6.0's.
     - run ``release70``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, both layouts built side by side, SIGNOFF PASS for all three levels in ``func``, ``shift`` and ``capture`` with lock and record, and every own check of both sizes. The figures were recorded by the run ``rec70`` (``--record``) on commit c0b179c.
   * - 7.1
     - 7a8b415
     - three design faults of release 7.0 mended in the RTL, the specification and the model, with every level laid out again: a fine window keeps a return spread over several slots (rule a also tracks on the window's sum), a ring reset never loads the defaults into a configuration copy, and no reset clears a register that another domain may still load from. A readout window takes 15.8, 17.0 and 16.3 mW (release 7.0: 15.7, 17.0 and 16.1), a binning window is unchanged within 0.1 mW, and the outline, pins, floorplan, power grid, spare clusters and scan rules are release 7.0's.
     - run ``release71``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, both layouts built side by side. SIGNOFF PASS for all three levels in ``func``, ``shift`` and ``capture`` with lock and record, and every own check of both sizes. The figures were recorded by the run ``rec71`` (``--record``) on commit 601083d.
   * - 7.2
     - aaf709c
     - a design fault of release 7.1 mended in the RTL, the specification and the model, with every level laid out again: a fine window that holds part of a return, cut by a window or phase boundary, keeps it (rule a also judges such a window on its sum with the coarse bin at its occupied end). A readout window takes 15.8, 17.0 and 16.3 mW and a binning window 21.9, 21.9 and 22.2 mW, each within 0.06 mW of release 7.1's. TopMetal1 is no longer derated in global routing, and the outline, pins, floorplan, power grid, spare clusters and scan rules are release 7.1's.
     - run ``release72``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, both layouts built side by side. SIGNOFF PASS for all three levels in ``func``, ``shift`` and ``capture`` with lock and record, and every own check of both sizes. The figures were recorded by the run ``rec72`` (``--record``) on commit 170fa67.
   * - 7.3
     - b75e87e
     - two design faults of release 7.2's peak finder mended in the RTL, the specification and the model, with every level laid out again: a return with an empty slot just inside a search phase's end is found, and one count at a searching window's end no longer ends the search (the part test takes the coarse bin just outside the window, and rule b keeps a window on its sum with its own coarse bin). A readout window takes 15.9, 17.0 and 16.3 mW and a binning window 21.8, 21.8 and 22.1 mW, and the outline, pins, floorplan, power grid, spare clusters, routing settings and scan rules are release 7.2's.
     - run ``release73``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, both layouts built side by side. SIGNOFF PASS for all three levels in ``func``, ``shift`` and ``capture`` with lock and record, and every own check of both sizes. The figures were recorded by the run ``rec73`` (``--record``) on commit 37c19d1, whose layout inputs are the same.
   * - 7.4
     - 66ddc30
     - two design faults of release 7.3's peak finder mended in the RTL, the specification and the model, with every level laid out again: a return that a phase boundary cuts is found with both slots at the boundary empty, and when two other coarse bins outrank the rest that a window leaves (a window holds part of a return when its span lies in one half of it, the rest bin is judged whatever its rank, and rule b ranks the window's own bin with its sum counted in it). The gather, window table read and stream output gates get hand-built trees. A readout window takes 15.8, 16.8 and 15.9 mW and a binning window 21.9, 21.9 and 22.0 mW, and the outline, pins, floorplan, power grid, spare clusters and scan rules are release 7.3's.
     - run ``release74``: ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, both layouts built side by side. SIGNOFF PASS for all three levels in ``func``, ``shift`` and ``capture`` with lock and record, and every own check of both sizes. The figures were recorded by the run ``rec74`` (``--record``) on commit 3f18814, whose layout inputs are the same.

Release 5.1 (capture mode and the scan view) was not made, because ``capture`` missed setup on release 5.0's 64-pixel layout, which it was to keep. Its content is in release 6.0.

The run records are *Release 1.0*, *ECO 1: saturated pixel count*, *Release 2.0: new base with spare cells*, *ECO 2: window hold, metal-only*, *Release 3.0: power recovery*, *Release 4.0: 133 MHz grade*, *Derivative vaduz_hist_80: trial and first pass*, *Release 5.0: the 80-pixel derivative released*, *Release 5.1 work: capture mode on release 5.0's layouts*, *Release 6.0: the scan enable timed in the flow*, *Release 7.0: binning power*, *Release 7.0: release run*, *Release 7.1: the peak finder's tracking and the reset crossings*, *Release 7.1: release run*, *Release 7.2: a return that a window holds in part*, *Release 7.2: release run*, *Release 7.3: the part test of the peak finder, mended*, *Release 7.3: release run*, *Release 7.4: a part held in either half of a window* and *Release 7.4: release run*.

Release 7.0
-----------

Release 4.0 left the readout's sequencer, issue registers, gather spine, beat stage and peak finder on the free clock, because they work in nearly every cycle of a readout and their gated trees of release 3.0 cost more there than they saved. They were clocked while the block binned too, so a binning window rose from 21.5 mW in release 3.0 to 24.0 mW in release 6.0 at 120 MHz. Release 7.0 is a new base of all three levels that gates them again, with trees built for their load.

* The readout's registers that hold outside a readout sit behind four gates whose enable is ``readout_active`` itself: ``u_issue_gate`` (issue registers, side pipeline, table write enable and write count), ``u_spine_gate`` (gather spine and beat stage), ``u_sort_gate`` (word sort, ``scan_word``, ``track_last`` and the saturated count) and ``u_peak_gate`` (fine and coarse running maxima). They hold 286 flops at 64 pixels and 290 at 80. The sequencer, credit count, done control and window hold stay on the free clock.
* The tree stage builds the four gated trees by hand. Each gate is moved to the middle of its flops, with one buf_8 beside it driving leaves of about eight flops.
* Slews are repaired with a 20% margin on the global routes instead of at placement, and hold is repaired there up to 0.13 ns.
* The SRAM lead chain is sized by every mix of trim cells, with and without its last buffer. At 64 pixels each bank's U stage gate takes its clock through one more buf_2, so the SRAM read into the U stage gains that delay, and the lead aims at 0.40 ns.
* ``make power-phases`` holds each level's binning, readout and whole-workload power to its limits and fails above them (fault ``power_window_raised``). It writes a power table per instance for each window and lists the readout's registers by group. ``make power-tree`` estimates both windows at the tree stage.

The outline, pins and their order, floorplan, macro places, power grid, lane front ends, scan rules, spare clusters and the scan waveform are release 6.0's. Release 7.0 closes the binning power that release 6.0 left open: 21.9 mW at 120 MHz against 24.0 mW, with the readout window at 15.7 mW against 15.8 mW (power-phases on the build of run ``rec70``). Release 3.0's 21.5 mW is not the aim, because part of the rise since then came from release 4.0's added cells and larger SRAM lead.

Release 6.0
-----------

Release 6.0 closed ``capture`` setup on the 64-pixel layout. The tree stage's setup repair, which sizes every cell for slack and area, had taken the untimed ``scan_en`` tree down to buf_1. The repair stages now time ``capture`` and aim ``scan_en`` at 6.2 ns, and the route stage fails under +0.3 ns of capture slack. On the ``scan_en`` paths capture setup at the slow corner went from -1.964 to +3.539 ns (run ``rec60``).

It also carries release 5.1's content on the new base: the ``capture`` mode with its crossing entries and hand-off SDC, the STIL scan description from each routed netlist with the new waveform (pulse at 35 to 39 ns, inputs at 0 ns, strobe at 30 ns) and an n-vector ``load_unload``, the routed-netlist scan shift, the bench's bind module assertions, and the ECO plan's capture timing of ``scan_en`` leaves.

Building a release
==================

Main builds and signs off release 7.4: the 64-pixel block at both grades, as ``vaduz_hist`` and ``vaduz_hist_133``, and the derivative ``vaduz_hist_80``. Earlier releases are rebuilt from their own commits, and a checkout of each builds and signs off that release with ``make signoff``:

* release 7.4 from main, or from commit 66ddc30; ``make DESIGN=vaduz_hist_80 signoff`` builds and signs off the derivative alone,
* release 7.3 from commit b75e87e,
* release 7.2 from commit aaf709c,
* release 7.1 from commit 7a8b415,
* release 7.0 from commit e6b4627,
* release 6.0 from commit 9954dc0,
* release 5.0 from commit 4446585,
* release 4.0 from commit a701404,
* release 3.0 from commit 6e9845c,
* release 2.0 from commit 97fc1e0,
* release 2.1 from commit e2b751c, where release 2.0 is built first and ECO 2 is then made on its routed database,
* releases 1.0 and 1.1 from commits 69000ad and 8f7c0b2.

A later release of either size is held to its abstract in doc/abstracts/ and to its base-layer table in doc/masks/.

Spare cells
===========

Release 2.0 was placed and routed with 65 clusters of 17 spare cells, marked below, so that a later fix can change the metal and via masks alone.

.. image:: images/spares.png

Releases 3.0 and 4.0 were each placed again with clusters of the same mix and the same 200 um coverage, and their base layers are held in the tables doc/masks/release30_base_layers.tsv and doc/masks/release40_base_layers.tsv. The derivative was placed with 89 clusters of the same mix, every site within 190.7 um of one (doc/spare_clusters_80.csv), and its base layers are held in doc/masks/vaduz_hist_80_release50_base_layers.tsv. Release 6.0 keeps both placements and clusters, but its repair re-sized cells, so its base layers are held in doc/masks/release60_base_layers.tsv and doc/masks/vaduz_hist_80_release60_base_layers.tsv. Release 7.0 keeps the same clusters on new layouts, and its base layers are held in doc/masks/release70_base_layers.tsv and doc/masks/vaduz_hist_80_release70_base_layers.tsv. Release 7.1 keeps them again on new layouts, and its base layers are held in doc/masks/release71_base_layers.tsv and doc/masks/vaduz_hist_80_release71_base_layers.tsv, which main's ECO stages read. The ECO stages do not yet take the derivative.

Release 2.1 was such a fix. The window hold in configuration bit 68 is built from seven of the spares, marked below on the layout without its metal, and only metal and via masks change (Metal1 to Metal5 and Via1 to Via4).

.. image:: images/eco2_spares.png

After ECO 2 the worst distance from a site to a whole free cluster is 349.9 um, against the 200 um that release 2.0 was built to. The partly used clusters still hold free cells.

Metal-only ECO stages
=====================

The stages that made release 2.1 stay for the next metal-only fix. A fix is made on the routed database of the release whose base masks it must fit, as a clean checkout rebuilds it. That release's base-layer table must be committed in doc/masks first. It holds a digest of every base layer of the release's GDS and is written with ``make base-layers-table`` from a clean rebuild whose sign-off figures equal those of the release run.

We run a fix as follows:

#. The RTL change, with the bench change that tests it, is written as patches in eco/. The patches are applied to a copy of the sources, the model writes the cases again, and the copy is synthesized with the release's settings.
#. The plan stage (``scripts/eco_spares.py``) compares the release's routed netlist with the patched one and finds the registers that changed. It maps each cone onto the masters that the clusters hold, and picks the nearest free spares from the cluster table, the clock, reset and ``scan_en`` leaves with room, and the scan hops. It then times each target on the release's routed database at 8.333 and 7.5 ns (``flow/eco_slack.tcl``), into and out of the register, less 1.25 ps/um of wire to its farthest spare, and stops when the margin is negative at either grade.
#. The edit stage (``flow/eco_edit.tcl``) refuses a start whose base layers differ from the release's table or whose spares lack ``dont_touch``. It then only rewires. No cell is added, removed, moved or resized, and dead gates stay in place.
#. The route stage (``flow/eco_route.tcl``) removes the wires of the nets whose pins changed and routes those nets alone. It places no diode or fill, and it stops with an error when a cell has been added, removed or moved, or when a net breaks the antenna rule.
#. The GDS stage merges the GDS and draws the spares in use.

``make eco`` runs these stages in order. The ECO's GDS must then match the release's base-layer table on every base layer, and the masks that changed are listed layer by layer against the rebuilt release. The fix is signed off at both grades on the same GDS, with a configuration of its own for each, whose [frozen] table keeps ports, pins, pin order, outline, placement, base layers and the clock tree. The run record *ECO 2: window hold, metal-only* shows a whole fix with its cone, spares, masks and sign-off.

The stages do not yet mend an antenna violation by a layer change, and they repair neither hold nor slew with spare buffers. ECO 2 needed none of these.
