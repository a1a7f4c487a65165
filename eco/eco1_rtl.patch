--- a/rtl/vaduz_hist.sv
+++ b/rtl/vaduz_hist.sv
@@ -408,6 +408,7 @@
   logic        beat_last;
   logic        beat_user;
   logic        credit_return;
+  logic [6:0]  saturated_pixels;
 
   vh_readout #(
     .PIXELS (PIXELS),
@@ -436,7 +437,8 @@
     .beat_data            (beat_data),
     .beat_last            (beat_last),
     .beat_user            (beat_user),
-    .credit_return        (credit_return)
+    .credit_return        (credit_return),
+    .saturated_pixels     (saturated_pixels)
   );
 
   vh_stream_out u_stream_out (
@@ -457,14 +459,14 @@
   // STATUS TO THE RING
   logic [45:0] lane_a_status;
   logic [45:0] lane_b_status;
-  logic [28:0] core_status;
+  logic [35:0] core_status;
   logic [45:0] lane_a_status_ring;
   logic [45:0] lane_b_status_ring;
-  logic [28:0] core_status_ring;
+  logic [35:0] core_status_ring;
 
   assign lane_a_status = {lane_a_link_locked, lane_a_link_flags, lane_a_overflow_drops, lane_a_format_errors, lane_a_parity_errors};
   assign lane_b_status = {lane_b_link_locked, lane_b_link_flags, lane_b_overflow_drops, lane_b_format_errors, lane_b_parity_errors};
-  assign core_status   = {readout_busy, frame_seq, short_frames, framing_errors[1], framing_errors[0]};
+  assign core_status   = {saturated_pixels, readout_busy, frame_seq, short_frames, framing_errors[1], framing_errors[0]};
 
   vh_cdc_status #(
     .WIDTH (46)
@@ -489,7 +491,7 @@
   );
 
   vh_cdc_status #(
-    .WIDTH (29)
+    .WIDTH (36)
   ) u_core_status (
     .src_clk   (core_clk),
     .src_rst_n (core_rst_sync_n),
@@ -499,6 +501,6 @@
     .dst_data  (core_status_ring)
   );
 
-  assign ring_status = {7'd0, core_status_ring, lane_b_status_ring, lane_a_status_ring};
+  assign ring_status = {core_status_ring, lane_b_status_ring, lane_a_status_ring};
 
 endmodule
--- a/rtl/vh_readout.sv
+++ b/rtl/vh_readout.sv
@@ -29,7 +29,9 @@
   output logic [31:0]      beat_data,
   output logic             beat_last,
   output logic             beat_user,
-  input  logic             credit_return      // one credit per beat that left the stream stage
+  input  logic             credit_return,     // one credit per beat that left the stream stage
+  // status
+  output logic [PIX_W:0]   saturated_pixels   // pixels of the last frame read out with a slot at 65,535
 );
 
   // Must equal the stream stage's buffer depth.
@@ -299,6 +301,42 @@
     end
   end
 
+  // SATURATED PIXELS
+  // Each word is compared as it leaves the gather, descriptors excluded. A pixel counts once at its last word
+  // if any of its 128 slots, fine or coarse, reads 65,535. The count starts at each readout and loads the
+  // field with readout_done, on the edge on which frame control steps frame_seq, so that one status
+  // snapshot never holds a new frame_seq with the old count.
+  logic           word_saturated;
+  logic           pixel_saturated;
+  logic [PIX_W:0] saturated_count;
+
+  assign word_saturated = beat_valid && !beat_descriptor && (&beat_data[15:0] || &beat_data[31:16]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pixel_saturated  <= 1'b0;
+      saturated_count  <= '0;
+      saturated_pixels <= '0;
+    end else begin
+      if (readout_start) begin
+        pixel_saturated <= 1'b0;
+        saturated_count <= '0;
+      end else if (beat_valid && !beat_descriptor && beat_last) begin
+        pixel_saturated <= 1'b0;
+        if (pixel_saturated || word_saturated) begin
+          saturated_count <= saturated_count + 1'b1;
+        end
+      end else if (word_saturated) begin
+        pixel_saturated <= 1'b1;
+      end
+      if (readout_done) begin
+        saturated_pixels <= saturated_count;
+      end
+    end
+  end
+
+  field_with_frame_seq : assert property (@(posedge clk) disable iff (!rst_n) saturated_pixels != $past(saturated_pixels) |-> frame_seq != $past(frame_seq));
+
   // PEAK FINDER: ENTRY OF THE PIXEL IN FLIGHT
   // Each copy is taken as the descriptor passes, one stage behind the last.
   logic [31:0] scan_entry;
