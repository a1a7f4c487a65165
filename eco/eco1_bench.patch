--- a/tb/files.f
+++ b/tb/files.f
@@ -1,23 +1,23 @@
-rtl/vh_sync2.sv
-rtl/vh_reset_sync.sv
-rtl/vh_clock_gate.sv
-rtl/vh_cdc_gray.sv
-rtl/vh_cdc_config.sv
-rtl/vh_cdc_status.sv
-rtl/vh_ring.sv
-rtl/vh_lane_capture.sv
-rtl/vh_link_checker.sv
-rtl/vh_lane_fifo.sv
-rtl/vh_window_table.sv
-rtl/vh_dispatch.sv
-rtl/vh_bank_queue.sv
-rtl/vh_bank_sram.sv
-rtl/vh_bank.sv
-rtl/vh_frame_ctrl.sv
-rtl/vh_readout.sv
-rtl/vh_stream_out.sv
-rtl/vaduz_hist.sv
-tb/cells/sg13g2_slgcp_1.sv
+build/eco/src/rtl/vh_sync2.sv
+build/eco/src/rtl/vh_reset_sync.sv
+build/eco/src/rtl/vh_clock_gate.sv
+build/eco/src/rtl/vh_cdc_gray.sv
+build/eco/src/rtl/vh_cdc_config.sv
+build/eco/src/rtl/vh_cdc_status.sv
+build/eco/src/rtl/vh_ring.sv
+build/eco/src/rtl/vh_lane_capture.sv
+build/eco/src/rtl/vh_link_checker.sv
+build/eco/src/rtl/vh_lane_fifo.sv
+build/eco/src/rtl/vh_window_table.sv
+build/eco/src/rtl/vh_dispatch.sv
+build/eco/src/rtl/vh_bank_queue.sv
+build/eco/src/rtl/vh_bank_sram.sv
+build/eco/src/rtl/vh_bank.sv
+build/eco/src/rtl/vh_frame_ctrl.sv
+build/eco/src/rtl/vh_readout.sv
+build/eco/src/rtl/vh_stream_out.sv
+build/eco/src/rtl/vaduz_hist.sv
+build/eco/src/tb/cells/sg13g2_slgcp_1.sv
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-tb/vaduz_hist_tb.sv
+build/eco/src/tb/vaduz_hist_tb.sv
--- a/tb/vaduz_hist_tb.sv
+++ b/tb/vaduz_hist_tb.sv
@@ -15,6 +15,7 @@
   localparam int EXPECT_DEPTH    = 32768;
   localparam int SCAN_CHAINS     = 10;
   localparam int BUSY_FALL_LIMIT = 12;  // core cycles from the last beat to readout_busy low
+  localparam int STATUS_AGE      = 8;   // ring cycles a captured status field may lag its source
 
   // PROGRAM OPCODES
   localparam logic [7:0] OP_HEADER      = 8'h01;
@@ -76,7 +77,9 @@
     forever #(LANE_B_PERIOD / 2.0) lane_b_clk = ~lane_b_clk;
   end
 
-  initial forever #20.0 ring_clk = ~ring_clk;
+  localparam real RING_PERIOD = 40.0;
+
+  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
 
   // DUT
   logic                   core_rst_n   = 1'b0;
@@ -161,7 +164,7 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/src/tests/cases/", test_name, "/"};
     for (int i = 0; i < PROGRAM_DEPTH; i++) program_mem[i] = '0;
     for (int i = 0; i < LANE_DEPTH; i++) begin
       lane_a_mem[i] = '0;
@@ -240,6 +243,62 @@
   longint busy_fall_cycle;
   logic   busy_before = 1'b0;
   bit     core_reset_seen = 1'b0;
