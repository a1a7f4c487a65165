Trial synthesis and the pixel count
===================================

The first synthesis ran on the full RTL at commit b92f500 with ``PIXELS`` = 64, and the placement
stage followed at once, so that the placed count could decide the pixel count. We then repeated both
at 56 and 72 pixels in scratch checkouts, with the tie-cell change below already in.

Cell counts
-----------

Buffers and inverters are counted apart. Placed counts include scan flops, the port buffers, the
fanout trees of scan_en and the synchronized resets, and the buffers of design repair, but no clock
tree yet.

======== ============ ================= ============ ================= ===========
PIXELS   synthesized  without buf/inv   placed       without buf/inv   utilization
======== ============ ================= ============ ================= ===========
56       22,423       17,374            28,536       17,639            54.0%
64       23,745       18,501            30,437       18,799            54.3%
72       24,628       19,242            31,781       19,573            54.0%
======== ============ ================= ============ ================= ===========

At 64 pixels the placed design is 563 cells short of the planned 31,000, against 2,464 short at 56
and 781 over at 72, so we keep the planned 64 pixels and eight banks. The clock trees and hold repair
will add to every count alike.

Tie cells
---------

The first placement at 64 pixels had 32,183 cells, of which 2,049 were tie cells: design repair gave
each of the 2,048 tied SRAM pins (BIST inputs, byte masks, port A data) its own tie cell, and the
byte-mask constant reached the macros through a buffer tree built for high-fanout nets. The tie cells
are now shared by up to eight nearby pins of one macro and kept from repair, which gives 300 tie
cells and no buffered constant.

========================== ============ ============
placement at 64 pixels     b92f500      bdb265f
========================== ============ ============
placed cells               32,183       30,437
tie cells                  2,049        300
buffers                    8,106        8,109
func setup WNS (ns)        +0.845       +0.785
func hold WNS (ns)         -0.274       -0.280
========================== ============ ============

Timing is at the slow corner with estimated wires and ideal clocks. The hold misses are into the
SRAMs' write data and are left to the clock tree stage.

Not tried
---------

Removing the synthesis buffers before global placement gave 30,066 cells but lost 0.39 ns of setup
slack (+0.399 ns), so it was not kept.
