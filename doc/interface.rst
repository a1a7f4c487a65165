====================
Vaduz-HIST interface
====================

Vaduz-HIST takes events from the TDC array over two forwarded-clock lanes, sends each frame's histograms to the point-cloud DSP over a 32-bit AXI4-Stream master, and is configured through one segment of the SoC's register ring. This document gives what is seen at the ports and registers. The function behind them is described in *Vaduz-HIST specification*.

It holds for both levels, the 64-pixel block ``vaduz_hist`` and the 80-pixel derivative ``vaduz_hist_80``, which have the same port names, modes, ring map, lane word and stream format. What follows the pixel count is given for both in section Pixel count.

Ports
=====

Budgets hold in ``func`` and are taken against the mean clock arrival at the port registers, except the lane data, which is taken against the lane clock pin. They are the same in the 120 MHz and the 133 MHz grade, which differ only in the core clock's period, and in the derivative, which has the 120 MHz grade alone. Up to release 3.0 the reset pins had 8.0 ns. In ``shift`` the lane data keep their window, because the TDC keeps its source-synchronous timing, and every other port gets 16 ns. Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 22 30

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget (func)
   * - ``core_clk``
     - in
     - 1
     -
     - west, at the gap between the west macro pairs
     - 8.333 ns period (7.5 ns in the 133 MHz grade), 40 ns in shift
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - 7.0 ns to its synchronizer
   * - ``lane_a_rst_n``, ``lane_b_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - 7.0 ns to its synchronizer
   * - ``lane_a_clk``
     - in
     - 1
     -
     - north, west half, amid lane A's bits
     - 10 ns period, 40 ns in shift
   * - ``lane_a_data``
     - in
     - 21
     - ``lane_a_clk``
     - north, west half
     - valid 1.75 ns either side of the rising edge at the pins (input delay 1.75 to 8.25 ns)
   * - ``lane_b_clk``
     - in
     - 1
     -
     - north, east half, amid lane B's bits
     - 10 ns period, 40 ns in shift
   * - ``lane_b_data``
     - in
     - 21
     - ``lane_b_clk``
     - north, east half
     - as lane A
   * - ``m_axis_tdata``
     - out
     - 32
     - ``core_clk``
     - east
     - output delay 3.7 ns
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 1
     - ``core_clk``
     - east
     - output delay 3.7 ns
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - east
     - input delay 4.2 ns
   * - ``readout_busy``
     - out
     - 1
     - ``core_clk``
     - east
     - output delay 3.7 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - 40 ns period
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - 7.0 ns to its synchronizer
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - west
     - input delay 16 ns
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - west
     - output delay 16 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - held low in func, 16 ns in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 (12 in ``vaduz_hist_80``)
     - clock of each chain
     - west
     - 16 ns in shift

Lane word
=========

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - 0 marks an idle word
   * - 6:1
     - pixel
     - local pixel index, 0 to ``PIXELS``/2-1
   * - 18:7
     - timestamp
     - arrival time in 312.5 ps units, or the shot index in a marker
   * - 19
     - marker
     - 1 closes a shot
   * - 20
     - parity
     - makes the XOR of bits 20:0 zero (even parity)

The checks and counters that apply to a word are described in *Vaduz-HIST specification*, section Word checks.

Register ring
=============

The block's ring segment is one 200-bit shift register. On a rising edge of ``ring_clk``:

* ``ring_capture`` loads bits 71:0 from the configuration shadow and bits 199:72 from the status snapshot.
* ``ring_shift`` moves the register one place toward bit 0, with ``ring_in`` entering at bit 199.
* ``ring_update`` loads the shadow from bits 71:0 and flips the update toggle.

