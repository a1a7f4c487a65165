Global route
============

We ran the global route on the clock tree stage of the current RTL, with the router's derates of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 to TopMetal1, and signals from Metal2 to TopMetal1. Neither run
reached the detailed router, because both left overflow.

First run
---------

The clock tree stage was rerun first with the shift-mode reset delays taken back. Shift is clean again
(setup +2.31 ns, hold +0.10 ns at the fast corner), func setup is +0.88 ns at the slow corner, and the
stage holds 32,002 cells. Core insertion is 2.48 ns with 0.33 ns of skew, the SRAM pins 0.25 ns ahead.

The global route then overflowed on a fifth of the die::

    [INFO GRT-9038] Overflow: 91524 tracks on 42522 gcell edges, 6428 edges short of tracks.
    [WARNING GRT-9012] 20% of the die asks for more than detailed routing can fill, up to 208% near (72.0, 691.2) um.

Metal2 carried 53,008 of the 95,117 tracks of overflow. Binned by 100 um, the overflow lay in the west half
of the spine (x 700 to 1,300 um, y 400 to 1,000 um), where the window table and the west channel mouths
sit, and in the die margin beside each macro column, where bank nets (``u_word``, ``written_data_newer``)
and the ``scan_en`` tree run upright past the macros. The placement picture showed the logic packed at the
target density of 0.55 in the west of the spine, with the south-east of the spine empty.

Placement had judged congestion without the router's layer settings, so it saw room everywhere and made
none. A trial at a density of 0.40 moved the hot spot east and left 21% of the die over capacity. Giving
placement the router's layers and derates and the routability-driven mode cut it to 9% on the placed
design, so the flow now sources the same layer file in placement and routing.

Second run
----------

With the routability-driven placement the clock tree came out shallower and the setup margin smaller. The
global route found setup at -0.41 ns and hold at -0.06 ns on its routes, and repair brought both back
with 68 buffers and 792 hold buffers. Overflow fell to a third but is still there::

    [INFO GRT-9038] Overflow: 33278 tracks on 20019 gcell edges, 766 edges short of tracks.
    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 155% near (2361.6, 547.2) um.

Metal2 still carries half of it (17,767 tracks). The west spine edge next to the macro pairs and both die
margins beside the macro columns remain over capacity. The stage stops there, so the detailed route, the
GDS and the extracted timing were not run.

Results
-------

Figures from ``make cts`` (``reports/cts_clocks.rpt``, ``reports/cts_slack.rpt``, placement estimates)
and ``flow/groute.tcl`` (global routes):

================================ ============ ============
figure                           first run    second run
================================ ============ ============
cells after the clock tree       32,002       31,924
core insertion, slow (ns)        2.48         2.07
core skew with SRAMs, slow (ns)  0.33         0.34
SRAM lead, slow (ns)             0.25         0.28
func setup WNS, slow, tree (ns)  +0.88        +0.47
setup WNS on global routes (ns)  -2.41        -0.41
after repair, setup / hold (ns)  +0.47 / 0.10 +0.81 / 0.10
overflow (tracks)                91,524       33,278
die over capacity                20%          10%
cells after the global route     not counted  32,784
================================ ============ ============

What failed or was not checked
------------------------------

- Both runs overflow, so no detailed route, fill, antenna check, GDS, extraction or sign-off timing was
  run on this design.
- Repair on the first run's routes added 1,859 hold buffers against 323 failing ends. Its figures are
  from congested routes with detours and are not a guide to the routed design.
- Antenna repair found 241 violations on the second run's routes. Whether its diodes cleared them was not
  checked, since the routes will change.
- The upright overflow beside the macro columns comes from nets that run between channels past the
  macros. Where those nets start and end was not traced.