+  bit     pixel_saturated = 1'b0;
+  int     frame_saturated = 0;
+
+  // CORE STATUS HISTORY
+  // Each entry is a pair of frame_seq and saturated_pixels that the core held, with the time span in which
+  // it held it. A readout end keeps the old pair valid until readout_busy must have fallen, so the exact
+  // edge is left to the design, while a capture that mixes two pairs never matches.
+  typedef struct {
+    int      seq;
+    int      count;
+    realtime held_from;
+    realtime held_until;  // negative while held
+  } core_status_t;
+
+  core_status_t status_history[$];
+  int           frames_since_reset = 0;
+  realtime      ring_zero_from = 0.0;
+  realtime      ring_zero_until = -1.0;
+
+  function automatic void status_push(input int count, input realtime old_until);
+    core_status_t entry;
+    if (status_history.size() != 0) begin
+      status_history[$].held_until = old_until;
+    end
+    while (status_history.size() != 0 && status_history[0].held_until >= 0.0
+           && status_history[0].held_until < $realtime - 10_000.0) begin
+      void'(status_history.pop_front());
+    end
+    entry.seq        = frames_since_reset % 16;
+    entry.count      = count;
+    entry.held_from  = $realtime;
+    entry.held_until = -1.0;
+    status_history.push_back(entry);
+  endfunction
+
+  function automatic void status_step(input int count);
+    frames_since_reset++;
+    status_push(count, $realtime + (BUSY_FALL_LIMIT + 1) * core_period);
+  endfunction
+
+  initial status_push(0, 0.0);
+
+  always @(negedge core_rst_n) begin
+    frames_since_reset = 0;
+    status_push(0, $realtime);
+  end
+
+  // a ring reset clears the snapshots, which read zero until the ring's own reset has ended
+  always @(negedge ring_rst_n) begin
+    ring_zero_from  = $realtime;
+    ring_zero_until = -1.0;
+  end
+
+  always @(posedge ring_rst_n) begin
+    ring_zero_until = $realtime + 2.0 * RING_PERIOD;
+  end
 
   function automatic bit half_in_range(input logic [15:0] value, input logic [15:0] low, input logic [15:0] high);
     return value >= low && value <= high;
@@ -253,6 +312,10 @@
       logic [31:0] data;
 
       // a core reset cuts the frame in progress short
+      if (!core_rst_n) begin
+        pixel_saturated = 1'b0;
+        frame_saturated = 0;
+      end
       if (!core_rst_n && abort_request != abort_done) begin
         if (beat_index > abort_target) begin
           fail($sformatf("beat %0d passed the end %0d of the frame cut short", beat_index, abort_target));
@@ -326,11 +389,21 @@
                          position == 0 ? "descriptor" : $sformatf("word %0d", position - 1),
                          data, expect_low[beat_index], expect_high[beat_index]));
         end
+        // saturated pixels, counted from the checked beats
         if (position != 0) begin
           lane_binned[pixel / LANE_PIXELS] += longint'(data[15:0]) + longint'(data[31:16]);
+          if (data[15:0] == 16'hFFFF || data[31:16] == 16'hFFFF) begin
+            pixel_saturated = 1'b1;
+          end
+        end
+        if (position == BEATS_PER_PIXEL - 1) begin
+          frame_saturated += int'(pixel_saturated);
+          pixel_saturated = 1'b0;
         end
         if (in_frame == BEATS_PER_FRAME - 1) begin
           frame_done(beat_index / BEATS_PER_FRAME);
+          status_step(frame_saturated);
+          frame_saturated = 0;
           busy_fall_due   = 1'b1;
           busy_fall_cycle = core_cycles;
         end
@@ -531,10 +604,40 @@
 
   // RING ACCESS
   logic [199:0] ring_value;
+  int           captures_checked = 0;
+
+  // A capture must show frame_seq and saturated_pixels as one pair that the core held at most STATUS_AGE
+  // ring cycles before the capture edge: the count of the frame before frame_seq, 0 after a core reset.
+  task automatic check_saturated(input realtime capture_time);
+    int      seq;
+    int      count;
+    realtime oldest;
+    bit      found;
+    seq    = int'(ring_value[191:188]);
+    count  = int'(ring_value[199:193]);
+    oldest = capture_time - STATUS_AGE * RING_PERIOD;
+    found  = seq == 0 && count == 0 && ring_zero_from <= capture_time
+             && (ring_zero_until < 0.0 || ring_zero_until >= oldest);
+    foreach (status_history[i]) begin
+      if (status_history[i].held_from <= capture_time
+          && (status_history[i].held_until < 0.0 || status_history[i].held_until >= oldest)
+          && status_history[i].seq == seq && status_history[i].count == count) begin
+        found = 1'b1;
+      end
+    end
+    if (!found) begin
+      fail($sformatf("capture at %0.3f ns: frame_seq %0d with saturated_pixels %0d, the core holds %0d with %0d",
+                     capture_time, seq, count, status_history[$].seq, status_history[$].count));
+    end
+    captures_checked++;
+  endtask
 
   task automatic ring_access(input logic [199:0] data_in, input bit do_update);
+    realtime capture_time;
     @(negedge ring_clk);
     ring_capture = 1'b1;
+    @(posedge ring_clk);
+    capture_time = $realtime;
     @(negedge ring_clk);
     ring_capture = 1'b0;
     for (int i = 0; i < 200; i++) begin
@@ -545,6 +648,7 @@
     end
     ring_shift = 1'b0;
     ring_in    = 1'b0;