Capture has priority over shift and shift over update, so only the highest strobe acts when several are high. ``ring_out`` is the registered bit 0. A full access is a capture, 200 shifts and an update. Bits leave with bit 0 first, and after 200 shifts the first bit shifted in stands at bit 0. The strobes are ignored and ``ring_out`` is low during ring reset, and the shift register clears to zero.

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 50

   * - Bits
     - Field
     - Default
     - Effect
   * - 0
     - ``lane_a_enable``
     - 1
     - lane A is binned
   * - 1
     - ``lane_b_enable``
     - 1
     - lane B is binned
   * - 2
     - ``lane_a_link_test``
     - 0
     - lane A runs the link test
   * - 3
     - ``lane_b_link_test``
     - 0
     - lane B runs the link test
   * - 5:4
     - ``wcfg0``
     - 2
     - width code of window 0 (W = 16 x code, 0 is off)
   * - 7:6
     - ``wcfg1``
     - 1
     - width code of window 1, applied as min(``wcfg1``, 4 - ``wcfg0``)
   * - 19:8
     - ``shots_per_frame``
     - 16
     - markers per frame, 0 acts as 1
   * - 35:20
     - ``close_wait``
     - 512
     - core cycles the other lanes get to close
   * - 51:36
     - ``track_min``
     - 8
     - lowest fine peak that a window tracks
   * - 67:52
     - ``acquire_min``
     - 16
     - lowest coarse bin that a window acquires, lowest window sum that a window tracks, and lowest sum of a window with its own coarse bin that keeps the window on that bin, or with the coarse bin just outside the half of the window that holds its occupied span that tracks it on part of a return
   * - 68
     - ``window_hold``
     - 0
     - 1 holds the windows: a readout that starts while the core's copy is 1 streams and clears every pixel as usual but writes no window entry, so the next frame is binned with the same windows and its descriptors repeat them
   * - 71:69
     - reserved
     - 0
     - read back as written

The core, lane A and lane B each hold a copy of the configuration, and a capture reads the shadow, not the copies. The ``link_test`` bits act as soon as each copy changes. ``window_hold`` is taken from the core's copy once for each readout, when it starts (see Where requests meet). Every other field takes effect at the end of a readout, at the end of the clear sweep, or at once while no lane is enabled (*Vaduz-HIST specification*, section Frame states).

In releases up to 2.0 bit 68 is reserved. It reads back as written and has no effect.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 14 38 16 32

   * - Bits
     - Field
     - Domain
     - Cleared by
   * - 79:72
     - lane A ``parity_errors``
     - lane A
     - lane A reset
   * - 87:80
     - lane A ``format_errors``
     - lane A
     - lane A reset
   * - 95:88
     - lane A ``overflow_drops``
     - lane A
     - lane A reset
   * - 116:96
     - lane A ``link_flags[20:0]``
     - lane A
     - lane A reset, start of a link test
   * - 117
     - lane A ``link_locked``
     - lane A
     - lane A reset, start of a link test
   * - 125:118
     - lane B ``parity_errors``
     - lane B
     - lane B reset
   * - 133:126
     - lane B ``format_errors``
     - lane B
     - lane B reset
   * - 141:134
     - lane B ``overflow_drops``
     - lane B
     - lane B reset
   * - 162:142
     - lane B ``link_flags[20:0]``
     - lane B
     - lane B reset, start of a link test
   * - 163
     - lane B ``link_locked``
     - lane B
     - lane B reset, start of a link test
   * - 171:164
     - lane A ``framing_errors``
     - core
     - core reset
   * - 179:172
     - lane B ``framing_errors``
     - core
     - core reset
   * - 187:180
     - ``short_frames``
     - core
     - core reset
   * - 191:188
     - ``frame_seq``, of the next frame to be read out
     - core
     - core reset
   * - 192
     - ``readout_busy``
     - core
     -
   * - 199:193
     - ``saturated_pixels``, pixels of the frame most recently read out that had at least one of their 128 slots, fine or coarse, at 65,535 when streamed, 0 to ``PIXELS``
     - core
     - core reset, a readout cut short by it included

``saturated_pixels`` loads on the core edge on which ``frame_seq`` steps at the end of a readout, so one capture never shows the new ``frame_seq`` with the old count, and it holds through the next frame's readout. Every other counter is 8 bits wide and saturates at 255. Each domain's fields are refreshed continuously by a toggle handshake and always come from one snapshot of that domain. A captured field is at most 8 ring cycles older than its source. Fields of different domains may come from different moments.

Release 1.0 has no ``saturated_pixels``, and its status bits 199:193 read zero.

Stream
======

A frame is ``PIXELS`` x 65 beats, pixel 0 first (section Pixel count). Each pixel sends its descriptor and then its 64 words.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Beat of pixel p
     - ``m_axis_tdata``
     - ``tuser``
     - ``tlast``
   * - 0
     - descriptor
     - 1 when p = 0
     - 0
   * - 1 + w, w = 0 to 63
     - slot 2w in bits 15:0, slot 2w+1 in bits 31:16
     - 0
     - 1 when w = 63

