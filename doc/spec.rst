========================
Vaduz-HIST specification
========================

Vaduz-HIST is the range-prior histogram engine of the lidar receiver. It bins the photon returns of a 64-pixel SPAD column into one histogram per pixel. Two TDC lanes deliver up to one event each per lane cycle at 100 MHz. The core runs at 120 MHz, or at 133 MHz in the faster grade, maps each timestamp to one of the pixel's 128 bin slots and increments a 16-bit saturating bin in one of eight two-port SRAM banks. When a frame (one angular step of the mirror) ends, the core streams every pixel's bins to the point-cloud DSP, finds the peaks, writes the next frame's fine windows and clears the bins.

Returns move little from one frame to the next, so each pixel keeps 64 fine slots around last frame's peaks and 64 coarse bins over the whole range. The fine slots are shared by up to two windows of 16 to 48 bins of 312.5 ps (the timestamp unit). A coarse bin is 64 timestamp units wide, and the 64 coarse bins cover the 1.28 us range.

The block is one flat level, ``vaduz_hist``, in IHP SG13G2 with eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros. The size parameter is ``PIXELS``, planned at 64 and allowed from 48 to 80 in steps of 8 after trial synthesis. ``BANKS`` is ``PIXELS``/8, and each bank holds eight pixels. Lane A carries pixels 0 to ``PIXELS``/2-1 and lane B the rest. Each lane sends a local pixel index, and lane B's global pixel is its local index plus ``PIXELS``/2.

A second level, ``vaduz_hist_80``, is the same RTL at ``PIXELS`` = 80 for an 80-pixel column, with ten macros, its own outline and the 120 MHz grade alone. Its sizes, bank map and budgets are given in section 80-pixel derivative. Everything else in this specification holds for both levels, and a figure given for 64 pixels belongs to ``vaduz_hist``.

Ports, the lane word, the ring register map and the stream format are given in *Vaduz-HIST interface*. The 64-pixel outline below was fixed at RTL freeze from the routed area, and the derivative's is fixed at its own freeze by the same rule. The timing and clock budgets are the plan's estimates, and the measured figures are in the run records.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Unit
     - Clock
     - Contents
   * - ``vh_lane_capture`` (x2)
     - lane
     - 21 capture flops at the pins, parity and format checks, lane error counters
   * - ``vh_link_checker`` (x2)
     - lane
     - walking-victim link test on all 21 bits, sticky flag per bit
   * - ``vh_lane_fifo`` (x2)
     - lane, core
     - 16 x 19-bit asynchronous FIFO in flops, Gray pointers, flushed by either side's reset
   * - ``vh_window_table``
     - core
     - one 32-bit entry per pixel in flops, two registered read ports, one write port
   * - ``vh_dispatch``
     - core
     - slot map per lane, bank steering, a 4-entry conflict queue per bank (``vh_bank_queue``)
   * - ``vh_bank`` (x ``BANKS``)
     - core
     - read issue, registered read, forward, increment and write, readout read and clear
   * - ``vh_bank_sram`` (x ``BANKS``)
     - core
     - SRAM wrapper with BIST pins tied off, ``*_DLY`` tied high and ``*_BM`` all ones
   * - ``vh_frame_ctrl``
     - core
     - lane states, shot markers, frame close, in-flight count, readout start, clear sweep, ``readout_busy``
   * - ``vh_readout``
     - core
     - pixel sequencer, gather pipeline, peak finder, window writer and its hold, descriptor, saturated pixel count
   * - ``vh_stream_out``
     - core
     - AXI4-Stream output stage with a 16-beat skid buffer that returns credits to the readout
   * - ``vh_ring``
     - ring
     - 200-bit ring segment, configuration shadow, status snapshot
   * - ``vh_cdc_*``, ``vh_sync2``, ``vh_reset_sync``, ``vh_clock_gate``
     -
     - wrappers of crossings, synchronizers, reset synchronizers and clock gates (``sg13g2_slgcp_1``)

Lane words and frames
=====================

Word checks
-----------

The capture stage sorts every word it captures. A word with valid low is idle and ignored. A valid word with bad parity is dropped and counted in ``parity_errors``. A valid event word (marker bit low) whose pixel field is ``PIXELS``/2 or more is dropped and counted in ``format_errors``. The pixel field of a shot marker is not checked. Every other valid word is written into the FIFO as {marker, timestamp[11:0], pixel[5:0]}, or dropped and counted in ``overflow_drops`` when the FIFO is full.

Nothing is written and nothing is counted while the lane's copy of its ``link_test`` bit is set, or while either side of the FIFO is in reset. The core side counts as in reset until its clear sweep has ended. The lane counters are 8 bits wide, saturate, and are cleared only by the lane's own reset.

Shot markers
------------

A valid word with the marker bit set closes one laser shot. The TDC sends it after the last return of that shot, once the range has closed, so the marker updates no bin. Its timestamp field carries the shot's index within the frame, from 0 to ``shots_per_frame``-1 (a setting of 0 acts as 1). Both TDC halves see every shot, so each lane carries every marker.

Lane states
-----------

Frame control keeps one state per lane on the core side.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Entered when
     - Popping
   * - OFF
     - the lane is not enabled in the active settings, the core's copy of its ``link_test`` is set, or the lane is in reset as seen by the core
     - popped and discarded whenever the lane side is out of reset, so the FIFO never keeps stale words
   * - RESYNC
     - the lane leaves OFF, and every enabled lane when the clear sweep ends
     - popped and discarded, and a closing marker (index ``shots_per_frame``-1) moves the lane to CLOSED
   * - OPEN
     - a CLOSED lane at the end of a readout
     - events go to dispatch, markers follow the rules below
   * - CLOSED
     - a marker closes the lane, or ``close_wait`` expires
     - not popped, because the next words belong to the next frame