+    check_saturated(capture_time);
     if (do_update) begin
       ring_update = 1'b1;
       @(negedge ring_clk);
@@ -933,8 +1037,8 @@
       fail($sformatf("%0d beats seen, %0d expected", beat_index, total_beats));
     end
     if (!failed) begin
-      $display("test %s: %0d frames, %0d beats checked, %0d core cycles", test_name, total_frames, beat_index,
-               core_cycles);
+      $display("test %s: %0d frames, %0d beats checked, %0d core cycles, %0d ring captures checked", test_name,
+               total_frames, beat_index, core_cycles, captures_checked);
       $display("BENCH PASS");
     end
     $finish;
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,7 +6,7 @@
 from pathlib import Path
 
 from vaduz_hist import (BEATS_PER_FRAME, DEFAULTS, FIFO_DEPTH, LANE_PIXELS, LINK_PATTERNS, PIXELS, Config, Model,
-                        decode, lane_word, marker_word)
+                        decode, lane_word, marker_word, slot_of)
 
 HEADER = "// Generated by model/gen_cases.py from the reference model; regenerate with: python3 model/gen_cases.py\n"
 
@@ -162,16 +162,44 @@
     def check_status_after_ring_reset(self, settled):
         """Status fields read zero until the first snapshot after a ring reset, which is never stale."""
         for name, lsb, width, lo, hi in self.model.status():
-            if lsb >= 72 and name != "zero":
+            if lsb >= 72:
                 self.op(OP_CHECK_FIELD, lsb << 48 | width << 40 | (0 if settled else 2) << 32)
                 self.program.append(lo << 32 | hi)
 
     def check_config(self):
         for name, lsb, width, lo, hi in self.model.status():
-            if lsb < 72 or name == "zero":
+            if lsb < 72:
                 self.op(OP_CHECK_FIELD, lsb << 48 | width << 40)
                 self.program.append(lo << 32 | hi)
 
+    def check_core_status(self, during=None, settle=0):
+        """Ring read of frame_seq and saturated_pixels, inside the next readout when during gives its beat."""
+        if during is not None:
+            self.op(OP_WAIT_BEATS, len(self.model.frames) * BEATS_PER_FRAME + during)
+        if settle:
+            self.wait_edges(CLK_RING, settle)
+        self.op(OP_RING_READ)
+        self.time = self.ring_access_end(self.time)[1]
+        for name, lsb, width, lo, hi in self.model.status():
+            if name in ("frame_seq", "saturated_pixels"):
+                self.op(OP_CHECK_FIELD, lsb << 48 | width << 40)
+                self.program.append(lo << 32 | hi)
+
+    def read_at_readout_end(self, ring_edges=None):
+        """Ring read at the last beat, or the given ring edges after readout_busy falls; the bench checks it."""
+        self.model.wait_readout()
+        frames = len(self.model.frames)
+        self.time += (BEATS_PER_FRAME + 60) * CORE_PERIOD
+        if ring_edges is None:
+            self.op(OP_WAIT_BEATS, frames * BEATS_PER_FRAME)
+            self.op(OP_RING_READ)
+            self.op(OP_WAIT_FRAMES, frames)
+        else:
+            self.op(OP_WAIT_FRAMES, frames)
+            self.wait_edges(CLK_RING, ring_edges)
+            self.op(OP_RING_READ)
+        self.time = self.ring_access_end(self.time)[1]
+
     def check_ring_zero(self):
         self.op(OP_RING_READ)
         self.time = self.ring_access_end(self.time)[1]
@@ -706,16 +734,31 @@
         stream += [word(lane_word(pixel, 100 + k % 3)) for k in range(60)]
         if lane == 1:
             stream = [word(lane_word(rng.choice((5, 13, 21, 29)), rng.randrange(4096))) for _ in range(12)] + stream
-        stream.append(word(near, count=65_340 if lane == 0 else 65_300))
+        # lane A's bin goes past 65535, lane B's stops at 65534 and leaves pixel 38 unsaturated
+        stream.append(word(near, count=65_340 if lane == 0 else 65_244))
         stream.append(word(marker_word(0), closing=True))
         lanes[lane] = stream
     c.segment(*lanes)