Words 0 to 31 carry the fine slots (window 0 first, then window 1, unused slots zero) and words 32 to 63 the coarse bins 0 to 63.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - start0
     - first timestamp of window 0
   * - 13:12
     - wcode0
     - width code of window 0, 0 when off
   * - 25:14
     - start1
     - first timestamp of window 1
   * - 27:26
     - wcode1
     - width code of window 1, 0 when off
   * - 31:28
     - ``frame_seq``
     - sequence number of this frame

The descriptor gives the windows this frame was binned with. Once ``m_axis_tvalid`` is high, the beat holds until ``m_axis_tready`` takes it, and ``m_axis_tvalid`` falls without a transfer only in core reset. With ``m_axis_tready`` held high the beats come one per cycle with no gap between pixels. ``readout_busy`` falls within 12 core cycles after the last beat is taken, once the last pixel's new window entry has been written. A held readout ends on the same cycle, although it writes no entry.

Pixel count
===========

The table gives every figure at the ports and in the ring that follows ``PIXELS``, for both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``vaduz_hist``
     - ``vaduz_hist_80``
   * - ``PIXELS``, banks
     - 64, 8
     - 80, 10
   * - pixels a lane (``PIXELS``/2)
     - 32
     - 40
   * - local pixel index accepted in an event word (bits 6:1)
     - 0 to 31
     - 0 to 39
   * - event words counted in ``format_errors`` (pixel field of a valid word with marker low)
     - 32 to 63
     - 40 to 63
   * - global pixels of lane A
     - 0 to 31, equal to the local index
     - 0 to 39, equal to the local index
   * - global pixels of lane B
     - 32 to 63, local index plus 32
     - 40 to 79, local index plus 40
   * - ``saturated_pixels`` (status bits 199:193, 7 bits, reset 0)
     - 0 to 64
     - 0 to 80
   * - pixels a frame, in stream order
     - 0 to 63
     - 0 to 79
   * - beats a frame (``PIXELS`` x 65), beats with ``tlast``
     - 4,160, 64
     - 5,200, 80
   * - readout with ``m_axis_tready`` high, from the later closing marker at the pins to the last beat, under the condition below
     - at most 4,198 core cycles (35.0 us at 120 MHz, 31.5 us at 133 MHz)
     - at most 5,248 core cycles (43.7 us)
   * - last beat of a frame, which a core reset can cut short
     - pixel 63's last word
     - pixel 79's last word
   * - ``scan_in``, ``scan_out`` width
     - 10
     - 12
   * - scan bits of the ``core_clk`` chains, ``lane_a_clk``, ``lane_b_clk``, ``ring_clk``
     - 0 to 6, 7, 8, 9
     - 0 to 8, 9, 10, 11
   * - signal pins, pins with ``VDD`` and ``VSS``
     - 114, 116
     - 118, 120
   * - core clock grades
     - 120 MHz (8.333 ns) and 133 MHz (7.5 ns)
     - 120 MHz (8.333 ns)

The readout bounds in the table hold when no word stands ahead of the closing markers in the lane FIFOs and the bank queues are empty when the frame closes. Words ahead of a marker and events still queued at the close add their frame close (up to 32 cycles, section Shots) and their drain.

