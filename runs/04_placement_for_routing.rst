Placement for routing
=====================

The global route of the routability-driven placement still overflowed by 33,278 tracks. We traced the
congested edges back to the nets that crossed them and found three faults in the placement stage, not a
shortage of routing layers. With the three fixed, the global route ends one track short on one gcell edge,
and detailed routing has not been started.

Cells in the gaps between pair backs
------------------------------------

Most of the remaining overflow lay over the macro columns at the 20 um gap between the two pairs of each
column, horizontal in the gap and upright over the macros beside it. The two rows in each gap held about
350 cells each, most of them ``fanout`` and ``load_slew`` buffers from design repair and upper levels of
the ``scan_en`` and reset trees, for example::

    fanout38515 (2184.0,601.0) in=scan_en_tree0_2_net loads at y 328, 340

Each of these nets runs from the gap to a channel across a macro, where only Metal5 and TopMetal1 are free.
Placement now puts a blockage over each gap, found as the space under 40 um between two macros of one
column, and removes it before the database is written, so the clock tree stage still places the trunk
there.

High-fanout tree groups
-----------------------

With the gaps empty, the excess moved to upright edges in the spine, and ``scan_en`` tree nets took about
2.4 tracks on every congested edge there. The sinks were grouped along bands of a fixed height, but the two
sorts were nested the wrong way round, so the groups followed x alone. The leaf nets were tall strips:

============================= ============= =============
net kind                      bands         halving
============================= ============= =============
``scan_en`` leaf nets (um)    12 x 395      35 x 31
reset tree leaf nets (um)     8 x 112       31 x 31
repair buffers after placing  5,059         2,052
============================= ============= =============

The tree now halves each set across its longer side until a group holds eight sinks or fewer, so a group
covers a compact patch at any density.

Scan order
----------

The remaining edges lay in the west die margin beside the west macros, carrying bank nets such as
``g_bank[1].u_bank.written_data_newer[14]``. Their loads were scan inputs in the other channel, because the
stitching had the same nested sort and ordered each domain by x. The chains hopped between channel 0 and
channel 1 about 500 um past the macros. The band now leads the order. The chains keep their lengths (778,
777, 481 and 408 flops) and the scan shift check passes on all ten.

A lower density
---------------

Before the tree fix we tried a placement density of 0.40 against 0.55. The excess over adjusted capacity
rose from 24,910 to 74,863 tracks, because the spread logic made the table and dispatch wires longer, so
the density stays at 0.55.

Results
-------

The first three columns come from a global route alone on the clock tree database (8 threads), the last
two from ``make groute``. The excess is counted against the adjusted capacity:

=============================== ========== ========== ========== ========== ==========
figure                          gaps       trees      scan order flow stage derate 0.10
=============================== ========== ========== ========== ========== ==========
excess (tracks)                 24,910     401        3          3          2
gcell edges over                15,886     316        2          2          1
global route run time (s)       21         2.5        0.45       2.2        2.2
setup WNS, slow, routes (ns)    not timed  not timed  not timed  +0.84      +0.86
hold WNS, fast, routes (ns)     not timed  not timed  not timed  -0.04      -0.05
after repair, setup / hold (ns)                                  0.84/0.10  0.86/0.10
hold buffers added                                               521        625
=============================== ========== ========== ========== ========== ==========

The last column is the stage as kept, with Metal2 derated by 0.65, Metal3 by 0.5 and Metal4 to TopMetal1 by
0.10. After the clock tree the core insertion is 1.93 ns with 0.30 ns of skew at the slow corner, the SRAM
pins lead the register mean by 0.24 ns, and func setup WNS is +0.60 ns. The global route database holds
30,087 standard cells and the eight macros.

The last edge
-------------

One upright edge at (1000.8, 662.4) um keeps one or two tracks over its adjusted capacity of 5 or 6::

    comment: capacity:5 usage:7 congestion:2
    bbox = (1000.8000, 662.4000) - (1008.0000, 669.6000) on Layer -

It lies under a TopMetal1 VSS stripe, whose stacked vias to the Metal1 rails close Metal2 to Metal5 over
4 um of the 7.2 um gcell, beside the ``buf_16`` root of a window table clock gate, and it is crossed by
300 um long nets of the table's read mux. Derates of 0.55 to 0.65 on Metal2 and 0.05 to 0.15 above left
it over by one or two tracks. The router reports free tracks on it, but the stage stops on any excess.

What failed or was not checked
------------------------------

- Detailed routing, fill, the antenna check, the GDS, extraction and sign-off timing were not run, because
  the global route is not yet free of overflow.
- Signals on Metal1 were not tried in the flow. Metal1 runs horizontally with a rail on every row and
  the cells' pins under it, and the last edge is upright, so it would add no capacity there.
- Antenna repair put diodes on 10 nets found on the global routes. They were not checked after routing.