In OPEN each lane keeps the index L of the last marker it popped in this frame. The expected index e is 0 when no marker has been seen, else L+1. A marker with index i is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Marker
     - Action
     - ``framing_errors``
   * - i = ``shots_per_frame``-1 and i >= e
     - popped, lane CLOSED
     - +1 if i > e
   * - i >= e, not closing
     - popped, L = i
     - +1 if i > e
   * - i < e
     - not popped, lane CLOSED (the closing marker was lost, and this marker is the next frame's)
     - +1

Frame states
------------

The frame runs through RUN, CLOSING, DRAIN and READOUT.

* RUN moves to CLOSING when a lane enters CLOSED by a marker, from OPEN or from RESYNC. The timer is loaded with ``close_wait`` core cycles.
* CLOSING moves to DRAIN when no lane is OPEN. If the timer expires first, the frame moves to DRAIN anyway, ``short_frames`` counts, and the lanes still OPEN become CLOSED without popping.
* Entering DRAIN is the frame close. ``readout_busy`` rises, and every lane's last-seen index is cleared, after a timeout as well.
* DRAIN moves to READOUT when the in-flight count is zero. The count covers events popped and not yet written to a bank.
* READOUT ends when the last beat has been accepted and the last pixel's new window entry has been written (in a held readout, in the cycle in which it would have been written), at most 12 cycles after that beat. Ending it at the beat alone would let a popped event read pixel ``PIXELS``-1's entry before the readout rewrites it. The active settings are then taken from the core's copy of the configuration, CLOSED lanes become OPEN, ``frame_seq`` steps (4 bits) and ``readout_busy`` falls.

An OFF or RESYNC lane never counts as closed. It neither starts CLOSING nor holds it, so a frame closes only when an enabled lane has closed on a marker. RESYNC lanes keep popping through DRAIN and READOUT and may reach CLOSED there. While no lane is enabled in the active settings, the active settings follow the core's copy every cycle, so a lane can be enabled without a readout.

The active settings are every core field of the configuration except the two ``link_test`` bits and ``window_hold``: the lane enables, ``wcfg0``, ``wcfg1``, ``shots_per_frame``, ``close_wait``, ``track_min`` and ``acquire_min``. They are taken from the core's copy when a readout ends, when the clear sweep ends, and every cycle while no lane is enabled. The ``link_test`` bits act as soon as each copy changes, and ``window_hold`` is taken when a readout starts (section Window hold).

Slots and banks
===============

Window k covers the timestamps [start_k, start_k + 16 wcode_k), where wcode 0 means the window is off. With W0 = 16 wcode0 and W1 = 16 wcode1, the slot of timestamp ts is:

* ts - start0 when ts lies in window 0,
* W0 + ts - start1 when it lies in window 1 and not in window 0,
* 64 + ts[11:6] otherwise.

Every event updates exactly one bin, so a coarse bin counts only the returns outside both windows. Fine slots from W0+W1 to 63 are unused and stay zero. The readout writes wcode0 = ``wcfg0`` and wcode1 = min(``wcfg1``, 4 - ``wcfg0``), so wcode0 + wcode1 never exceeds 4 and the fine slots never reach the coarse ones.

Global pixel p lives in bank p mod ``BANKS`` at row p div ``BANKS`` (0 to 7). The word address is {row[2:0], slot[6:1]}, and slot[0] selects bits 15:0 (0) or 31:16 (1). For example, pixel 37 with eight banks is bank 5, row 4, and its slot 70 is bits 15:0 of word 291. Port A only reads and port B only writes whole words.

Update pipeline
===============

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Stage
     - Work
   * - L0
     - capture
     - pins into the capture flops (lane clock)
   * - L1
     - FIFO write
     - entry written, write pointer Gray code registered
   * - X1, X2
     - synchronizer
     - Gray pointer into the core domain
   * - X3, X4
     - receiver
     - two more flops on the pointer
   * - C3
     - FIFO read
     - entry registered out of the FIFO
   * - C4
     - window read
     - pixel's table entry registered, both lanes
   * - C5
     - slot map
     - compares and subtraction, bank, address and half registered
   * - C6
     - bank queue
     - event enters its bank's queue, which is bypassed when empty
   * - C7
     - R
     - ``A_ADDR`` sampled by the SRAM
   * - C8
     - D
     - ``A_DOUT`` registered beside the macro pins, forward address compares registered
   * - C9
     - U
     - forward select, saturating increment, half merge, port B write at the end of the cycle

The receiver flops follow the pointer's synchronizer and not the reset's, so a lane reset closes the read side before the cleared pointer arrives. The same two flops follow the configuration update toggle (see Crossings).

Each queue holds four entries and takes up to two events and issues one per cycle. When an event's queue lacks room, dispatch holds C3 to C5 and the pops of both lanes together. The two lanes never address the same word, because ``PIXELS``/2 is four times ``BANKS``. Lane A's pixels lie in rows 0 to 3 and lane B's in rows 4 to 7.

An event read at edge t writes at edge t+2. The next two events to the same word read stale data, and the second reads during the write, which the macro leaves undefined. U therefore takes the word from the two previous writes when their addresses match, the newer first (WD1, WA1 newer, WD2, WA2 older), and from ``A_DOUT`` otherwise. The address compares are made in D, so U holds only a 3:1 word mux, the increment and the half merge. A bin stops at 0xFFFF.

Readout
=======

Pixels go out in order 0 to ``PIXELS``-1. Pixel p comes from bank p mod ``BANKS``, so successive pixels read different banks and overlap without a gap. Each pixel gives 65 beats, a descriptor followed by its 64 words. The descriptor carries the windows the frame was binned with, which is the table entry before the readout rewrites it. Port B writes zero to each word two cycles after it is read, and the pixel's new table entry is written after its last beat unless the readout is held (section Window hold). The beat and descriptor layouts are in *Vaduz-HIST interface*, section Stream.

In the 64-pixel floorplan the gather from a bank's ``A_DOUT`` registers to the stream pins runs up to about 3.4 mm (bank 0 to the north-east corner). It has a register stage at each channel mouth and about every 800 um after, four or five in all. The readout issues a read only against a credit, and the output stage returns one credit for every beat that leaves. Its 16-beat skid buffer covers the round trip of about 14 beats, so ``m_axis_tready`` never reaches the sequencer within a cycle.

The readout borrows the window table's read port A, which is free because no event is in flight during a readout. After a core reset the table holds no windows.

Peak finder
-----------

The peak finder sees every bin of the pixel as it passes. Ties always go to the lower slot.

* F0 is the highest bin in slots [0, W0) of the current entry and o0 its slot (none when W0 = 0).
* F1 is the highest bin in slots [W0, W0+W1) and o1 its slot less W0 (none when W1 = 0).
* S0 is the sum of the bins in slots [0, W0), saturated at 65,535, and p0 and q0 are the first and last of those slots whose bin is not zero. S1, p1 and q1 are the same for slots [W0, W0+W1), less W0.
* The centre offset of window 0 is u0 = o0 when F0 >= ``track_min``, and otherwise the middle of its occupied span, u0 = ceil((p0 + q0) / 2). u1 is the same for window 1.
* C1 and C2 are the two highest coarse bins (slots 64 to 127), with bin indices c1 and c2 from 0 to 63, c1 different from c2 and C1 >= C2.
* C(k) is coarse bin k, and sums with a coarse bin are taken in 17 bits, without saturation.
* Window 0 holds part of a return when its occupied span lies wholly in one half of the window (q0 < W0/2 or p0 >= W0/2), the slot r0 just outside that half lies in [0, 4096), and its coarse bin e0 = r0[11:6] has C(e0) < ``acquire_min`` <= S0 + C(e0), whatever the rank of e0. r0 is start0 + W0 when p0 >= W0/2 and start0 - 1 when q0 < W0/2. e0 is where the rest of a return that leaves the window on that side lies. A rest that reaches ``acquire_min`` alone is left to rule b. Window 1 is judged the same way with S1, p1, q1, start1 and W1.

The new widths come from the active settings at readout start: W0n = 16 ``wcfg0`` and W1n = 16 min(``wcfg1``, 4 - ``wcfg0``). A window searching a coarse bin steps through nph(W) = ceil(64/W) phases (4 for W = 16, 2 for 32 and 48). We write clamp(x, W) for min(max(x, 0), 4096 - W), and range(c) for [64c, 64c + 64).

Next window 0 is off when W0n = 0. Otherwise the first rule that applies sets it:

a. Track: W0 is not 0, and at least one of these holds: F0 >= ``track_min``, S0 is at least ``acquire_min`` and not 0, or window 0 holds part of a return. The start is clamp(start0 + u0 - W0n/2, W0n) and the phase 0.
b. Keep: W0 is not 0, and for b0 = start0[11:6] the sum S0 + C(b0) reaches ``acquire_min`` and b0 ranks among the two highest coarse bins with S0 counted in it (b0 is c1 or c2, or S0 + C(b0) > C2). The phase is (phase0 + 1) mod nph(W0n), the start is clamp(64 b0 + phase W0n, W0n), and window 0 takes coarse bin k0 = b0.
c. Acquire: C1 >= ``acquire_min``. The phase is 0, the start clamp(64 c1, W0n), and window 0 takes k0 = c1.
d. Off.

Next window 1 is off when W1n = 0. N0 is the span [s0n, s0n + W0n) of the next window 0, empty when that window is off. k0 is none unless window 0 used rule b or c. The first rule that applies sets it:

a. Track: W1 is not 0, the centre start1 + u1 does not lie in N0, and at least one of these holds: F1 >= ``track_min``, S1 is at least ``acquire_min`` and not 0, or window 1 holds part of a return. The start is clamp(start1 + u1 - W1n/2, W1n) and the phase 0.
b. Keep: W1 is not 0, for b1 = start1[11:6] the sum S1 + C(b1) reaches ``acquire_min`` and b1 is c1 or c2 or S1 + C(b1) > C2, b1 is not k0, and range(b1) does not overlap N0. The phase is (phase1 + 1) mod nph(W1n) and the start clamp(64 b1 + phase W1n, W1n).
c. Acquire: the first of c1 and c2 whose bin is at least ``acquire_min``, that is not k0 and whose range does not overlap N0. The phase is 0 and the start clamp(64 c, W1n).
d. Off.

An off window is written as start 0, wcode 0 and phase 0, and an on window with wcode = Wn/16. Rule b keeps a searching window on its coarse bin while that bin, with what the window holds counted in it, stays among the two highest and reaches ``acquire_min``, so two similar targets cannot trade windows every frame and a phase that holds part of a return does not end the search. Take a steady return of up to W/2 slots with at least ``acquire_min`` counts a frame, which lies in one coarse bin that stays among the two highest when what a window holds of the return is counted in that bin. It is inside a fine window within nph(W) + 1 frames when it lies inside one search phase, with one count of up to three anywhere else in its bin. It is inside within nph(W) + 2 frames when a phase boundary cuts it, whatever slots of it are empty, those on both sides of the boundary included. A phase whose occupied span lies in the half next to the boundary tracks the part it holds when the rest bin alone is below ``acquire_min``, and the centre then moves far enough that the next frame holds the return whole. Otherwise rule b steps to the next phase, which holds the rest. No rule can save that frame in every case: one count at a window's end beside a return elsewhere in its bin that alone reaches ``acquire_min`` gives the window the same sum and rest bin as the first slot of a return that continues past that end. Rule a holds a return once a window has found it. A window that holds a steady return of at least ``acquire_min`` counts a frame whole tracks it in every later frame, because its S stays at or above ``acquire_min`` while the coarse bins no longer see the return. The window centres on its highest slot when that slot reaches ``track_min``, which keeps a return of up to W/2 slots whole inside, and otherwise on the span of its nonzero bins, which keeps a return of up to W slots whole inside (window 1 only while its centre lies outside N0).

A window whose span crosses the middle of the window is not judged as holding part of a return, so that stray counts at both edges of a searching window do not hold it in place.

Note that a target in the coarse bin next to window 0 gets no window 1 while window 0 reaches into that bin, because rule c refuses any coarse bin that overlaps N0. With W0n = 48 and a target at offset 56 of bin a, window 0 settles at [64a + 32, 64a + 80), and a second target in bin a+1 stays in the coarse bins.

Saturated pixels
----------------

The readout counts the pixels of each frame that had at least one slot at 65,535 when streamed. The receiver's exposure control reads the count from the ring, so that it can lower the laser power or shorten the gate when returns pile up, without parsing the stream.

* Each word is compared with 65,535 in both halves as it leaves the gather, descriptors excluded. A flag holds the result for the pixel in flight.
* A counter is cleared at readout start and steps at each pixel's last word if the pixel had a slot at 65,535, fine or coarse. The count runs from 0 to ``PIXELS``, which the 7-bit field holds at every allowed size.
* The count loads ``saturated_pixels`` (status bits 199:193) on the edge on which ``readout_done`` ends the readout, which is the edge on which frame control steps ``frame_seq``. The field holds through the next frame's readout.
* The core status snapshot carries both fields, so a ring capture never shows a new ``frame_seq`` with the old count. The core status crossing is 36 bits wide.
* A core reset clears the flag, the counter and the field, so after a reset during a readout the field reads 0.

Release 1.0 has no count. Its core status crossing is 29 bits wide, and its status bits 199:193 read zero. The count first came in release 1.1, as a functional ECO on release 1.0's layout.

Window hold
-----------

The receiver's calibration parks the mirror on a target at a known range, and during a burst of interference the peaks can pull the fine windows away from the returns that matter. In both cases the SoC keeps every pixel's windows as they are by setting ``window_hold`` (configuration bit 68).

A readout that starts while the core's copy of ``window_hold`` is 1 streams and clears every pixel as usual but writes no window entry. The next frame is therefore binned with the same windows, and its descriptors repeat them. The entries also keep their width codes and phases, so new width codes reach the table only in the first readout that is not held. The readout's length and ``readout_busy`` are the same as without the hold.

* The register ``readout_hold`` in ``vh_readout`` loads the core's copy on the edge that ends the cycle in which ``readout_start`` is high. The value that the copy holds in that cycle is used for the whole readout.
* ``readout_hold`` gates the D input of the ``table_write_en`` register (``d8_valid`` and not ``readout_hold``), not its output, so the enables of the table's clock gates keep their paths. The outcome is the same, because ``readout_hold`` loads only at a readout's start, after the previous readout's last write and before this readout's first ``d8_valid``.
* ``readout_start`` is high for one cycle, at least one cycle after the edge at which frame control enters DRAIN and ``readout_busy`` rises. A hold that reaches the core's copy while a frame is binned or drained, up to the edge that begins the ``readout_start`` cycle, applies to that frame's readout. One that reaches the copy later applies from the next readout. This differs from the other fields, which take effect when a readout ends.

A core reset returns the window table to its reset entries (no windows) and the core's copy and ``readout_hold`` to 0. The copy then reloads the shadow as every field does (section Configuration copies), so a hold that the SoC left set keeps the table without windows until it is cleared. A ring reset returns the shadow's bit to 0, and the core's copy keeps its value until the next update, as for every field. Lane resets do not touch the hold.

In releases up to 2.0 bit 68 is reserved. It reads back as written and has no effect.

Throughput and latency
======================

Each lane delivers at most one word per lane cycle (100 M words/s). The core can pop one word per lane per core cycle (120 M/s, or 133 M/s in the faster grade), and the margin of 20% (33%) drains the bank queues after conflicts. With every event of both lanes on one bank, the pair enters once every two core cycles and the FIFOs fill, which the workload's random pixels do not do.

With ``m_axis_tready`` high a readout gives 65 beats per pixel with no idle cycle between pixels, 4,160 cycles at 64 pixels. The specification's limit is 65.6 cycles per pixel from the frame-closing marker at the pins to the last beat, which is 4,198 cycles (35.0 us, or 31.5 us at 7.5 ns) at 64 pixels. The frame close, the drain, the table read and the gather fill must therefore fit in 38 cycles at 64 pixels and in 29 at 48 pixels. These budgets, like the limit, hold under the condition of *Vaduz-HIST interface*, section Pixel count: no word ahead of the closing markers and no event queued at the close. The frame close takes about 11 of these when the FIFO holds nothing ahead of the marker (*Vaduz-HIST interface*, section Obligations of the SoC). The derivative's figures are in section 80-pixel derivative.

Capture to commit runs from the lane edge that captures an event at the pins to the core edge that writes its bin. Absent bank conflicts:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Core cycles at 8.333 ns
     - at 7.5 ns
   * - capture to FIFO write, one lane cycle
     - 1.2
     - 1.33
   * - FIFO write to the first synchronizer edge, asynchronous phase and one missed edge
     - up to 2
     - up to 2
   * - second synchronizer flop, two receiver flops, FIFO read, window read, slot map, queue, R, D, U write
     - 10
     - 10
   * - total
     - 13.2
     - 13.33

The specification's limit is 14 core cycles, which leaves 0.8 cycles at 120 MHz and 0.67 at 133 MHz. One more register stage anywhere on this path would break the limit at 133 MHz, so the path keeps its stage count at both grades. The bench sees no commit, so the latency script measures this figure at both periods.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Clock
     - Period (func, shift)
     - Source
   * - ``core_clk``
     - 8.333 ns (7.5 ns in the 133 MHz grade), 40 ns
     - west pin
   * - ``lane_a_clk``, ``lane_b_clk``
     - 10 ns, 40 ns
     - north pins, forwarded by the TDC array's two halves, asynchronous to the core and to each other
   * - ``ring_clk``
     - 40 ns, 40 ns
     - west pin, asynchronous

The uncertainties for hold and setup are 0.05 and 0.25 ns on the core clock, 0.05 and 0.30 ns on the lane clocks and 0.05 and 1.0 ns on the ring clock, in both modes.

Each domain has its own reset pin (``core_rst_n``, ``lane_a_rst_n``, ``lane_b_rst_n``, ``ring_rst_n``). A reset is asserted asynchronously and released through a reset synchronizer in its own domain, at the second rising clock edge that samples the pin high. Another domain's reset reaches a unit only through a local synchronizer, as a synchronous flush and a push or pop gate, never as an asynchronous clear.

* Core reset clears frame control, the window table, dispatch, the banks' pipelines, the readout, the stream stage and the core counters. ``readout_busy`` is high from the assertion. When the reset is released the clear sweep writes zero to every word of every bank (512 cycles, banks in parallel), and the core's copy of the configuration is loaded from the ring's shadow once. The core reset ends when the sweep ends. ``readout_busy`` falls then, the active settings are taken from the core's copy, and every enabled lane enters RESYNC.
* A lane reset clears the lane's capture stage, link checker, error counters, its copy of ``link_test`` and the FIFO's write pointer, but not the FIFO's entries. The core sees the lane as not ready, holds the read pointer at zero and treats the lane as OFF. When the reset ends the lane's copy is loaded from the shadow once, and the core moves the lane to RESYNC if it is enabled and not in a link test.
* Ring reset clears the ring's shift register and its copies of the status, holds ``ring_out`` low and ignores the strobes. The shadow takes its defaults on the first ring edge after the release (section Configuration copies). The receivers keep their copies of the configuration, so binning and readout go on unchanged.

No port accepts a transfer while the logic behind it is in reset. The lanes write nothing into a FIFO while either side of it is in reset or the sweep runs. The stream holds ``m_axis_tvalid`` low in core reset. The ring ignores its strobes in ring reset.

Configuration copies
--------------------

The ring holds the shadow steady between updates and flips an update toggle on each ``ring_update``. Each receiver (core, lane A, lane B) passes the toggle through a synchronizer and two receiver flops, and loads its copy from the shadow when the delayed toggle changes.

The ring reset never changes the shadow while a receiver may load it. The shadow has no asynchronous reset. It keeps its value through the ring reset and takes its defaults on the first ring edge after the release, the edge on which the strobes start to act (an update on that edge wins, and a capture on it reads the defaults). The ring's ``config_open`` level is low from the reset's assertion to that edge. Each receiver takes it through a synchronizer without the extra flops, blocks loads while it is low and lets its toggle copy follow the delayed toggle without a load, so the copies keep their values. An update already on its way when the reset comes therefore loads the update or nothing, and the toggle change that the reset causes arrives two edges after loads are blocked. Loads resume as soon as the receiver sees ``config_open`` high. The first load then comes at least two receiver edges after ``config_open`` was first sampled high, when the shadow's defaults have settled, and the toggle of an update made on that ring edge arrives two edges after loads resume, so that update is kept even when the route or the synchronizer of ``config_open`` is one edge slower than the toggle's. A receiver leaving its own reset realigns its toggle copy and loads the shadow once, after ``config_open`` is seen high when the ring is in reset. The copies then equal the shadow whatever number of updates came before, and their reset values are the shadow's defaults.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Method
   * - FIFO write pointer
     - lane to core
     - Gray code, synchronizer and two receiver flops (``vh_cdc_gray``)
   * - FIFO read pointer
     - core to lane
     - Gray code, synchronizer (``vh_cdc_gray``)
   * - FIFO entries
     - lane to core
     - held data, read only behind the delayed write pointer
   * - core ready, read closed, lane ready, write open
     - core to lane, lane to core
     - level through ``vh_sync2``
   * - configuration
     - ring to core and lanes
     - held shadow, update toggle through ``vh_sync2`` and two receiver flops (``vh_cdc_config``)
   * - configuration open (ring reset)
     - ring to core and lanes
     - level through ``vh_sync2``
   * - status
     - core and lanes to ring
     - snapshot on a toggle handshake (``vh_cdc_status``)
   * - reset pins
     - pin to own domain
     - asynchronous assertion, synchronized release (``vh_reset_sync``)

Every crossing gets ``set_max_delay -ignore_clock_latency`` of 7.0 ns with ``set_false_path -hold``, and no clock groups are declared. Because 7.0 ns is shorter than every receiving period at both grades, a reset and a toggle or pointer launched at one edge reach the receiver's synchronizers at most one receiver edge apart, and the synchronizer can add one more. The two receiver flops cover both, so the synchronized reset always acts first.

A reset clears no register while another domain may still load from it. A register that another domain samples either has no reset and changes only while the other side's gate is closed, or is cleared by its own domain's reset only behind a gate on the other side that closes first:

* FIFO entries have no reset. The core loads an entry only once its delayed copy of the write pointer shows it, so a lane reset leaves every entry that the core may still load whole, and a word popped in the cycles before the core sees the reset is a word written before it.
* The FIFO write pointer clears with the lane reset, but the core sees the lane not ready two edges before the cleared pointer arrives.
* The FIFO read pointer has no reset. It returns to zero only while the core's read side is closed and the core has seen the lane's ``write_open`` low, which the lane drops as soon as it sees the core not ready or enters its own reset. The lane therefore never compares a jumping read pointer while it writes or counts. ``read_closed`` tells the lane that the flush is done.
* The configuration shadow has no asynchronous reset (section Configuration copies).
* The status snapshots have no reset. The ring copies a snapshot only after the source has acknowledged a request, which it does on the same gated edge that loads the snapshot, so a source reset leaves the last snapshot whole and a copy across the reset takes it. The source's reset values reach the ring with the first snapshot after the release. A source reset also clears the acknowledge, while the ring may still copy on an acknowledge that it took in before the reset, at most three ring edges (120 ns) after the assertion. The source therefore answers no request in the 15 source edges after its reset ends (a 4-bit count behind its own clock gate), so its first new snapshot loads at least 18 source edges, 135 ns at 7.5 ns, after the assertion. The first snapshot after a release still reaches the ring within 8 ring cycles.

Every register without a reset is loaded before any other domain reads it, so its value at power-up is never seen.

Modes and scan
==============

The modes are ``func``, ``shift`` (scan shift, every clock at 25 MHz from its own pin) and, from release 5.1, ``capture`` (a capture cycle at 25 MHz with ``scan_en`` low and ``test_mode`` high). Every flop is a scan flop, and the chains follow the clock domains without lockup latches. The core chains come first, then lane A, lane B and the ring. The 64-pixel block has the ten chains below. The derivative has nine core chains and twelve in all (section 80-pixel derivative).

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``core_clk``
     - core logic, at most 800 flops each (780 or 781 in release 2.0's routed design)
   * - 7
     - ``lane_a_clk``
     - lane A capture, checker, counters and FIFO write side
   * - 8
     - ``lane_b_clk``
     - lane B capture, checker, counters and FIFO write side
   * - 9
     - ``ring_clk``
     - ring segment, shadow and snapshots

The flops are swapped after the floorplan and the chains stitched by location after global placement, so the RTL ties ``scan_out`` low and leaves ``scan_in`` unread. ``scan_en`` drives the SCE pin of every clock gate. ``test_mode`` bypasses the reset synchronizers and, together with ``scan_en``, holds the SRAMs' MEN low so that the macros stay idle during shift.

In ``capture`` the clocks run at 40 ns from their own pins as in ``shift``. ``test_mode`` is held high, so the reset pins act directly on their flops, while the clock gates and the SRAM enables follow the function because both take ``scan_en``, which is low. ``scan_en`` feeds all four domains, so it is timed like a reset pin: no input delay, a 7.0 ns bound without clock latency and no hold check. The tester changes it only while every clock is stopped for at least one 40 ns period. A capture pulses one clock domain at a time, because the domains stay asynchronous.

At-speed capture on the functional clocks (launch on capture with ``test_mode`` high) needs no mode of its own. ``test_mode`` is used in two RTL lines only:

* ``vh_reset_sync``: ``assign rst_out_n = test_mode ? rst_in_n : release_stage2;``
* ``vh_bank_sram``: ``assign shift_hold = test_mode & scan_en;``, which clears both port enables of the macro.

With every reset pin held high the first gives a constant high reset, as the released synchronizers give in ``func``, and with ``scan_en`` low the second is zero, as in ``func``. Every other path is the same logic in both, so an at-speed capture times as ``func`` at the grade's core period.

Scan description timing
-----------------------

The scan description has one 40 ns waveform table for ``shift`` and ``capture``. Every clock pulses high from 35 to 39 ns. The scan, control, reset and lane data inputs change at 0 ns, and the outputs are strobed at 30 ns. A pulse therefore takes the inputs of its own vector, and a strobe sees the state left by the pulse of the vector before. No input changes at a clock edge, because a pattern generator may order equal times either way.

The scan and control budgets (input delay 0 to 16 ns, output delay up to 16 ns) count from the mean register clock arrival of the port's clock, not from the pin. Measured from the pin edge of the previous pulse, an input must change no earlier than the slow corner's mean arrival and no later than 16 ns plus the fast corner's. A strobe must come no earlier than 24 ns plus the slow corner's mean arrival, and before the next pulse. The lane data are timed at the pin and must change 1.75 to 8.25 ns after their lane clock edge. The reset pins and ``scan_en`` have a 7.0 ns bound in place of a budget, so they change at least 7.0 ns before the pulse.

With the pulse at 35 ns the previous pin edge lies at -5 ns. Inputs changing at 0 ns then fall 5 ns after the edge, in the middle of the lane window, and the strobe at 30 ns comes 35 ns after it. The pulse of 4 ns is well above the scan flops' minimum pulse width at the tree's clock slews. The mean register arrivals of the release 6.0 layouts (route stage reports of run ``rec60``) give these windows, measured from the pin edge:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - 64 px slow
     - 64 px fast
     - 80 px slow
     - 80 px fast
     - inputs (both sizes)
     - strobe from
   * - ``core_clk`` (registers)
     - 2.133 ns
     - 0.932 ns
     - 2.168 ns
     - 0.950 ns
     - 2.168 to 16.932 ns
     - 26.168 ns
   * - ``lane_a_clk``
     - 1.154 ns
     - 0.497 ns
     - 1.159 ns
     - 0.504 ns
     - 1.159 to 16.497 ns
     - 25.159 ns
   * - ``lane_b_clk``
     - 1.128 ns
     - 0.486 ns
     - 1.074 ns
     - 0.463 ns
     - 1.128 to 16.463 ns
     - 25.128 ns
   * - ``ring_clk``
     - 1.136 ns
     - 0.500 ns
     - 1.082 ns
     - 0.482 ns
     - 1.136 to 16.482 ns
     - 25.136 ns

The input change at 5 ns keeps at least 2.8 ns from either end, and the strobe at 35 ns at least 8.8 ns from its earliest time. Because the pulse follows the strobe, Shift vector k applies ``scan_in`` bit k and strobes ``scan_out`` bit k before its own pulse. ``load_unload`` therefore has n Shift vectors for a chain of n cells, with no data vector before them and no pulse after them. A chain shorter than the others of its clock takes its padding at the start of its data. ``make scan-description`` reads the route stage's clock reports at both corners, checks every rule for every clock, writes the arrivals and windows into the waveform table, and writes nothing when a rule fails.

Floorplan
=========

The outline is set by area. For the 64-pixel block the RTL was frozen at commit babe8f8, and the routed design of commit 1f3b333 on the plan's trial outline had 684,290 um2 of standard cells. Each macro is 685.49 x 219.77 um (0.1507 mm2), so the eight macros take 1.205 mm2. At 52% utilization, counting cells and macros over the core, the core must be 1.889 / 0.52 = 3.634 mm2. The die, not the core, is 1.6:1. The core sits inside a margin of 52 sites (24.96 um) on the west and east and 7 rows (26.46 um) on the south and north, so that the cells' pins stay on the routing tracks. Solving for whole sites and rows gives a core of 5,062 sites by 396 rows, which is 2,429.76 x 1,496.88 um, in a die of 2,479.68 x 1,549.80 um (1.6000:1, 3.843 mm2). The routed design on this outline has 29,419 cells at 51.9%.

The macros stand in two columns flush with the west and east core edges, in R0 and MX, so that their Metal4 supply pins run upright and their signal pins face the channels.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - macro pair (MX macro below with pins up, 130 um channel, R0 macro above with pins down)
     - 2 x 219.77 + 130 = 569.5 um high
   * - column of two pairs with their backs 20 um apart
     - 2 x 569.5 + 20 = 1,159 um from the core's south edge
   * - north strip above the columns
     - 1,496.88 - 1,159 = 338 um
   * - spine between the columns
     - 2,429.76 - 2 x 685.49 = 1,058.8 um wide

The west column holds banks 0 to 3 and the east column banks 4 to 7, bottom up. Each channel holds both banks' pipelines, and the ``A_DOUT`` registers sit within 50 um of the macro pins. The bank queues sit at the channel mouths facing the spine. The spine holds dispatch and the window table in its upper part and the readout gather in its lower part.

The north strip holds the lane front ends under their pins, lane A near x = W/4 (about 620 um) and lane B near 3W/4 (about 1,860 um), with the FIFOs' read sides toward the spine. ``core_clk`` enters on the west edge at the 20 um gap between the west pairs, about 605 um above the die's south edge. The other west pins (resets, ring and scan) sit on the north strip's west edge, and the stream pins and the output stage on its east edge.

The floorplan script places macros, regions and pins by query from the bank count. At six banks one column holds two pairs and the other one pair. At ten banks the fifth pair stands at the south of the spine, because a column of three pairs (1,749 um) is taller than the core.

Spare cells
-----------

The layout carries clusters of spare cells, so that a later fix can be made in the metal and via masks alone. Each cluster holds 17 cells in two rows, 37.44 um wide and 7.56 um high (272 um2).

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Cells
     - Master
     - Use
   * - ``ff_0``, ``ff_1``
     - ``sg13g2_sdfrbpq_1``
     - the design's scan flop with reset
   * - ``aoi22_0``
     - ``sg13g2_a22oi_1``
     - and-or logic, and with the two inverters a 2:1 multiplexer
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - gates
   * - ``aoi21_0``, ``oai21_0``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - gates
   * - ``xnor2_0``
     - ``sg13g2_xnor2_1``
     - compares and parity
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - inverters
   * - ``buf_0``, ``buf_1``, ``clkbuf_0``
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - a reset, ``scan_en`` or clock leaf for a spare flop; the ``buf_8`` can drive a clock leaf of eight flops
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - the cluster's own constants

We replaced the plan's 2:1 multiplexer with an and-or-invert gate and its XOR with an XNOR, because synthesis maps these far more often. Release 2.0's netlist holds 5,714 ``a22oi_1`` against 20 ``mux2_1`` and 444 ``xnor2_1`` against 171 ``xor2_1``, and ECO 1's cones held 35 and-or-invert gates and no multiplexer. A spare flop that goes into use needs a clock leaf, a reset leaf and a ``scan_en`` leaf with room under the fanout limit of 8, and all three trees are built full, so each cluster has three buffers.

Every input is tied on the cluster's own tie cells: ``RESET_B`` high, ``CLK`` and ``SCE`` low, and the other inputs alternately low and high in their order along the rows, so that neighbouring pins of one net do not draw Metal2 jogs. Every output is open. Cells are named ``spare_<cluster>_<cell>``, and the tie nets ``spare_<cluster>_tie_high`` and ``spare_<cluster>_tie_low``. Gates, buffers, tie cells and tie nets are ``dont_touch``. The flops stay free until the clock trees are built, because a ``dont_touch`` flop stops the tree builder, and are marked then. Spares are on no scan chain and are no clock sinks.

The clusters are placed FIRM in the placement stage, after the scan stitch and the tie sharing and before the incremental placement, so that neither script sees them. Each area gets its own lattice of cluster centres: the north strip (338 um high, three rows), the spine (1,163 um high, eight rows) and each of the four channels (one row). Rows run from an area's bottom edge to its top edge no more than 178 um apart, and centres in a row from its left edge to its right edge, alternate rows on the midpoints. A site between two rows dy apart, with centres s apart, is then within (s/2 + dy)/2 of a centre. The lattice radius of 178 um leaves room for the cells of a cluster, whose farthest cell centre lies about 20 um from its centre. A cluster that would touch a lane capture region (within 50 um of the core's top edge and 40 um beside the lane's outermost pin) is replaced by one on each side of it, and one that would touch the core clock trunk's band moves above or below it. The rows between pair backs get no cluster.

This gives 65 clusters, 1,105 cells and 17,690 um2, and every standard-cell site of the spine, the channels and the north strip lies within 200 um (Manhattan) of every cell of a cluster, 195.5 um at worst. A spare gate at that distance adds about 0.25 ns of wire (1.25 ps/um at the slow corner), before the delay of the cone it builds, which was 0.7 to 0.9 ns for ECO 2.

At the 133 MHz grade that budget is tight in the channels, where the SRAM read sets the slack. Routed setup slack of release 4.0 at 7.5 ns, func mode, slow corner, by the region of the endpoint's nearest cluster (``flow/report_endpoints.tcl`` on sign-off's extraction):

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Region
     - Endpoints
     - Worst slack (ns)
     - Under 0.9 ns
     - Left after 0.25 ns of wire
   * - north strip
     - 4,952
     - 0.935
     - 0
     - 0.685
   * - spine
     - 12,626
     - 0.372
     - 10
     - 0.122
   * - channels
     - 3,758
     - 0.293
     - 247
     - 0.043

Every endpoint under 0.9 ns in the channels is an SRAM read into a bank word register, which a fix in the bank pipeline would not touch. At 8.333 ns each figure is 0.833 ns larger. A fix whose cone ends on a register of the spine or the channels may therefore meet 120 MHz and miss 133 MHz, so the ECO plan times each target at both grades before it edits and stops on a negative margin (``flow/eco_slack.tcl``), and the fix is signed off at both grades on one GDS. The flow writes the table of clusters with their areas, corners and cells, and the project keeps it as doc/spare_clusters.csv, so that a fix finds its spares by query.

Clock tree
==========

The core tree is a scripted trunk of large buffers from the west pin through the gap between the west pairs to the die centre, about 1.4 mm, with the tree builder below its taps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Budget at the slow corner
   * - port and input buffer
     - 0.10 ns
   * - trunk
     - 0.70 ns
   * - distribution
     - 1.00 ns
   * - clock gate
     - 0.25 ns
   * - leaf
     - 0.30 ns
   * - insertion
     - 2.35 ns, against the specification's 2.7 ns

Skew must stay within 0.6 ns over all core sinks, the SRAM clock pins included. The SRAM clock pins run ahead of the register mean, which gives the SRAM read room and means that hold into the macros (about 1.0 ns at the slow corner) needs fewer buffers. Skew less lead has been 0.07 to 0.12 ns in every release, so a lead above about 0.5 ns would break the skew limit. The lead window and the number of SRAMs are settings of each level, and the tree stage and the clock tree check both read them.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 14 34

   * - Layout
     - SRAMs
     - Lead window
     - Aimed at
     - Reason
   * - 64 pixels (``vaduz_hist``, ``vaduz_hist_133``)
     - 8
     - 0.35 to 0.45 ns
     - 0.40 ns (release 6.0: 0.44 ns)
     - at 7.5 ns the SRAM read lives on the lead (section Timing budgets), and from release 7.0 the U stage takes its clock one buf_2 later
   * - 80 pixels (``vaduz_hist_80``)
     - 10
     - 0.2 to 0.35 ns
     - about 0.30 ns
     - 120 MHz alone, where the read has 0.80 ns before the lead, and a smaller lead keeps the larger die's skew within 0.6 ns

The tree stage aims the lead on placement estimates and sizes the chain of buffers ahead of the SRAM tap by every mix of buf_2, buf_4, buf_8 and buf_16, with and without its last buffer. Sign-off has read the routed lead 0.003 to 0.04 ns under the estimate with two buffers, and about 0.03 ns further under with three.

From release 7.0 the readout's gated trees leave the register tree about 0.04 ns faster at the banks than at the register mean, so a lead within its window no longer gave the 7.5 ns read +0.25 ns (+0.244 ns at a lead of 0.436 ns). On the 64-pixel layout each bank's U stage gate, which clocks the word register that takes ``A_DOUT``, therefore takes its clock through one more buf_2 (0.14 ns at the slow corner). The U stage then sets the latest register arrival, and the lead aims at 0.40 ns to keep the core skew within 0.6 ns. The U stage's paths into port B pay the delay and keep more than the read. The derivative takes no such buffer.

The four gates on ``readout_active``, the peak finder's window gate, the gather's pair and group gates, the window table's two read gates and the stream output gate get trees built for their load. Each gate is moved to the middle of its flops, drives one buf_8 beside it (two where it has more than eight leaves), and that drives leaf buffers of about eight flops, a buf_2 where the leaf's flops span up to 80 um in x plus y, a buf_4 up to 300 um and a buf_8 beyond, because a gather pair's flops can spread over 700 um. The tree builder's own trees for them ran three levels of buf_16 from beside the common enable, and cost more in a readout than the free clock had. The gather's gates, read port A and the stream output gate are open through most of a readout, and read port B whenever lane B's stage 3 holds an event. Behind read port A the tree builder's eight buf_16 took 6.7 uW a flop in a readout, against 1.6 to 2.0 uW for the hand-built trees (trial layouts of release 7.4).

Each lane tree is rooted at its clock pin. The 21 capture flops hang on a short branch of their own, within 0.1 ns of each other, and the rest of the lane domain on another. Most of a lane's 481 sinks are FIFO entries behind their clock gates, which arrive near 1.0 ns at the slow corner. A delay cell ahead of each capture leaf brings the capture flops to about 0.87 ns, within 0.5 ns of the domain's mean arrival as sign-off requires of port registers, and an equal delay cell on each data bit keeps the design point. Within each lane, data pin-to-D less clock pin-to-CK must spread by at most 0.4 ns at both corners and in both modes. We aim the design point between -0.2 and +0.3 ns and put equal delay cells on every data bit where the branch needs them. Hold repair also runs with the shift constraints, so it adds no uneven buffers to one bit.

Clock gating
============

Every register group that is idle in most cycles of the workload, or that holds while the block bins, sits behind a ``vh_clock_gate``, the wrapper of the kit's latch-based gate ``sg13g2_slgcp_1``. A gate drives at least 8 flops, its enable comes from registers through at most a few gates, and ``scan_en`` drives its SCE pin, so every gate is open in shift. In the synthesized netlists of release 7.4's RTL (``make synth``), 6,131 of the 64-pixel block's 6,919 flops sit behind 174 gates, and 7,072 of the derivative's 7,863 behind 200. The table gives the 64-pixel counts, and the derivative's are in section 80-pixel derivative, except for the readout's gates on ``readout_active``, which the table gives at both sizes.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Group
     - Gates
     - Flops a gate
     - Open in the cycles in which
   * - bank D stage
     - 8
     - 12
     - the bank's port A reads, or a D valid bit falls
   * - bank U stage
     - 8
     - 46
     - a D or U valid bit is set
   * - bank write history
     - 8
     - 74
     - the U stage writes port B, or the newer entry's valid falls
   * - dispatch lane (C4, C5 and held entry)
     - 2
     - 66
     - the lane has a valid event in C3, C4 or C5
   * - bank queue
     - 8
     - 44
     - C5 requests the bank or the queue holds an entry
   * - readout gather pair
     - 4
     - 33
     - one of its two banks' read data is valid, or its own valid bit is set
   * - readout column group
     - 2
     - 33
     - one of its two pairs' valid bits or its own valid bit is set
   * - readout decision stages and table write registers
     - 1
     - 253
     - ``track_last`` or a decision stage's valid bit is set, nine cycles of each pixel's 65
   * - readout descriptor entry copies
     - 1
     - 96
     - one of the three copies of the pixel's entry loads, once each per pixel
   * - readout issue registers, side pipeline, table write enable and write count (``u_issue_gate``)
     - 1
     - 55 (80 pixels: 59)
     - ``readout_active`` is high, from the ``readout_start`` cycle through the ``readout_done`` cycle
   * - readout gather spine and beat stage (``u_spine_gate``)
     - 1
     - 72 (80 pixels: 72)
     - ``readout_active`` is high
   * - readout word sort, ``scan_word``, ``track_last`` and saturated count (``u_sort_gate``)
     - 1
     - 71 (80 pixels: 71)
     - ``readout_active`` is high
   * - readout fine and coarse running maxima and track thresholds (``u_peak_gate``)
     - 1
     - 90 (80 pixels: 90)
     - ``readout_active`` is high
   * - readout window sum, occupied span and window 0's track results (``u_window_gate``)
     - 1
     - 55 (80 pixels: 55)
     - ``sort_descriptor``, ``sort_window0`` or ``sort_window1`` is high, at most 33 of each pixel's 65 beats
   * - readout own and rest coarse bins of each window (``u_bin_gate``)
     - 1
     - 36 (80 pixels: 36)
     - ``sort_descriptor`` is high, or the sorted coarse word holds b0, b1, e0 or e1, at most 5 of each pixel's 65 beats
   * - window table read port A
     - 1
     - 32
     - lane A's C3 valid or ``readout_active``
   * - window table read port B
     - 1
     - 28
     - lane B's C3 valid
   * - window table entry
     - 64
     - 32
     - the entry is written
   * - lane FIFO entry
     - 32
     - 19
     - the entry is written
   * - stream buffer entry
     - 15
     - 34
     - the entry is written
   * - stream output register
     - 1
     - 35
     - ``m_axis_tvalid`` is high or the buffer holds a beat
   * - link checker
     - 2
     - 29
     - ``link_test`` or ``link_test_q`` is high
   * - status snapshot, source side
     - 3
     - 37 to 47
     - a request waits
   * - status snapshot, ring side
     - 3
     - 38 to 48
     - the acknowledge has arrived
   * - status answer hold (``u_hold_gate``)
     - 3
     - 4
     - the count of 15 source cycles after a source reset has not reached zero
   * - core configuration copy
     - 1
     - 69
     - the copy loads, or no load has happened since reset

The peak finder's window sum S, its flag for a sum past 65,535, the occupied span and window 0's track test, span middle, sum and the halves that hold its span sit behind ``u_window_gate``. One accumulator serves both windows: the first word of window 1 takes window 0's results into registers of their own and restarts it, and when W1 is 0 decision stage 1 reads window 0 from the accumulator. The gate opens for each descriptor, which clears the accumulator, and for each word of the two fine windows, and ``a_window_gate`` holds the enable to those cycles. Behind ``u_bin_gate``, each window's S + C(b) and its part test against e are taken as the coarse words pass, and ``a_bin_gate`` holds that enable to the descriptor and the words that hold one of the four bins.

The status answer hold's gate drives four flops, fewer than the rule's eight, because its count runs only in the 15 cycles after a source reset, and ungated it would clock twelve flops in every cycle.

A register that keeps a previous value for an edge detect or a compare opens its gate in the cycle in which its input falls, so that a valid bit or ``link_test_q`` returns to zero. Otherwise a second link test would never see ``test_start``. A register that more than one unit reads is enabled by each of them, as read port A is by lane A and by the readout. Outside its enable a gated register holds, so a pipeline register's value in idle cycles differs from release 2.1's, where it loaded every cycle. Its contents are never read then.

Not gated are the synchronizers and reset synchronizers, the lane capture flops with their short clock branch, the readout's sequencer, credit count, done control and window hold, frame control, the ring and the SRAM clock pins. The readout's issue registers, gather spine, beat stage, word sort and peak finder work in nearly every cycle of a readout but hold while the block bins. Their four gates take ``readout_active`` itself as the enable. The ``readout_start`` cycle loads them, and every one of their valid bits has fallen by the ``readout_done`` cycle, so no finer term is needed, and a finer enable would add to sign-off's mutant draw a mutant that changes only power. The sequencer, which watches for ``readout_start``, stays on the free clock. The SRAM ports already hold MEN low when idle, and the macro's Liberty gives no clock energy then. The credit count resets to 16, and a simulation in two states sees the reset of a gated register only at a gated clock edge, so the count stays on the free clock. The configuration copy keeps its hold multiplexer for the same reason.

Each gate's enable carries an assertion that names the only cycles in which it may be open, so that an enable stuck open, which changes only power, fails a bench run. The four gates on ``readout_active`` are held to the cycles from ``readout_start`` through ``readout_done`` by ``a_issue_gate``, ``a_spine_gate``, ``a_sort_gate`` and ``a_peak_gate``, and each enable held at 1 fails its assertion in the workload run at both sizes (``make assertion-faults``). So do ``a_window_gate``, ``a_bin_gate`` and the status sources' ``a_hold_gate``. The assertions ``a_port_a_idle`` and ``a_port_b_idle`` hold each bank's SRAM ports disabled when the bank is idle.

Power by phase
==============

A receiver frame bins for as long as the mirror dwells on one angular step and is read out at its end, so
the block spends most of its time binning, and the SoC budgets from the binning figure. ``make
power-phases`` runs the workload on the routed netlist and reports power at the typical corner, with
sign-off's extraction, in two windows of that run: 6.5 us of binning at the full lane rate and one whole
readout (89.2 to 95.7 us and 95.9 to 130.6 us at 120 MHz). Sign-off's power check gives the whole
workload. The report holds each level to the limits below and fails above any of them. The locked goal of
28.5 mW on the whole workload stands beside them.

.. list-table:: Power limits, mW
   :header-rows: 1

   * - Level
     - Binning window
     - Readout window
     - Whole workload
   * - ``vaduz_hist`` (120 MHz)
     - 22.5
     - 16.0
     - 15.54
   * - ``vaduz_hist_133``
     - 22.8
     - 17.2
     - 16.69
   * - ``vaduz_hist_80``
     - 23.0
     - 16.4
     - 16.04

The binning limits are release 6.0's figures (24.0, 24.3 and 24.5 mW) less 1.5 mW. In binning the
readout's registers outside a readout hold their values: bank read data reach the readout only through the
gather pairs, which mask them with the bank's read valid bit and sit behind their own gates. Only their
clock power can be saved. On release 6.0's layout each of the 319 free flops cost about 7.6 uW in a
binning window at 120 MHz, 5.2 uW in its own clock pin and 2.35 uW in its share of the tree, so gating all
but the credit count could save about 2.4 mW before the new gates' own cost. The readout limits allow
0.2 mW over release 6.0's readout window (15.8, 17.0 and 16.2 mW), because each new gate is open in every
readout cycle. The whole-workload limits are release 6.0's sign-off figures.

Gating a group on ``readout_active`` saves its binning cost B and adds its gated tree's extra cost R over
a readout. The block's power then falls whenever the time outside readouts exceeds R / B times the
readout time. At the limits that is 0.2 / 1.5 of the readout, 4.7 us beside a 34.9 us readout at
120 MHz. Measured in release 7.0 (power-phases on the build of record run ``rec70``), the binning window fell by 2.13 mW and the
readout window by 0.06 mW at 120 MHz, so R is not positive and the block's power falls
at every frame duty, one-shot frames included. The other levels give binning cuts of 2.37 mW at 133 MHz and 2.30 mW at 80 pixels, with readout windows 0.06 and 0.13 mW lower, so the same holds there.

The peak finder of releases 7.1 to 7.4 adds logic that works in a readout (section Clock gating), and release 7.4
gives the gather, window table read and stream output gates hand-built trees. Against release 6.0 (power-phases on
the build of record run ``rec74``) the binning window is 2.17, 2.39 and 2.47 mW lower at 120 MHz, 133 MHz
and 80 pixels, and the readout window 0.003, 0.19 and 0.27 mW lower. The gating therefore lowers the
block's power at every frame duty at all three levels.

Power grid and layers
=====================

The block uses Metal1 to TopMetal1. Signals route on Metal2 to TopMetal1, and Metal1 holds the rails and the cells' pins. TopMetal2 belongs to the SoC, and nothing of the block is drawn on it.

* Metal1 rails feed the standard cell rows.
* TopMetal1 stripes, 4 um wide at a 60 um pitch for each net, carry the supplies and are the block's supply pins. Their via stacks down to the rails are four cuts wide with minimum-width metal on the tracks between, so that most Metal2 to Metal5 tracks under a stripe stay free for signals.
* Metal5 stripes cross each macro's Metal4 supply pins, which stand upright because the macros are unrotated.
* A core ring on Metal5 and TopMetal1 joins the stripes.

Feed points are where the SoC's TopMetal2 straps cross our TopMetal1 stripes, assumed every 100 um. The specification's static IR drop limit of 3% applies to each rail, measured from those feed points. The SoC's grid above them takes its own share (*Vaduz-HIST integration notes*, section Power).

Timing budgets
==============

The 64-pixel block has two grades on one layout. The specification's grade runs the core at 120 MHz (8.333 ns), and the faster grade at 133 MHz (7.5 ns), with the lanes at 100 MHz and the ring and scan shift at 25 MHz in both. The constraints take the functional core period from ``CORE_PERIOD_NS`` (default 8.333 ns), which each sign-off configuration sets as a mode variable: ``vaduz_hist`` at 8.333 ns and ``vaduz_hist_133`` at 7.5 ns. The flow builds and repairs the 64-pixel layout at 7.5 ns, so the same netlist, DEF, SPEF and GDS are signed off at both. Hold, shift, the lane window and every delay in ns at the ports are the same at both grades.

The derivative has the 120 MHz grade alone. Its layout is built and signed off at 8.333 ns (``vaduz_hist_80``) with the same constraints, and its budgets are those of the 8.333 ns column below, except where section 80-pixel derivative says otherwise.

All figures are at the slow corner (1.08 V, 125 C) with OCV. The SRAM access time comes from the macro's slow Liberty model.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - Budget at 8.333 ns
     - Budget at 7.5 ns
   * - ``A_DOUT`` to register
     - 8.333 - 6.63 x 1.05 (access at 0.15 ns clock slew, 13 fF, plus 5%) - 0.32 (scan flop setup) - 0.25 (uncertainty) = 0.80 ns for wire and skew, plus the SRAM clock lead
     - 7.5 - 6.96 - 0.32 - 0.25 = -0.03 ns, so the path needs the SRAM clock lead of 0.35 to 0.45 ns
   * - U stage (register, forward mux, increment, half merge, ``B_DIN``)
     - about 3.5 ns of 8.08 ns
     - about 3.5 ns of 7.25 ns
   * - window read (64:1 mux of 28 bits at 64 pixels), slot map
     - one stage each, about 3 ns
     - one stage each, about 3 ns
   * - readout gather
     - one register stage per channel mouth and about every 800 um
     - the same; at most two more stages, because the credit round trip takes about 14 of the 16 credits
   * - stream outputs, ``readout_busy``
     - 8.333 - 3.7 - 0.25 = 4.38 ns from the mean clock arrival
     - 7.5 - 3.7 - 0.25 = 3.55 ns
   * - ``m_axis_tready`` to register
     - 8.333 - 4.2 - 0.25 - 0.32 = 3.56 ns
     - 7.5 - 4.2 - 0.25 - 0.32 = 2.73 ns
   * - ring ports
     - 40 - 16 - 1.0 = 23 ns
     - 23 ns
   * - lane capture, both modes
     - pin-to-D less pin-to-CK between about -1.6 ns (hold) and 10 - 8.25 - 0.30 - 0.32 = 1.13 ns (setup)
     - the same
   * - crossings, reset pins, scan ports in func
     - 7.0 ns maximum delay, no hold check
     - 7.0 ns, below the core period, so the bits of a Gray pointer still arrive within one period of either clock
   * - ``scan_en`` in ``capture``
     - 7.0 ns maximum delay from the pin, less the setup of the pin it reaches (0.5 ns at ``A_MEN``)
     - the same

The ``A_MEN``, ``B_MEN`` and ``B_WEN`` pins need 0.32 to 0.85 ns of setup and pay the whole SRAM clock lead, and their paths have the room. The repair stages ask the SRAM clock pins for 0.06 ns more hold than the constraints do, because sign-off's extraction has read hold into ``B_DIN`` about 0.03 ns thinner than the flow's routes. This margin stays in the flow and is never written into a view.

No repair step saw a bound on ``scan_en`` before release 6.0, because ``func`` and ``shift`` hold it constant, and the tree stage's setup repair took its fanout tree to the smallest buffers. From release 6.0 the clock tree, global route and detailed route stages time ``capture`` beside ``func`` and ``shift``. Sign-off's extraction read release 5.0's ``scan_en`` path to ``A_MEN`` 0.51 ns slower than the flow's at the slow corner (8.452 against 7.946 ns), and ``capture`` must keep 0.3 ns at sign-off, so the repair stages aim ``scan_en`` at 7.0 - 0.3 - 0.5 = 6.2 ns. The shared setup margin stays at 0.1 ns, because a larger one would make the 7.5 ns SRAM read (+0.29 ns) an endpoint that repair cannot close. The routed stage fails when ``capture`` keeps less than 0.3 ns at the slow corner on its own extraction. Like the SRAM hold margin, the 6.2 ns aim stays in the flow.

Verification
============

The top-level testbench drives only the ports. Its twelve runs read the cases written by the reference model's generator and check every beat of the stream, ``readout_busy`` against the readout, and the status fields read through the ring. The runs and the review rows they cover are listed in *Vaduz-HIST design review*.

The lanes run ends with a directed step that the generator does not write. After a core reset, lane B is reset while the first frame streams out, so it resynchronizes during the readout. The bench holds the frame's last beat and releases it so that the readout ends in the cycle in which lane B's closing marker is at the head of its FIFO, and it checks that ``readout_busy`` falls at the next edge. A marker popped in READOUT, its last cycle included, closes the lane for the frame being read out, so lane B joins the next frame when the readout ends. The bench checks that the next frame holds every event of both lanes and that the status then shows no framing error, no short frame and no drop on lane B. This timing is the only way into the branch of frame control that opens a resynchronizing lane directly.

With the step, sign-off's coverage check reaches every line and branch of the RTL, and its mutant check catches 26 of 30 mutants and 19 of 20 in control logic, with two more control mutants proved equivalent (run ``rec40`` of release 4.0). On release 2.0's RTL it reached all 952 lines and 382 branches and caught 28 of 30 (run ``release20``). The survivors are explained below. The bench passes its twelve runs at both grades' core periods.

Lockstep with release 2.1
-------------------------

Clock gating leaves most pipeline registers holding in idle cycles, where release 2.1 loaded them, so their next-state functions differ and a register-by-register proof against release 2.1 cannot close. Equivalence is therefore shown at the ports and SRAM pins. ``make lockstep`` runs release 2.1's RTL, taken from its commit, and the current RTL on the same stimulus under every one of the twelve bench runs. Each output port is compared on its clock's rising edge, each SRAM port's address, data and enables in every cycle in which its MEN is high, and each register that release 2.1 already loaded under an enable (the window table and queue entries, the stream buffer, the configuration copy, the readout's held values, the link checkers and the status snapshots) register by register. A copy with one bank gate's enable tied low fails it.