Nothing else at the ports or in the ring depends on the pixel count. The ring segment is 200 bits at both sizes, and every configuration field and default, and every status field's position, width and reset value, is the same. So are the lane word, the descriptor and beat layout, the 512-cycle clear sweep, the 44 core cycles from the closing marker to ``readout_busy`` (section Shots) and the 12 cycles from the last beat to its fall.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - both lanes on one bank in one cycle
     - Both events are queued and served one per cycle, and both bins count. They always address different words, so the order is free. A full queue stalls both lanes' pops together, the FIFOs absorb the stall, and a word that meets a full FIFO is dropped and counted in ``overflow_drops``.
   * - the same word in flight
     - Up to three events of one lane can address one word between its read and its write, on either half. Every increment counts, the forward takes the newer write first, and a bin stops exactly at 65535.
   * - a marker behind events on one lane
     - The FIFO keeps the lane's order, so every event before a closing marker is binned into the frame it closes. Between the lanes the order is free.
   * - frame close with events in flight
     - The readout starts only when every popped event has been written, so no beat misses an event and no event meets a readout.
   * - readout and clear on one bank
     - Each word is read on port A and written zero on port B two cycles later. The readout reads each word once, and no event reaches a bank during a readout, so every bin gives its frame's count once and starts the next frame at zero.
   * - window table read and write
     - The readout writes pixel p's new entry after its last beat, unless it is held, and dispatch reads the table only outside a readout.
   * - ring update during binning
     - The new ``link_test`` bits act at once. Every other field but ``window_hold`` takes effect when the current frame's readout ends. New width codes shape the windows written by the readout after that, so they bin the frame after next.
   * - ring update during a readout
     - The fields other than ``window_hold`` take effect at the end of that readout. If the core's copy changes in the readout's last cycle, they take effect at that end or at the next one, and either order is allowed.
   * - ``window_hold`` changed near a readout
     - The core's copy is taken in the cycle in which the readout starts, which comes at least one core cycle after ``readout_busy`` rises for the frame close and before the readout's first beat. A change that reaches the copy at or before the core edge at which ``readout_busy`` rises applies to that readout, and one that reaches it after the first beat applies from the next readout. For a change in between, either outcome is allowed. A hold that reaches the copy while a frame is binned therefore holds that frame's readout, and one that reaches it during a readout holds the next.
   * - ring update during a reset
     - During ring reset the update is ignored. A core or lane copy in reset loads the shadow when its reset ends.
   * - capture while counters move
     - Each domain's fields come from one snapshot, at most 8 ring cycles old. Which of two changes close together a capture sees is free.
   * - shot fired while ``readout_busy`` is high
     - CLOSED lanes are not popped, so the returns fill the FIFO, and words past 17 (16 in the FIFO and one in its read register) are dropped and counted in ``overflow_drops``.
   * - resynchronizing lane's closing marker during a readout
     - A lane in RESYNC is popped through the readout. A closing marker popped in READOUT, its last cycle included, closes the lane for the frame being read out, so the lane joins the next frame when the readout ends and that frame holds all of its events.
   * - link test started mid-traffic
     - From the lane clock edge at which the lane's copy of ``link_test`` is set, nothing is written into the FIFO and no lane counter counts. When the core's copy is set the lane is OFF, and the words still in the FIFO are popped and discarded. Events popped before that are binned. The two copies change in either order with the same outcome.
   * - link test stopped mid-traffic
     - When the lane's copy clears, words are written again. When the core's copy clears, the lane is treated as newly enabled and enters RESYNC, discarding words until a closing marker. The two copies change in either order with the same outcome.
   * - closing marker lost on one lane
     - The lane stays OPEN until ``close_wait`` expires after the other lane closed, or until it pops a lower index. The frame then closes, ``short_frames`` or the lane's ``framing_errors`` counts, and the next frame is complete because the last-seen indices are cleared at every frame close.
   * - closing marker later than ``close_wait``
     - The lane was closed by the timeout. The late marker is popped when the next frame opens, counts a framing error and closes the lane again, so the next frame ends after ``close_wait`` as a short frame.
   * - closing markers lost on both lanes
     - The frame closes only when the next frame's first marker is seen, and that shot's returns, which precede it, are binned into the closing frame. Both lanes count a framing error.

Resets
======

A reset ends at the second rising edge of its domain's clock that samples the pin high, except the core reset, which ends when the clear sweep ends and ``readout_busy`` falls. Edges below are counted from the first rising edge that samples the pin high.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Alone in mid-traffic
     - First access after it ends
   * - core
     - ``m_axis_tvalid`` falls at once and a readout in progress is cut short, so the DSP must drop a frame that ends without pixel ``PIXELS``-1's last beat. ``readout_busy`` is high. Words at both lanes are lost without being counted, and words already in the FIFOs are flushed. The ring goes on, and the core fields of the status show the last snapshot taken before the reset until the first snapshot after the release arrives, within 8 ring cycles, which starts from the reset values. The reset values are zero for every core field, ``readout_busy`` included.
     - A lane word captured at the third lane clock edge after the core edge at which ``readout_busy`` falls is accepted. Earlier words may be lost without being counted. Enabled lanes are in RESYNC, so the first readout carries the frame in progress with every bin zero, no windows and ``frame_seq`` 0. The core's copy of ``window_hold`` is 0 in reset and reloads from the shadow with the other fields, so a hold left set in the shadow keeps the table without windows until the SoC clears it.
   * - lane A or B
     - The lane's counters, link flags and FIFO write side clear, and its words are ignored. The core treats the lane as OFF within three core cycles. Until then it may still pop words written before the reset, each one whole, and after that it never pops the words left in its FIFO. Events popped are binned. The lane's status fields may show the last snapshot until the first snapshot after the release arrives, within 8 ring cycles of it. The frame closes when the other lane closes, without waiting for this one. When this lane is the only one enabled, the frame stays open until the lane closes on a marker after the reset.
     - Every word captured from the sixth lane clock edge on is written and counted, and words captured earlier may be ignored without being counted. This holds for a reset held at least four lane cycles, because the lane also waits until the core has closed its read side. The lane is in RESYNC, so words before the next closing marker are discarded.
   * - ring
     - ``ring_out`` is low and the strobes are ignored. The shadow returns to its defaults, while the core and lane copies keep their values, so binning and readout go on unchanged.
     - A strobe sampled at the third ring clock edge acts normally. A capture then reads the defaults in bits 71:0, not the copies in use, and status fields read zero until the first snapshot arrives within 8 ring cycles.

