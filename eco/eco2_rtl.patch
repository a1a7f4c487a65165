--- a/rtl/vaduz_hist.sv
+++ b/rtl/vaduz_hist.sv
@@ -424,6 +424,7 @@
     .track_min            (track_min),
     .acquire_min          (acquire_min),
     .frame_seq            (frame_seq),
+    .window_hold          (core_config[68]),
     .table_read_pixel     (readout_table_pixel),
     .table_read_entry     (table_entry[0]),
     .table_write_en       (table_write_en),
--- a/rtl/vh_readout.sv
+++ b/rtl/vh_readout.sv
@@ -13,6 +13,7 @@
   input  logic [15:0]      track_min,
   input  logic [15:0]      acquire_min,
   input  logic [3:0]       frame_seq,
+  input  logic             window_hold,       // core copy of configuration bit 68
   // window table: read (borrowed port A, entry registered one cycle later) and write
   output logic [PIX_W-1:0] table_read_pixel,
   input  logic [31:0]      table_read_entry,
@@ -826,6 +827,18 @@
     end
   end
 
+  // WINDOW HOLD
+  // Taken once at the readout's start and held for all of that readout's table writes.
+  logic readout_hold;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      readout_hold <= 1'b0;
+    end else if (readout_start) begin
+      readout_hold <= window_hold;
+    end
+  end
+
   // TABLE WRITE
   logic [1:0]       write_code0;
   logic [1:0]       write_code1;
@@ -840,7 +853,7 @@
       table_write_pixel <= '0;
       table_write_entry <= '0;
     end else begin
-      table_write_en <= d8_valid;
+      table_write_en <= d8_valid && !readout_hold;
       if (d8_valid) begin
         table_write_pixel <= write_count;
         table_write_entry <= {d7_phase1, write_code1, d8_start1, d3_phase0, write_code0, d4_start0};