Saturated pixel count
---------------------

The bench counts the saturated pixels of each frame from the beats it checks. Every ring read (a capture and 200 shifts) must show ``frame_seq`` and ``saturated_pixels`` as one pair that the core held in the last 8 ring cycles, which is the count of the frame before ``frame_seq``, or 0 after a core reset. The old pair stays acceptable until ``readout_busy`` must have fallen, so the exact edge of the change is left to the design, while a capture that mixes two pairs never matches.

* The forward run saturates a coarse bin of pixel 5 while pixel 38 stops at 65,534, then a fine slot of pixel 5 and slot 127 of pixel 63, the frame's last word, then nothing, with ring reads during each next readout.
* The backpressure run reads the status after every frame, because the stalls change the readout's length and must not change the count.
* The resets_core run reads a count of 1 (pixel 12 at 65,535, pixel 62 at 65,534), then cuts the next readout short with a core reset and reads 0 at the first capture after the clear sweep.

A status snapshot is taken only about every 14 core cycles, so the ports show a field that loads one cycle late only by chance. An assertion in ``vh_readout`` (``field_with_frame_seq``) therefore requires ``frame_seq`` to step on every edge on which the field changes, and it fails the forward and resets_core runs for that fault.

Window hold
-----------

The hold's cases are part of the existing runs and are checked against the reference model. The generator refuses a held readout in which the table writes would have changed fewer than 24 pixels, so a hold that is not applied is always seen.

