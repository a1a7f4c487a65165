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
+build/eco2/src/rtl/vh_sync2.sv
+build/eco2/src/rtl/vh_reset_sync.sv
+build/eco2/src/rtl/vh_clock_gate.sv
+build/eco2/src/rtl/vh_cdc_gray.sv
+build/eco2/src/rtl/vh_cdc_config.sv
+build/eco2/src/rtl/vh_cdc_status.sv
+build/eco2/src/rtl/vh_ring.sv
+build/eco2/src/rtl/vh_lane_capture.sv
+build/eco2/src/rtl/vh_link_checker.sv
+build/eco2/src/rtl/vh_lane_fifo.sv
+build/eco2/src/rtl/vh_window_table.sv
+build/eco2/src/rtl/vh_dispatch.sv
+build/eco2/src/rtl/vh_bank_queue.sv
+build/eco2/src/rtl/vh_bank_sram.sv
+build/eco2/src/rtl/vh_bank.sv
+build/eco2/src/rtl/vh_frame_ctrl.sv
+build/eco2/src/rtl/vh_readout.sv
+build/eco2/src/rtl/vh_stream_out.sv
+build/eco2/src/rtl/vaduz_hist.sv
+build/eco2/src/tb/cells/sg13g2_slgcp_1.sv
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-tb/vaduz_hist_tb.sv
+build/eco2/src/tb/vaduz_hist_tb.sv
--- a/tb/vaduz_hist_tb.sv
+++ b/tb/vaduz_hist_tb.sv
@@ -8,7 +8,7 @@
   localparam int LANE_PIXELS     = PIXELS / 2;
   localparam int BEATS_PER_PIXEL = 65;
   localparam int BEATS_PER_FRAME = PIXELS * BEATS_PER_PIXEL;
-  localparam int MAX_FRAMES      = 16;
+  localparam int MAX_FRAMES      = 32;
   localparam int MAX_BEATS       = MAX_FRAMES * BEATS_PER_FRAME;
   localparam int PROGRAM_DEPTH   = 4096;
   localparam int LANE_DEPTH      = 32768;
@@ -16,6 +16,8 @@
   localparam int SCAN_CHAINS     = 10;
   localparam int BUSY_FALL_LIMIT = 12;  // core cycles from the last beat to readout_busy low
   localparam int STATUS_AGE      = 8;   // ring cycles a captured status field may lag its source
+  localparam int MAX_CANDIDATES  = 12;  // window tables that one frame's descriptors may come from
+  localparam int MAX_TRIALS      = 16;
 
   // PROGRAM OPCODES
   localparam logic [7:0] OP_HEADER      = 8'h01;
@@ -39,6 +41,9 @@
   localparam logic [7:0] OP_CHECK_FIELD = 8'h32;
   localparam logic [7:0] OP_RING_CAPTURE = 8'h33;
   localparam logic [7:0] OP_CHECK_RING_OUT = 8'h34;
+  localparam logic [7:0] OP_RING_SHIFT  = 8'h35;
+  localparam logic [7:0] OP_HOLD_TRIAL  = 8'h36;
+  localparam logic [7:0] OP_HOLD_CHECK  = 8'h37;
   localparam logic [7:0] OP_TREADY      = 8'h40;
   localparam logic [7:0] OP_FIGURES     = 8'h41;
   localparam logic [7:0] OP_CHECK_BUSY  = 8'h42;
@@ -156,6 +161,26 @@
   int          total_beats;
   bit          loaded = 1'b0;
 
+  // DESCRIPTOR CANDIDATES
+  // A readout that holds its windows leaves the table as it was, so the model gives each descriptor with every
+  // window table that the frame may have been binned with, keyed by the readouts since the one that wrote it.
+  // One key must fit every pixel of a frame, and it is 0 or one more than the previous frame's.
+  logic [31:0] candidate_value [MAX_FRAMES][PIXELS][MAX_CANDIDATES];
+  int          candidate_key   [MAX_FRAMES][PIXELS][MAX_CANDIDATES];
+  int          candidate_count [MAX_FRAMES][PIXELS];
+  int          frame_key       [MAX_FRAMES];
+
+  task automatic add_candidate(input int frame, input int pixel, input int key, input logic [31:0] value);
+    int count;
+    count = candidate_count[frame][pixel];
+    if (count == MAX_CANDIDATES || key > 31) begin
+      fail($sformatf("frame %0d pixel %0d: too many descriptor candidates", frame, pixel));
+    end
+    candidate_value[frame][pixel][count] = value;
+    candidate_key[frame][pixel][count]   = key;
+    candidate_count[frame][pixel]        = count + 1;
+  endtask
+
   task automatic load_case();
     string folder;
     int    frame;
@@ -164,7 +189,7 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco2/src/tests/cases/", test_name, "/"};
     for (int i = 0; i < PROGRAM_DEPTH; i++) program_mem[i] = '0;
     for (int i = 0; i < LANE_DEPTH; i++) begin
       lane_a_mem[i] = '0;