Link test
=========

The link test checks every bit of a lane with a walking victim. The sequence has 42 words, i = 0 to 41, repeating. The victim is bit v = i div 2. An even i sends every bit high except bit v, and an odd i sends every bit low except bit v. Pattern 0 is therefore 0x1FFFFE.

When the lane's copy of ``link_test`` rises, the checker clears ``link_flags`` and ``link_locked`` and searches. A word equal to pattern 0 sets ``link_locked`` and expects pattern 1 next. Once locked, every word is compared with the expected pattern, each differing bit sets its flag, and the expected index steps modulo 42. The flags and ``link_locked`` hold after the test ends until the lane's reset or its next test.

Obligations of the SoC
======================

Shots
-----

The SoC holds the laser while ``readout_busy`` is high. After the last shot of a frame it waits ``close_wait`` plus 44 core cycles from the moment the later lane's closing marker is at the pins, then samples ``readout_busy``, and fires again only when it is low. ``readout_busy`` rises only when the frame closes, which comes after the marker has crossed the FIFO and, when one lane's marker is lost, after ``close_wait`` more. The 44 cycles are the worst case from the marker at the pins to ``readout_busy`` at the pin, in both grades.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Core cycles at 8.333 ns
     - at 7.5 ns
   * - capture and FIFO write, one lane cycle
     - 1.2
     - 1.33
   * - write pointer synchronizer, asynchronous phase included
     - 3
     - 3
   * - receiver flops
     - 2
     - 2
   * - FIFO read
     - 1
     - 1
   * - pop, lane enters CLOSED
     - 1
     - 1
   * - frame close, ``readout_busy`` registered
     - 2
     - 2
   * - output to the pin
     - 1
     - 1
   * - subtotal with nothing ahead of the marker
     - 11.2
     - 11.33
   * - up to 16 words ahead of the marker, two cycles each when both lanes hit one bank
     - 32
     - 32
   * - total
     - 43.2
     - 43.33
   * - total, rounded up
     - 44
     - 44

Only the lane cycle depends on the core period. At the default ``close_wait`` of 512 the SoC waits 556 core cycles, 4.63 us at 120 MHz and 4.17 us at 133 MHz.

Configuration
-------------

A new value reaches every receiver's copy within six receiver cycles of the ``ring_update`` edge (50 ns in the core at 120 MHz, 45 ns at 133 MHz, 60 ns in a lane). The SoC waits at least 16 lane cycles (160 ns, four ring cycles) after ``ring_update`` before it relies on a new value. After a ring reset the SoC writes the whole configuration again, because the shadow then holds the defaults while the copies keep the old values.

Link test sequence
------------------

1. Set the lane's ``link_test`` bit with a full ring access.
2. Wait at least 16 lane cycles after ``ring_update``.
3. Send the sequence back to back from pattern 0 and keep it repeating.
4. Clear ``link_test`` with a full ring access while the sequence still runs, and keep it running for at least 16 lane cycles after ``ring_update``. Any other word that arrives while the test is on sets flags.
5. Capture and read ``link_flags`` and ``link_locked``.

The lane then rejoins at the next closing marker.

Resets and clocks
-----------------

The resets can be asserted and released in any order, each alone or together. Each clock must run while its reset is released. The lane clocks must also run during a core reset and its clear sweep, so that the write sides see the flush.