* The windows run sets the hold while a frame is binned, so that frame's readout writes nothing and the next descriptors repeat the windows. It changes the hold during readouts in both directions, and clears it so that tracking resumes.
* The windows run then sweeps a ring update across the ``readout_start`` cycle, one core cycle per frame, and requires one step from a written readout to a held one, with every readout either fully written or fully held.
* The resets_core run cuts a held readout short with a core reset. The next frames keep the reset entries until the hold is cleared.
* The resets_lane run resets each lane alone in mid-traffic with the hold set, and resets the ring, after which a capture reads bit 68 as 0 while the core copy still holds.
* The lanes run writes the hold while both lanes are off, and the first readout after they return is held.

With these cases sign-off's coverage check reached all 957 lines and 385 branches of release 2.1's RTL, and its mutant check caught 28 of 30 and 19 of 20 (run ``eco2``).

The ports show neither ``readout_start`` nor the copy's load, so the sweep proves a single step but not its absolute cycle, and a copy that takes the hold one cycle after ``readout_start`` passes every run. Two assertions in ``vh_readout`` therefore check the load itself. ``hold_taken`` requires that after every edge that ends a ``readout_start`` cycle ``readout_hold`` equals the value that the core's copy had in that cycle, and ``hold_kept`` requires it to stay unchanged at every other edge outside core reset. Together they hold the register to a load exactly in the ``readout_start`` cycle. A copy that takes the hold one cycle late fails ``hold_taken`` in the windows run (``make assertion-faults``).