@@ -175,6 +200,10 @@
       expect_low[i]  = '0;
       expect_high[i] = '0;
     end
+    for (int i = 0; i < MAX_FRAMES; i++) begin
+      frame_key[i] = -1;
+      for (int j = 0; j < PIXELS; j++) candidate_count[i][j] = 0;
+    end
     $readmemh({folder, "program.hex"}, program_mem);
     $readmemh({folder, "lane_a.hex"}, lane_a_mem);
     $readmemh({folder, "lane_b.hex"}, lane_b_mem);
@@ -202,7 +231,9 @@
           beat  = frame * BEATS_PER_FRAME + pixel * BEATS_PER_PIXEL;
           expect_low[beat]  = line[31:0];
           expect_high[beat] = line[31:0];
+          add_candidate(frame, pixel, int'(line[39:32]), line[31:0]);
         end
+        4'h4: add_candidate(frame, int'(line[55:48]), int'(line[39:32]), line[31:0]);
         4'h3: begin
           beat = frame * BEATS_PER_FRAME + int'(line[55:48]) * BEATS_PER_PIXEL + 1 + int'(line[46:41]);
           if (line[40]) begin
@@ -224,8 +255,11 @@
 
   realtime core_rise_time = 0.0;
 
+  realtime core_tick = 8.334;
+
   always @(posedge core_clk) begin
     core_cycles <= core_cycles + 1;
+    if (core_rise_time > 0.0) core_tick = $realtime - core_rise_time;
     core_rise_time = $realtime;
   end
 
@@ -300,6 +334,36 @@
     ring_zero_until = $realtime + 2.0 * RING_PERIOD;
   end
 
+  // one key fits every descriptor of the frame so far
+  logic [31:0] key_fit;
+  int          last_key = 0;
+
+  task automatic check_descriptor(input int frame, input int pixel, input logic [31:0] data);
+    logic [31:0] fit;
+    fit = '0;
+    for (int i = 0; i < candidate_count[frame][pixel]; i++) begin
+      if (data == candidate_value[frame][pixel][i]) fit[candidate_key[frame][pixel][i]] = 1'b1;
+    end
+    if (pixel == 0) key_fit = '1;
+    key_fit &= fit;
+    if (key_fit == 0) begin
+      fail($sformatf("frame %0d pixel %0d descriptor: tdata %08x, expected %08x%s", frame, pixel, data,
+                     candidate_value[frame][pixel][0],
+                     candidate_count[frame][pixel] > 1 ? " or another window table's, as for earlier pixels" : ""));
+    end
+    if (pixel == PIXELS - 1) begin
+      fit = key_fit & (32'd1 | (32'd1 << (last_key + 1)));
+      if ($countones(fit) != 1) begin
+        fail($sformatf("frame %0d: the descriptors fit %0d window tables that the last readouts may have left",
+                       frame, $countones(fit)));
+      end
+      for (int key = 0; key < 32; key++) begin
+        if (fit[key]) last_key = key;
+      end
+      frame_key[frame] = last_key;
+    end
+  endtask
+
   function automatic bit half_in_range(input logic [15:0] value, input logic [15:0] low, input logic [15:0] high);
     return value >= low && value <= high;
   endfunction
@@ -382,7 +446,9 @@
           fail($sformatf("frame %0d pixel %0d beat %0d: tuser %b tlast %b", beat_index / BEATS_PER_FRAME, pixel,
                          position, m_axis_tuser, m_axis_tlast));
         end