-    c.wait_readout()
-    assert all(c.model.frames[-1][p][1][70] == 0xFFFF and c.model.frames[-1][p][1][71] == 230 for p in (5, 38))
+    c.read_at_readout_end()
+    bins = [c.model.frames[-1][p][1] for p in (5, 38)]
+    assert bins[0][70] == 0xFFFF and bins[1][70] == 0xFFFE and bins[0][71] == bins[1][71] == 230
+    assert c.model.saturated == (1, 1)
+
+    # saturated pixels: slot 1 of pixel 5's new fine window, in the word after the descriptor, and the last
+    # coarse bin of pixel 63, in the last word of the frame
+    assert slot_of(c.model.table[5], 385) == 1 and slot_of(c.model.table[PIXELS - 1], 4095) == 127
+    lanes = [[word(lane_word(5, 385), count=65_535), closing_marker(cfg)],
+             [word(lane_word(LANE_PIXELS - 1, 4095), count=65_540), closing_marker(cfg)]]
+    c.segment(*lanes)
+    c.check_core_status(during=2000)
+    c.read_at_readout_end(ring_edges=1)
+    assert c.model.saturated == (2, 2)
+
     lanes = [[word(lane_word(5 + lane, ts)) for ts in (384, 384, 448, 400, 100)] + [closing_marker(cfg)]
              for lane in (0, 1)]
     c.segment(*lanes)
-    c.wait_readout()
+    c.check_core_status(during=3000)
+    c.read_at_readout_end(ring_edges=3)
     c.check_status()
     return c
 
@@ -726,6 +769,7 @@
     c.config(cfg)
     c.op(OP_TREADY, 60)
     c.sync_frame()
+    c.check_core_status(settle=12)
     targets = random_targets(c.rng)
     for number in range(2):
         c.segment(*random_frame(c, cfg, 20, targets))
@@ -739,6 +783,9 @@
         c.op(OP_TREADY, 35 + 40 * number)
         c.wait_readout()
         c.op(OP_TREADY, 60)
+
+        # stalls change the readout's length, which must not change the count
+        c.check_core_status(settle=12)
     c.check_status()
     return c
 
@@ -944,9 +991,19 @@
     c.wait_readout()
     c.check_status()
 
-    # core reset while a frame streams out
+    # one saturated pixel and one at 65534, so the frame cut short below starts with a count of 1
+    assert slot_of(c.model.table[12], 2150) == 97 and slot_of(c.model.table[62], 4000) == 126
+    c.segment(*two_lanes(cfg, [word(lane_word(12, 2150), count=65_535)],
+                         [word(lane_word(30, 4000), count=65_534)]))
+    c.read_at_readout_end(ring_edges=2)
+    assert c.model.saturated == (1, 1)
+
+    # Core reset while a frame streams out, with the count held before it and cleared in the first ring
+    # cycle after the clear sweep. A capture during the reset shows the status crossing's reset value, so it
+    # cannot tell a cleared count from a kept one.
     c.segment(*random_frame(c, cfg, 10, targets))
     frames = len(c.model.frames)
+    c.check_core_status(during=200)
     c.model.wait_readout(abort=True)
     c.op(OP_WAIT_BEATS, frames * BEATS_PER_FRAME + 1500)
     c.op(OP_ABORT, (frames + 1) * BEATS_PER_FRAME)
@@ -955,6 +1012,7 @@
     c.model.core_reset(c.time, True)
     c.wait_ns(200)
     c.core_release()
+    c.check_core_status()
     c.sync_frame()
     c.segment(*random_frame(c, cfg, 10, targets))
     c.wait_readout()
--- a/model/vaduz_hist.py
+++ b/model/vaduz_hist.py
@@ -193,6 +193,7 @@
         self.frame = RUN
         self.deadline = None
         self.frame_seq = 0
+        self.saturated = (0, 0)
         self.short_frames = Count()
         for lane in self.lanes:
             lane.framing = Count()
@@ -384,10 +385,12 @@
                 raise ModelError(f"pixel {p}: an uncertain bin reaches a window threshold")
             self.table[p] = after
         self.frames.append(pixels)
+        counted = (sum(BIN_MAX in bins for bins in self.lo), sum(BIN_MAX in bins for bins in self.hi))
         self.lo = [[0] * SLOTS for _ in range(PIXELS)]
         self.hi = [[0] * SLOTS for _ in range(PIXELS)]
         if abort:
             return
+        self.saturated = counted
         self.active = self.copy
         for lane in self.lanes:
             if lane.state == CLOSED:
@@ -431,7 +434,7 @@
                 ("short_frames", 180, 8, self.short_frames.lo, self.short_frames.hi),
                 ("frame_seq", 188, 4, self.frame_seq, self.frame_seq),
                 ("readout_busy", 192, 1, 0, 0),
-                ("zero", 193, 7, 0, 0)]
+                ("saturated_pixels", 193, 7, *self.saturated)]
         return out
 
 