Mutant survivors
----------------

Sign-off's mutant check passes with five survivors in its default draw on release 4.0's RTL, the same five as on release 3.0's. On release 7.4's RTL, as on releases 7.2 and 7.3, it catches 26 of 30 and 19 of 20 (sign-off's mutant check alone) and leaves the same five survivors as on release 7.0's, four of them under new numbers. One new draw falls in the peak finder's window accumulator: the sum's flag for a sum past 65,535 left out of the empty test, which a window of exactly 65,536 counts shows, and the forward run's last step gives one (at 64 pixels, for window 0 and for window 1). Three cannot be seen at the ports, so no test can kill them, and the design is not changed for them. Two change only power or a reset and are caught by the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Survivor
     - Mutation
     - Why no bench run observes it
   * - 1
     - ``vh_bank`` of bank 2, ``port_a_enable`` held at 1
     - Port A then reads in idle cycles. The bank ignores the data, so only power changes. The assertion ``a_port_a_idle`` fails it in every bench run, but sign-off's mutant runs ignore assertions. The same fault is kept as an assertion fault (``make assertion-faults``, fault ``port_a_stuck_open``).
   * - 17
     - ``vh_link_checker`` of lane A, ``link_locked`` left out of the lane reset
     - No bench run resets a lane after a link test has locked it, and sign-off's two-state simulation starts the flop at 0. The four-state reset check reads the whole status through the ring after every reset is released and fails on this mutant (``make check-faults``, fault ``reset_x_locked``).
   * - 21
     - ``vh_dispatch``, ``bank_blocked``, lane B's request to bank 5 held at 0 in the one-event term ``|request & ~room_for_one``
     - The term is always zero. The bank takes a valid queue head in every cycle, and a queue never holds more than four entries, so at most three are kept through a cycle and ``room_for_one`` is always true. The bound holds from reset on, because dispatch lets a pair in only onto at most two kept entries and one event onto at most three. A single event therefore never meets a full queue, and only the pair term can stall dispatch. From release 5.1 the bench asserts the bound in every bank queue (``a_queue_bound``, in the bench's bind module tb/vh_bench_bind.sv, so the RTL is unchanged), and a copy in which dispatch lets a pair onto three kept entries fails it in the conflicts run at both sizes (``make assertion-faults``, fault ``queue_holds_five``). Sign-off's bench does not carry the bind module, because its design check refuses a bind in the bench, and its mutant runs ignore assertions anyway.
   * - 26
     - ``vh_window_table``, read port B, bit 27 (``start1[11]``) of pixel 10's entry inverted
     - Port B serves lane B, whose events are pixels 32 to 63, because the capture stage drops an event whose local index is 32 or more. Port B reads pixel 10 only for a lane B shot marker with pixel field 42, which is not checked. A marker never enters C4 as a valid event, so the entry read for it maps no slot. The readout reads the table on port A.
   * - 100
     - ``vh_bank_queue`` of bank 3, ``push[1]`` held at 1 where it selects the second pushed entry
     - Without a second push the mutant writes lane B's C5 entry into the first slot past the new count. That slot holds no event, and the push that later fills it writes it again. When the queue runs empty this slot is the head, so the head's address and half change while its valid flag is low. The bank ignores both for an invalid head, because port A then takes the readout address and the half only steers an event's write.

Release 3.0's records said that ``a_port_a_idle`` kills mutant 1. It fails the mutant in the bench, but sign-off's mutant runs read the RTL without assertions, so mutant 1 survived there in release 3.0 too (run ``rec30``). Mutant 26 is release 3.0's 26, and release 7.0's 20, 25 and 100 are 21, 26 and 100 (99 in releases 7.1 to 7.3). The two equivalent control mutants hold a column group's gate enable high, which changes only power.

80-pixel derivative
===================

A second SoC uses an 80-pixel SPAD column. For it we build ``vaduz_hist_80``, the same RTL at ``PIXELS`` = 80, which lies inside the allowed range of 48 to 80. Its top module is a wrapper that instantiates ``vaduz_hist`` with ``PIXELS`` = 80 and ``SCAN_CHAINS`` = 12, so that its GDS, LEF and Liberty carry their own name and sit beside the 64-pixel block's in one library. Port names, modes, clocks, the four resets, the ring map and the stream format are unchanged, and only ``scan_in`` and ``scan_out`` are wider. The derivative has one grade. It is closed and signed off at 8.333 ns against the specification's 120 MHz limits, on a layout and outline of its own. The 64-pixel block stays as release 4.0 built it, at both grades.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - 64 pixels
     - 80 pixels
   * - banks and ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros (``BANKS``)
     - 8
     - 10
   * - pixels a lane (``LANE_PIXELS``)
     - 32
     - 40
   * - global pixel index in the core (``PIX_W``)
     - 6 bits
     - 7 bits
   * - window table
     - 64 entries, 64:1 read
     - 80 entries, 80:1 read
   * - readout gather
     - 4 pairs, 2 column groups
     - 5 pairs, 3 column groups
   * - clock gates
     - 174
     - 200
   * - core flops
     - 5,468 (release 4.0)
     - about 6,414
   * - core scan chains
     - 7, at most 800 flops each
     - 9, about 713 flops each
   * - scan chains in all
     - 10
     - 12
   * - SRAM clock pins
     - 16
     - 20

The RTL at 80 pixels has 946 flops more than at 64, all on ``core_clk``: 512 in the window table, 352 in two more banks and their queues, 66 in the fifth gather pair and the third column group, and 16 in wider selects and counters. The lane and ring domains do not change. The same gating groups give 200 gates, two more for each of the bank D, U and write history stages and for the bank queues, one more gather pair, one more column group and 16 more window table entries. Each gate drives as many flops as at 64 pixels, except that dispatch's two lane gates take three more (the wider pixel index and bank select), the readout's decision gate one more (the table write's pixel) and its issue gate four more (two bank read valid bits, the table read pixel and the write count).

Lanes and the bank map
----------------------

Lane A carries global pixels 0 to 39 and lane B pixels 40 to 79, each as a local index in the same 6-bit pixel field. The capture stage drops an event whose local index is 40 or more and counts it in ``format_errors``. Frame control forms the global pixel at C3 by adding 40 to lane B's index. At 64 pixels adding 32 only inverts bit 5, while at 80 pixels the addition is a 7-bit constant adder ahead of the window table's read address.

Global pixel p lives in bank p mod 10 at row p div 10 (0 to 7), with the word address {row[2:0], slot[6:1]} as at 64 pixels. Because 40 is a multiple of 10, local index i on lane L (0 for A, 1 for B) lands in bank i mod 10 and row 4L + i div 10. Lane A therefore fills rows 0 to 3 and lane B rows 4 to 7 of every bank, and the two lanes never address the same word.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Local index i
     - Bank
     - Row on lane A (pixels)
     - Row on lane B (pixels)
   * - 0 to 9
     - i
     - 0 (0 to 9)
     - 4 (40 to 49)
   * - 10 to 19
     - i - 10
     - 1 (10 to 19)
     - 5 (50 to 59)
   * - 20 to 29
     - i - 20
     - 2 (20 to 29)
     - 6 (60 to 69)
   * - 30 to 39
     - i - 30
     - 3 (30 to 39)
     - 7 (70 to 79)

For example, pixel 79 is lane B's index 39 in bank 9, row 7, and pixel 37 is bank 7, row 3, where its slot 70 is bits 15:0 of word 227.

No divider is built. In the C5 stage, between dispatch's C4 registers and its C5 registers, each lane has a constant table that compares the registered global pixel with every pixel number from 0 to 79 and gives a one-hot bank select and a 3-bit row. The entries (p mod 10 and p div 10) are fixed when the design is elaborated, so synthesis sees a 7-bit decode. The table works beside the slot map, and its outputs are registered in C5 with the word address and the half. The readout needs no table, because its sequencer rotates a one-hot bank select by one bank for each pixel and steps the row when the select wraps from bank 9 to bank 0.

Window table and readout
------------------------

The window table holds 80 entries with the same two registered read ports and one write port. Each read is an 80:1 multiplexer of the entry, one logic level deeper than at 64 pixels, and lane B's read address comes through the constant adder above.

Pixels go out in order 0 to 79, pixel p from bank p mod 10. The gather has five pairs, banks 2k and 2k+1 sharing a register as they share a channel, and three column groups, the third of which holds the fifth pair alone. The spine and output registers follow as at 64 pixels, so the RTL keeps the gather's depth. A frame is 80 x 65 = 5,200 beats. The limit of 65.6 cycles a pixel gives 5,248 cycles (43.7 us) from the closing marker at the pins to the last beat, so the frame close, the drain, the table read and the gather fill must fit in 48 cycles under the same condition (section Throughput and latency). The 64-pixel block took 22 on the workload (4,182 cycles, release 4.0, run ``rec40``).

From bank 0 to the stream pins the gather runs about 3.7 to 3.9 mm in the derivative's floorplan and may need one or two more register stages. A credit comes back 10 edges after its read at 64 pixels, so the 16 credits leave room for them. A stage is added only where the trial's timing shows the need.

The event path keeps its stage count, so capture to commit stays within the specification's 14 core cycles with the figures of section Throughput and latency. The queue inputs of banks 8 and 9 lie about 0.8 mm south of the slot map's registers, which is a register-to-register hop of one period with buffering.

Scan
----

The core holds about 6,414 flops at 80 pixels, and eight chains of 800 would hold at most 6,400. The derivative therefore has nine core chains of about 713 flops (chains 0 to 8), then lane A (9), lane B (10) and the ring (11), twelve in all. The lane and ring chains are the same as at 64 pixels. The chain count is set from the trial netlist's flop count so that every core chain keeps room under 800 for a spare flop spliced in by a metal-only fix, and the stitch, the constraints and the checks follow it. ``scan_in`` and ``scan_out`` are 12 bits wide, which adds four pins for 120 in all. The pin count and order are fixed at the derivative's freeze.

Floorplan
---------

The derivative is placed from the same data flow as the 64-pixel block. Ten macros take 1.507 mm2. Extrapolated from the trial synthesis at 56, 64 and 72 pixels (run record *Trial synthesis and the pixel count*), the cells with scan take about 0.80 mm2. At 52% utilization the core then needs about 4.44 mm2, about 2,682 x 1,654 um in a die of about 2,732 x 1,707 um. These are estimates for the trial.

* A column of three pairs (1,749 um) is taller than that core, so banks 0 to 3 stand in the west column and banks 4 to 7 in the east column as at 64 pixels. The fifth pair (banks 8 and 9) stands at the south of the spine, centred, with its channel open to the spine at both ends.
* The spine is about 1,311 um wide, which leaves about 313 um of logic on each side of the fifth pair.
* The north strip grows to about 495 um and holds the lane front ends under their pins.
* Dispatch and the window table sit in the upper spine, the readout gather between them and the fifth pair, and the stream stage at the north strip's east edge.
* ``core_clk`` enters on the west edge at the gap between the west pairs, about 606 um above the die's south edge, and its trunk runs just above the fifth pair to the die centre.

The trial places the derivative on the estimated outline. The outline is then fixed at the derivative's own RTL freeze by the rule of section Floorplan: 52% utilization, counting cells and macros over the core, from the routed design's cell area, a die of 1.6:1, the same margins of 52 sites on the west and east and 7 rows on the south and north, and whole sites and rows. It then becomes a locked goal on the die area.

.. list-table:: Derivative's outline, fixed at its RTL freeze
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Value
   * - RTL frozen at
     - commit 253e269, the last change to ``rtl/``
   * - routed design on the trial outline
     - run ``pass80`` (commit f1e32bd): 33,892 cells, 819,067 um2 of standard cells, 52.3% of the trial core of 2,683.68 x 1,655.64 um
   * - core needed at 52% with the ten macros (1,506,501 um2)
     - 2,325,568 / 0.52 = 4,472,247 um2
   * - core, nearest to 52% in whole sites and rows at 1.6:1
     - 5,604 sites by 439 rows, 2,689.92 x 1,659.42 um (4,463,707 um2, 52.1%)
   * - die
     - 2,739.84 x 1,712.34 um, 1.6001:1, 4,691,537.6 um2
   * - pins
     - 120: 118 signal pins and ``VDD``, ``VSS``, in the order of the pin table of *Vaduz-HIST integration notes*, section 80-pixel derivative
   * - routed design on this outline
     - 34,215 cells at 52.1% (the flow's own extraction)

The core of 440 rows would hold the needed area at 51.9%, and 439 rows come nearer to 52%. The 64-pixel block's 396 rows were both the nearest and the smallest core at or below 52%.

The rule and the utilization check read different netlists. The rule counts the routed design's cells, 52.1% on this outline. The utilization check and the floorplan check read the placed design, before the clock tree and the timing and hold repair of the later stages, and hold it to 52 +/- 2%, which the derivative meets with 50.18% (run ``release50b``), 0.18 points above the check's floor of 50%.

The specification's lock holds this outline as a goal of the derivative's limits from release 5.0: a die area of 4,691,530 to 4,691,550 um2. The abstract of release 5.0 (outline and pins, in doc/abstracts) and its base-layer table (doc/masks) are the references that a later release or metal-only fix of the derivative is held to.

Clock tree and power
--------------------

Insertion must stay within 2.7 ns and skew within 0.6 ns over all core sinks, the 20 SRAM clock pins included, at the lead window of section Clock tree. The trunk keeps its seven stages, but the distribution reaches about 10% farther over about 950 more flops, so insertion is estimated at about 2.5 ns and is measured at the trial. Skew less lead was 0.115 ns in release 4.0 (run ``rec40``) and may reach 0.16 ns in the larger die, so a lead of 0.30 ns gives about 0.46 ns of skew.

Power on the derivative's workload run is held to the specification's 28.5 mW (estimated at 18 to 20 mW), and the static drop to 3% on each rail, with the grid of section Power grid and layers.

Verification
------------

The testbench takes the pixel count and the top module from a define that the derivative's design description sets, because sign-off's bench may not override parameters. The reference model and the case generator take the pixel count, and the derivative's cases lie beside the 64-pixel cases, which do not change. Every bench run, coverage, the mutants, gate simulation and the project's own checks (latency, four-state reset, crossing race, scan shift, lane skew, clock tree, utilization, floorplan and scan rules) run for both designs. The lockstep against release 2.1 keeps to the 64-pixel function. The derivative's first full pass and its figures are recorded in the run record *Derivative vaduz_hist_80: trial and first pass*.

Sign-off draws the derivative's mutants from its own RTL, so their numbers differ from the 64-pixel block's. Its runs at 80 pixels carry two steps that the locked 64-pixel runs lack: a forward into the upper half of a word, and a ring capture at the first ring edge after a ring reset without test mode. With them the mutant check passes with three survivors (run ``pass80``), none of which a port shows. On release 7.4's RTL, as on releases 7.1 to 7.3, it catches 28 of 30 and 17 of 20 (sign-off's mutant check alone) and leaves five survivors. Release 7.4's draw holds one control mutant in the peak finder, window 0's lower-half flag loaded in every cycle (mutant 108), which only a window 0 that holds part of a return in its lower half while the pixel's window 1 is on can show; the windows case has such a run (lane A's pixel 11) and catches it. The draw moves a little with the RTL, so survivor 110 of run ``pass80`` is 109 there, mutant 93, which run ``release60`` proved equivalent, is left undecided, and mutant 100 is new.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Survivor
     - Mutation
     - Why no bench run observes it
   * - 9
     - ``vh_dispatch``, ``bank_blocked``, the one-event term ``|request & ~room_for_one`` held at 0
     - The 64-pixel block's survivor 20 in another bank: the term is always zero, for the reason given there. ``a_queue_bound`` holds the bound in the bench, and fault ``queue_holds_five`` fails it at this size too.
   * - 16
     - ``vh_window_table``, ``read_a_enable`` held at 1
     - Port A's output register then reloads in idle cycles. Dispatch uses the entry only with a valid event, and a stalled event keeps its own copy, while the readout uses it only while it is active. Only power changes. Sign-off did not prove this within its time, so the mutant counts as a survivor. No assertion of the RTL fails it, and all twelve bench runs pass with the gate held open. The bench's bind module asserts that the port A gate opens only with ``read_a_enable`` (``a_read_a_gate``), and the same mutation fails it in the workload run (``make assertion-faults``, fault ``table_gate_stuck_open``).
   * - 93
     - ``vh_readout``, ``beat_valid`` held at 1 in the load condition of ``scan_entry`` (``beat_valid && beat_descriptor``)
     - The term is redundant. The issue stage sets a descriptor bit only together with its valid bit, and the two bits of each stage share one clock through the side pipeline (``u_issue_gate``), the spine and the beat stage (``u_spine_gate``), so ``beat_descriptor`` is never high without ``beat_valid`` and no output changes. Run ``release60`` proved the mutant equivalent. Behind the new gates sign-off's proof did not settle it within its time, so it counts as a survivor, and no test can kill it.
   * - 100
     - ``vh_cdc_config`` of lane B, the first flop of the update toggle's synchronizer left out of the lane reset
     - After lane B's reset the flop keeps the ring's toggle, so the delayed toggle shows it one edge sooner. The receiver's copy then realigns its toggle with the load it owes after its reset, instead of one edge later with a second load of the same shadow. Both load the same value, so no output changes and no test can kill it.
   * - 109
     - ``vh_bank`` of bank 4, ``port_a_enable`` held at 1
     - The 64-pixel block's survivor 1 in another bank. The assertion ``a_port_a_idle`` fails it in the bench (fault ``port_a_stuck_open``, run at this size from release 5.1), and sign-off's mutant runs ignore assertions.