-        if (!half_in_range(data[15:0], expect_low[beat_index][15:0], expect_high[beat_index][15:0])
+        if (position == 0) begin
+          check_descriptor(beat_index / BEATS_PER_FRAME, pixel, data);
+        end else if (!half_in_range(data[15:0], expect_low[beat_index][15:0], expect_high[beat_index][15:0])
             || !half_in_range(data[31:16], expect_low[beat_index][31:16], expect_high[beat_index][31:16])) begin
           fail($sformatf("frame %0d pixel %0d %s: tdata %08x, expected %08x..%08x",
                          beat_index / BEATS_PER_FRAME, pixel,
@@ -684,6 +750,182 @@
     end
   endtask
 
+  // WINDOW HOLD AT READOUT START
+  // Each trial flips window_hold with an update strobe that the bench places against lane B's closing marker,
+  // whose FIFO write starts the frame's readout a fixed number of core cycles later. The lead is the number of
+  // core edges from the update edge to that FIFO write, negative when the update comes later. Every edge
+  // involved stays at least 0.5 ns from a core edge, so the synchronizers give one outcome. A readout takes the
+  // new value when the update leads by enough, and the leads of later trials close in on that step. One
+  // trial's outcome shows in the next frame's descriptors only, so each lead is chosen from all but the
+  // latest trial's outcome.
+  localparam int LEAD_LOW  = -15;  // an update this much after the marker reaches the copy after readout_start
+  localparam int LEAD_HIGH = 9;    // and one this much ahead reaches it before
+
+  realtime lane_b_rise_time = 0.0;
+  realtime ring_rise_time = 0.0;
+  int      trial_count = 0;
+  int      trial_frame [MAX_TRIALS];
+  int      trial_lead  [MAX_TRIALS];
+  bit      trial_value [MAX_TRIALS];
+
+  always @(posedge lane_b_clk) lane_b_rise_time = $realtime;
+  always @(posedge ring_clk) ring_rise_time = $realtime;
+
+  // core edges in (from, to], negative when to comes first
+  function automatic int core_edges(input realtime from, input realtime to);
+    return int'($floor((to - core_rise_time) / core_tick)) - int'($floor((from - core_rise_time) / core_tick));
+  endfunction
+
+  function automatic realtime core_margin(input realtime t);
+    realtime phase;
+    phase = (t - core_rise_time) - $floor((t - core_rise_time) / core_tick) * core_tick;
+    return phase < core_tick - phase ? phase : core_tick - phase;
+  endfunction
+
+  // 1 when the readout took the new value, 0 when not, -1 while the next frame's descriptors are not all seen
+  function automatic int trial_taken(input int trial);
+    int key;
+    key = frame_key[trial_frame[trial] + 1];
+    if (key < 0) return -1;
+    return trial_value[trial] ? int'(key != 0) : int'(key == 0);
+  endfunction
+
+  function automatic int next_lead();
+    int low;
+    int high;
+    int pending;
+    int lead;
+    bit low_seen;
+    bit high_seen;
+    bit has_pending;
+    low         = LEAD_LOW;
+    high        = LEAD_HIGH;
+    low_seen    = 1'b0;
+    high_seen   = 1'b0;
+    has_pending = 1'b0;
+    pending     = 0;
+    for (int i = 0; i < trial_count; i++) begin
+      case (trial_taken(i))
+        -1: begin
+          pending     = trial_lead[i];
+          has_pending = 1'b1;
+        end
+        1: if (trial_lead[i] < high) begin
+          high      = trial_lead[i];
+          high_seen = 1'b1;
+        end
+        default: if (trial_lead[i] > low) begin
+          low      = trial_lead[i];
+          low_seen = 1'b1;
+        end
+      endcase
+    end
+
+    // found: repeat both sides
+    if (high - low <= 1 && low_seen && high_seen) return trial_count % 2 ? low : high;
+
+    // halve the larger side of the pending lead
+    if (has_pending && pending > low && pending < high) begin
+      if (pending - low > high - pending) begin
+        lead = pending - low > 1 ? (low + pending) >>> 1 : pending;
+      end else begin
+        lead = high - pending > 1 ? (pending + high + 1) >>> 1 : pending;
+      end
+      if (lead == pending) lead = low_seen ? high : low;
+      return lead;
+    end
+    return (low + high) >>> 1;
+  endfunction
+
+  task automatic hold_trial(input logic [20:0] marker, input bit value);
+    int      lead;
+    realtime start;
+    realtime update_edge;
+    realtime capture_edge;
+    bit      found;
+    if (trial_count == MAX_TRIALS) begin
+      fail("too many window hold trials");
+    end
+    if (readout_busy) begin
+      fail("window hold trial while a readout runs");
+    end
+    lead  = next_lead();
+    start = $realtime;
+    found = 1'b0;
+    update_edge  = 0.0;
+    capture_edge = 0.0;
+    for (int j = 2; j < 64 && !found; j++) begin
+      update_edge = ring_rise_time + j * RING_PERIOD;
+      if (core_margin(update_edge) >= 0.5) begin
+        for (int i = 2; i < 400 && !found; i++) begin
+          capture_edge = lane_b_rise_time + i * LANE_B_PERIOD;
+          found = capture_edge - 1.5 * LANE_B_PERIOD > start + 1.0
+                  && core_margin(capture_edge + LANE_B_PERIOD) >= 0.5
+                  && core_edges(update_edge, capture_edge + LANE_B_PERIOD) == lead;
+        end
+      end
+    end
+    if (!found) begin
+      fail($sformatf("no ring edge and lane B edge %0d core cycles apart", lead));
+    end
+    trial_frame[trial_count] = beat_index / BEATS_PER_FRAME;
+    trial_lead[trial_count]  = lead;
+    trial_value[trial_count] = value;
+    trial_count++;
+
+    // update strobe for the chosen ring edge, marker driven on the lane B edge before its capture
+    fork
+      begin
+        #(update_edge - RING_PERIOD + 1.0 - $realtime);
+        @(negedge ring_clk);
+        ring_update = 1'b1;
+        @(negedge ring_clk);
+        ring_update = 1'b0;
+      end
+      begin
+        #(capture_edge - 1.5 * LANE_B_PERIOD + 1.0 - $realtime);
+        send(1, marker, 0);
+      end
+    join
+  endtask
+
+  task automatic hold_check();
+    int low;
+    int high;
+    bit low_seen;
+    bit high_seen;
+    low       = LEAD_LOW;
+    high      = LEAD_HIGH;
+    low_seen  = 1'b0;
+    high_seen = 1'b0;
+    for (int i = 0; i < trial_count; i++) begin
+      int    taken;
+      string outcome;
+      taken   = trial_taken(i);
+      outcome = taken == 1 ? "taken" : "not taken";
+      $display("window hold trial %0d: window_hold %0d, update leads the marker by %0d core cycles, %s", i,
+               trial_value[i], trial_lead[i], outcome);
+      if (taken < 0) begin
+        fail($sformatf("window hold trial %0d has no outcome", i));
+      end else if (taken == 1 && trial_lead[i] < high) begin
+        high      = trial_lead[i];
+        high_seen = 1'b1;
+      end else if (taken == 0 && trial_lead[i] > low) begin
+        low      = trial_lead[i];
+        low_seen = 1'b1;
+      end
+    end
+    if (!low_seen || !high_seen || high != low + 1) begin
+      fail($sformatf("window hold: no step from not taken to taken between leads %0d and %0d", LEAD_LOW, LEAD_HIGH));
+    end
+    for (int i = 0; i < trial_count; i++) begin
+      if ((trial_lead[i] >= high) != (trial_taken(i) == 1)) begin
+        fail($sformatf("window hold trial %0d at lead %0d disagrees with the step at lead %0d", i, trial_lead[i],
+                       high));
+      end
+    end
+  endtask
+
   // PROGRAM
   longint core_release_cycle = 0;
   int     pc;
@@ -821,6 +1063,20 @@
         OP_RING_READ: begin
           ring_access('0, 1'b0);
         end
+        OP_RING_SHIFT: begin
+          logic [199:0] data;
+          data = '0;
+          data[63:0]  = program_mem[pc];
+          data[71:64] = program_mem[pc + 1][7:0];
+          pc += 2;
+          ring_access(data, 1'b0);
+        end
+        OP_HOLD_TRIAL: begin
+          hold_trial(op[20:0], op[32]);
+        end
+        OP_HOLD_CHECK: begin
+          hold_check();
+        end
         OP_CHECK_FIELD: begin
           check_field(op, program_mem[pc]);
           pc++;
@@ -898,6 +1154,8 @@
     for (int pixel = 0; pixel < PIXELS; pixel++) begin
       expect_low[frame * BEATS_PER_FRAME + pixel * BEATS_PER_PIXEL]  = descriptor;
       expect_high[frame * BEATS_PER_FRAME + pixel * BEATS_PER_PIXEL] = descriptor;
+      candidate_count[frame][pixel] = 0;
+      add_candidate(frame, pixel, 0, descriptor);
     end
   endtask
 
--- a/model/vaduz_hist.py
+++ b/model/vaduz_hist.py
@@ -31,12 +31,13 @@
     close_wait: int = 512
     track_min: int = 8
     acquire_min: int = 16
+    window_hold: int = 0
     reserved: int = 0
 
     def pack(self):
         return (self.lane_enable[0] | self.lane_enable[1] << 1 | self.link_test[0] << 2 | self.link_test[1] << 3
                 | self.wcfg0 << 4 | self.wcfg1 << 6 | self.shots_per_frame << 8 | self.close_wait << 20
-                | self.track_min << 36 | self.acquire_min << 52 | self.reserved << 68)
+                | self.track_min << 36 | self.acquire_min << 52 | self.window_hold << 68 | self.reserved << 69)
 
     @property
     def closing_index(self):
@@ -187,7 +188,8 @@
         self.clear_core()
 
     def clear_core(self):
-        self.table = [[(0, 0, 0), (0, 0, 0)] for _ in range(PIXELS)]
+        self.tables = {0: [[(0, 0, 0), (0, 0, 0)] for _ in range(PIXELS)]}
+        self.hold_effect = 0
         self.lo = [[0] * SLOTS for _ in range(PIXELS)]
         self.hi = [[0] * SLOTS for _ in range(PIXELS)]
         self.frame = RUN
@@ -200,6 +202,16 @@
             lane.fifo.clear()
             lane.last = None
 
+    # WINDOW TABLE
+    # A readout that holds its windows leaves the table as it was, so the table is known as a set of candidates,
+    # each keyed by the number of readouts since the one that wrote it. A readout whose hold the bench cannot
+    # predict keeps both outcomes, and the bench finds the one the design took from the next descriptors.
+    @property
+    def table(self):
+        if len(self.tables) != 1:
+            raise ModelError("the window table is one of several candidates")
+        return next(iter(self.tables.values()))
+
     # EVENTS
     def advance(self, time):
         if self.frame == CLOSING and time >= self.deadline:
@@ -350,7 +362,10 @@
         lane.fifo.popleft()
 
     def bin(self, pixel, ts, maybe):
-        slot = slot_of(self.table[pixel], ts)
+        slots = {slot_of(table[pixel], ts) for table in self.tables.values()}
+        if len(slots) != 1:
+            raise ModelError(f"pixel {pixel}: timestamp {ts} maps to a slot that depends on the window table")
+        slot = slots.pop()
         self.hi[pixel][slot] = min(self.hi[pixel][slot] + 1, BIN_MAX)
         if not maybe:
             self.lo[pixel][slot] = min(self.lo[pixel][slot] + 1, BIN_MAX)
@@ -368,23 +383,32 @@
         self.close_frame()
 
     # READOUT
-    def wait_readout(self, abort=False):
+    def wait_readout(self, abort=False, either=False):
+        """One readout. The core copy's window_hold at its start decides the table writes, or either outcome."""
         if self.frame == CLOSING:
             self.expire()
         if self.frame != DRAIN:
             raise ModelError(f"no frame to read out (frame state {self.frame})")
+        hold = self.copy.window_hold
         pixels = []
+        written = []
         for p in range(PIXELS):
-            entry = self.table[p]
-            pixels.append((descriptor(entry, self.frame_seq), self.lo[p], self.hi[p]))
-            after = next_entry(self.lo[p], entry, self.active)
-            if next_entry(self.hi[p], entry, self.active) != after:
-                raise ModelError(f"pixel {p}: next windows depend on uncertain bins")
+            descriptors = {k: descriptor(table[p], self.frame_seq) for k, table in self.tables.items()}
+            pixels.append((descriptors, self.lo[p], self.hi[p]))
+            afters = set()
+            for table in self.tables.values():
+                after = next_entry(self.lo[p], table[p], self.active)
+                if next_entry(self.hi[p], table[p], self.active) != after:
+                    raise ModelError(f"pixel {p}: next windows depend on uncertain bins")
+                afters.add(tuple(after))
             if any(h != l and h >= min(self.active.track_min, self.active.acquire_min)
                    for l, h in zip(self.lo[p], self.hi[p])):
                 raise ModelError(f"pixel {p}: an uncertain bin reaches a window threshold")
-            self.table[p] = after
+            if len(afters) != 1 and (either or not hold):
+                raise ModelError(f"pixel {p}: the written windows depend on the window table candidate")
+            written.append(list(afters.pop()))
         self.frames.append(pixels)
+        self.update_table(written, hold, either)
         counted = (sum(BIN_MAX in bins for bins in self.lo), sum(BIN_MAX in bins for bins in self.hi))
         self.lo = [[0] * SLOTS for _ in range(PIXELS)]
         self.hi = [[0] * SLOTS for _ in range(PIXELS)]
@@ -399,10 +423,26 @@
         self.frame = RUN
         self.update_lanes()
 
+    def update_table(self, written, hold, either):
+        held = {k + 1: table for k, table in self.tables.items()}
+        self.hold_effect = 0
+        if len(self.tables) == 1:
+            self.hold_effect = sum(a[:2] != b[:2] for a, b in zip(written, self.table))
+        if either:
+            self.tables = {0: written, **held}
+            keys = [[descriptor(entry, 0) for entry in table] for table in self.tables.values()]
+            if len(set(map(tuple, keys))) != len(keys):
+                raise ModelError("two window table candidates give the same descriptors")
+        elif hold:
+            self.tables = held
+        else:
+            self.tables = {0: written}
+
     def beats(self, frame):
-        """Expected beats of one readout as (tuser, tlast, low bound, high bound)."""
+        """Expected beats of one readout as (tuser, tlast, low bound, high bound), with the first candidate."""
         out = []
-        for p, (desc, lo, hi) in enumerate(frame):
+        for p, (descriptors, lo, hi) in enumerate(frame):
+            desc = descriptors[min(descriptors)]
             out.append((int(p == 0), 0, desc, desc))
             for w in range(WORDS_PER_PIXEL):
                 low = lo[2 * w] | lo[2 * w + 1] << 16
@@ -420,7 +460,7 @@
             ("wcfg0", 4, 2, self.shadow.wcfg0), ("wcfg1", 6, 2, self.shadow.wcfg1),
             ("shots_per_frame", 8, 12, self.shadow.shots_per_frame), ("close_wait", 20, 16, self.shadow.close_wait),
             ("track_min", 36, 16, self.shadow.track_min), ("acquire_min", 52, 16, self.shadow.acquire_min),
-            ("reserved", 68, 4, self.shadow.reserved),
+            ("window_hold", 68, 1, self.shadow.window_hold), ("reserved", 69, 3, self.shadow.reserved),
         ]
         out = [(name, lsb, width, value, value) for name, lsb, width, value in fields]
         for prefix, lane, base in (("lane_a", a, 72), ("lane_b", b, 118)):
@@ -484,6 +524,10 @@
     bins[31] = 30
     assert next_entry(bins, [(4064, 2, 0), (0, 0, 0)], Config())[0] == (4064, 2, 0)
 
+    # window_hold in bit 68, reserved bits 71:69 above it
+    assert Config(window_hold=1, reserved=5).pack() >> 68 == 0b1011
+    assert DEFAULTS.pack() >> 68 == 0
+
     # parity and decode
     word = lane_word(5, 1000)
     assert decode(word) == (1, 5, 1000, 0, True)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,7 +2,7 @@
 import random
 import sys
 from collections import deque
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 from pathlib import Path
 
 from vaduz_hist import (BEATS_PER_FRAME, DEFAULTS, FIFO_DEPTH, LANE_PIXELS, LINK_PATTERNS, PIXELS, Config, Model,
@@ -30,6 +30,7 @@
 OP_LANES_START, OP_LANES_WAIT, OP_LANES_STOP, OP_WAIT_SIGNAL = 0x20, 0x21, 0x22, 0x23
 OP_WAIT_FRAMES, OP_WAIT_BEATS, OP_WAIT_SWEEP, OP_CHECK_QUIET, OP_ABORT = 0x24, 0x25, 0x26, 0x27, 0x28
 OP_RING_WRITE, OP_RING_READ, OP_CHECK_FIELD, OP_RING_CAPTURE, OP_CHECK_RING_OUT = 0x30, 0x31, 0x32, 0x33, 0x34
+OP_RING_SHIFT, OP_HOLD_TRIAL, OP_HOLD_CHECK = 0x35, 0x36, 0x37
 OP_TREADY, OP_FIGURES, OP_CHECK_BUSY, OP_CHECK_CLOSE = 0x40, 0x41, 0x42, 0x43
 
 # LANE ITEM KINDS
@@ -144,6 +145,28 @@
         if settle:
             self.wait_edges(CLK_LANE_A, 20)
 
+    def ring_shift(self, cfg):
+        """Capture and shift a configuration in, with its update left to a later step."""
+        value = cfg.pack()
+        self.op(OP_RING_SHIFT)
+        self.program += [value & (2**64 - 1), value >> 64]
+        self.time = self.ring_access_end(self.time)[0] - 20
+
+    def config_in_readout(self, cfg, beat=300):
+        """A ring write of window_hold alone, from the given beat of the next readout, so that it lands inside it."""
+        assert replace(self.model.copy, window_hold=cfg.window_hold) == cfg
+        self.model.wait_readout()
+        frames = len(self.model.frames)
+        self.op(OP_WAIT_BEATS, (frames - 1) * BEATS_PER_FRAME + beat)
+        value = cfg.pack()
+        self.op(OP_RING_WRITE)
+        self.program += [value & (2**64 - 1), value >> 64]
+        update_edge, end = self.ring_access_end(self.time + beat * CORE_PERIOD)
+        assert end - self.time + 60 < (BEATS_PER_FRAME - 100) * CORE_PERIOD
+        self.op(OP_WAIT_FRAMES, frames)
+        self.time += (BEATS_PER_FRAME + 60) * CORE_PERIOD
+        self.model.config(self.time, cfg)
+
     def check_status(self, skip=(), bits=None, ranges=None):
         self.wait_edges(CLK_RING, 12)
         self.op(OP_RING_READ)
@@ -311,8 +334,12 @@
         expect = []
         for number, frame in enumerate(frames):
             expect.append(1 << 60 | number)
-            for p, (desc, lo, hi) in enumerate(frame):
-                expect.append(2 << 60 | p << 48 | desc)
+            for p, (descriptors, lo, hi) in enumerate(frame):
+                first, *others = sorted(descriptors)
+                assert max(descriptors) < 32
+                expect.append(2 << 60 | p << 48 | first << 32 | descriptors[first])
+                for key in others:
+                    expect.append(4 << 60 | p << 48 | key << 32 | descriptors[key])
                 for slot in range(128):
                     if hi[slot]:
                         expect.append(3 << 60 | p << 48 | slot << 40 | lo[slot] << 16 | hi[slot])
@@ -592,6 +619,89 @@
     return lanes
 
 
+# WINDOW HOLD
+HOLD_CONFIG = Config(wcfg0=2, wcfg1=0, shots_per_frame=2, close_wait=2000, track_min=6, acquire_min=8)
+
+
+def hop_lanes(c, step, returns=8):
+    """Every pixel's returns at offset 40 of a coarse bin that moves with each step, so that a frame acquires a
+    32-stamp window at the start of its bin and its returns miss the windows that any earlier step left."""
+    events = [[], []]
+    for p in range(PIXELS):
+        coarse = (7 * step + p) % 60 + 2
+        events[p // LANE_PIXELS] += [word(lane_word(p % LANE_PIXELS, 64 * coarse + 40 + k % 8)) for k in range(returns)]
+    for lane in (0, 1):
+        c.rng.shuffle(events[lane])
+    return two_lanes(c.model.active, *events)
+
+
+def split_frame(c, lanes, cfg):
+    """The frame's first shot, a ring write while the frame is open, then the rest of the frame."""
+    cut = [next(i for i, item in enumerate(items) if item.kind == K_WORDS and decode(item.word)[3]) + 1
+           for items in lanes]
+    assert not any(lanes[lane][cut[lane] - 1].closing for lane in (0, 1))
+    c.segment(lanes[0][:cut[0]], lanes[1][:cut[1]])
+    c.config(cfg)
+    c.segment(lanes[0][cut[0]:], lanes[1][cut[1]:])
+
+
+def held(c, pixels=24):
+    """The readout just modelled kept windows that writing would have changed in at least this many pixels."""
+    assert c.model.hold_effect >= pixels, c.model.hold_effect
+
+
+def hold_sweep(c, first_step, trials=7):
+    """Updates of window_hold that the bench places around each readout's start, one trial a frame, each
+    flipping the core copy. The bench moves the update a core cycle at a time until two trials one cycle apart
+    have different outcomes, so one of them reaches the copy in the cycle of readout_start."""
+    for trial in range(trials):
+        new = replace(c.model.copy, window_hold=1 - c.model.copy.window_hold)
+        c.ring_shift(new)
+        lanes = hop_lanes(c, first_step + trial)
+        marker = lanes[1].pop()
+        assert marker.closing
+        c.segment(*lanes)
+        c.op(OP_HOLD_TRIAL, new.window_hold << 32 | marker.word)
+        c.time += 3000
+        c.model.word(c.time, 1, marker.word)
+        c.model.wait_readout(either=True)
+        c.op(OP_WAIT_FRAMES, len(c.model.frames))
+        c.time += (BEATS_PER_FRAME + 60) * CORE_PERIOD
+        c.model.config(c.time, new)
+    assert c.model.copy.window_hold == 0
+    c.segment(*hop_lanes(c, first_step + trials))
+    c.wait_readout()
+    c.op(OP_HOLD_CHECK)
+
+
+def window_hold_steps(c):
+    cfg = HOLD_CONFIG
+    hold = replace(cfg, window_hold=1)
+
+    # the old settings switch every window off, then the new ones acquire the bins of step 1
+    c.config(cfg)
+    for step in range(2):
+        c.segment(*hop_lanes(c, step))
+        c.wait_readout()
+
+    # hold written while the frame bins: that readout and the next keep the windows of step 1
+    split_frame(c, hop_lanes(c, 2), hold)
+    c.wait_readout()
+    held(c)
+
+    # cleared during a readout that started with the hold, which still keeps the windows
+    c.segment(*hop_lanes(c, 3))
+    c.config_in_readout(cfg)
+    held(c)
+
+    # set during a readout that started without it, which writes the windows of step 4
+    c.segment(*hop_lanes(c, 4))
+    c.config_in_readout(hold)
+    assert c.model.tables[0][0][0][0] == 64 * ((7 * 4) % 60 + 2)
+
+    # the sweep's first frame carries the windows of step 4
+    hold_sweep(c, 5)
+    c.check_status()
 
 
 # CASES
@@ -686,6 +796,7 @@
             assert table[1][0][0] <= 383 < table[1][0][0] + 48 and table[2][1][0] <= 831 < table[2][1][0] + 16
             assert table[34][1][0] <= 3000 < table[34][1][0] + 16 and table[36][1][1] == 1, table[36]
     c.check_status()
+    window_hold_steps(c)
     return c
 
 
@@ -879,7 +990,7 @@
     return c
 
 
-def reset_lane_frame(c, lane, cfg, targets, hold_cycles, marker_first):
+def reset_lane_frame(c, lane, cfg, targets, hold_cycles, marker_first, signal=1):
     """A frame in which one lane is reset after its third shot and resynchronizes at the sixth edge after release."""
     rng = c.rng
     mask = LANE_MASK[lane]
@@ -888,7 +999,7 @@
     for shot in range(3):
         items += shot_words(rng, lane, 12, targets) + [word(marker_word(shot))]
     items += shot_words(rng, lane, 10, targets)
-    items.append(Item(K_SIGNAL, value=1))
+    items.append(Item(K_SIGNAL, value=signal))
     items += shot_words(rng, lane, 12 if hold_cycles > 10 else 2, targets)
     items.append(Item(K_WAIT_RELEASE))
 
@@ -905,7 +1016,7 @@
 
     other = frame_items(rng, 1 - lane, cfg, 9, targets)
     clock = (CLK_LANE_A, CLK_LANE_B)[lane]
-    actions = [("wait_signal", lane, 1), ("wait_fall", clock, 1), ("wait_ns", period - 1.2), ("assert", mask),
+    actions = [("wait_signal", lane, signal), ("wait_fall", clock, 1), ("wait_ns", period - 1.2), ("assert", mask),
                ("wait_fall", clock, hold_cycles), ("wait_ns", period - 1.0), ("release", mask)]
     lanes = [items, other] if lane == 0 else [other, items]
     c.segment(*lanes, actions=actions)
@@ -953,6 +1064,33 @@
         c.check_status()
     c.sync_frame()
     c.check_status()
+
+    # Window hold set: each lane reset alone in mid-traffic, then a ring reset, with the first access after
+    # each, leave it in force. The ring reset returns the shadow's bit to 0 while the core copy keeps it, so
+    # the table keeps this frame's windows until the next update clears the hold.
+    c.segment(*random_frame(c, cfg, 80, targets))
+    c.wait_readout()
+    hold = replace(cfg, window_hold=1, reserved=5)
+    c.config(hold)
+    c.check_status()
+    reset_lane_frame(c, 0, hold, targets, 20, False, signal=2)
+    held(c)
+    reset_lane_frame(c, 1, hold, targets, 4, True, signal=2)
+    held(c)
+    actions = [("wait_ns", 900.0), ("assert", RING), ("wait_ns", 400), ("wait_fall", CLK_RING, 1),
+               ("wait_ns", 5), ("release", RING), ("wait_edges", CLK_RING, 2), ("ring_read",)]
+    c.segment(*random_frame(c, hold, 9, targets), actions=actions)
+    c.check_config()
+    c.wait_readout()
+    held(c)
+
+    # tracking resumes on targets moved by half a fine window
+    c.config(cfg)
+    moved = [min(t + 8, 4095) for t in targets]
+    for _ in range(2):
+        c.segment(*random_frame(c, cfg, 80, moved))
+        c.wait_readout()
+    c.check_status()
     return c
 
 
@@ -1017,6 +1155,30 @@
     c.segment(*random_frame(c, cfg, 10, targets))
     c.wait_readout()
     c.check_status()
+
+    # A core reset cuts short a readout that started with the hold set. The table returns to its reset
+    # entries and the core copy reloads the hold from the shadow, so the reset entries stay until the hold is
+    # cleared. The closing markers come in the first lane cycle accepted after the clear sweep.
+    hold = replace(cfg, window_hold=1)
+    c.config(hold)
+    c.segment(*random_frame(c, hold, 40, targets))
+    frames = len(c.model.frames)
+    c.model.wait_readout(abort=True)
+    c.op(OP_WAIT_BEATS, frames * BEATS_PER_FRAME + 1200)
+    c.op(OP_ABORT, (frames + 1) * BEATS_PER_FRAME)
+    first = [Item(K_BUSY_HIGH), Item(K_BUSY_LOW), word(lane_word(3, 500), tag="maybe"),
+             word(lane_word(4, 600), tag="maybe"), word(marker_word(hold.closing_index), tag="sure", closing=True)]
+    actions = [("wait_ns", 3.3), ("assert", CORE), ("wait_ns", 200), ("release", CORE), ("wait_sweep",)]
+    c.segment(first, list(first), actions=actions)
+    c.wait_readout()
+    c.segment(*random_frame(c, hold, 40, targets))
+    c.wait_readout()
+    held(c)
+    c.config(cfg)
+    for _ in range(2):
+        c.segment(*random_frame(c, cfg, 40, targets))
+        c.wait_readout()
+    c.check_status()
     return c
 
 
@@ -1054,7 +1216,7 @@
 def case_ring():
     c = Case("ring", 20)
     c.check_status()
-    first = Config(shots_per_frame=8, wcfg0=1, wcfg1=1, close_wait=1000, track_min=5, acquire_min=12, reserved=0xA)
+    first = Config(shots_per_frame=8, wcfg0=1, wcfg1=1, close_wait=1000, track_min=5, acquire_min=12, reserved=5)
     c.config(first)
     c.check_status()
     c.sync_frame()
@@ -1198,6 +1360,23 @@
         c.segment(*random_frame(c, DEFAULTS, 6, targets))
         c.wait_readout()
     c.check_status()
+
+    # Window hold written while both lanes are disabled, when every other field acts at once: no readout
+    # runs. The lanes return in RESYNC, and the readout of the frame that they close writes no window.
+    c.config(none)
+    c.segment(*random_frame(c, DEFAULTS, 60, targets))
+    c.wait_readout()
+    c.config(replace(none, window_hold=1))
+    c.segment(*random_frame(c, none, 6, targets))
+    c.quiet(5000)
+    c.config(replace(DEFAULTS, window_hold=1))
+    c.segment(*random_frame(c, DEFAULTS, 6, targets))
+    c.wait_readout()
+    held(c)
+    c.segment(*random_frame(c, DEFAULTS, 6, random_targets(c.rng)))
+    c.wait_readout()
+    c.config(DEFAULTS)
+    c.check_status()
     return c
 
 
