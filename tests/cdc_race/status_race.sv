`timescale 1ns/1ps

// Status crossing under source resets, with a source word whose fields must always agree.
module status_race #(
  parameter string NAME   = "lane",
  parameter int    FIELDS = 4
) (
  input  logic src_clk,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  int   resets_wanted,
  output bit   finished
);

  localparam int WIDTH = 16 * FIELDS;

  // SOURCE
  // Every field holds the same counter, so a copy that mixes two snapshots or a snapshot with a clear shows.
  logic        src_rst_pin = 1'b0;
  logic        src_rst_n;
  logic [15:0] count;

  vh_reset_sync u_source_reset (.clk(src_clk), .rst_in_n(src_rst_pin), .test_mode(1'b0), .rst_out_n(src_rst_n));

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) count <= '0;
    else            count <= count + 16'd1;
  end

  logic [WIDTH-1:0] dst_data;

  vh_cdc_status #(.WIDTH(WIDTH)) u_status (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .scan_en   (1'b0),
    .src_data  ({FIELDS{count}}),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_data  (dst_data)
  );

  // RING SIDE SAMPLING
  // The ring side takes the snapshot through the arrival model, and its result replaces the simulator's.
  logic             copy_edge;
  logic [WIDTH-1:0] snapshot_sampled;

  assign copy_edge = u_status.dst_enable && u_status.primed && ring_rst_n;

  race_capture #(.WIDTH(WIDTH)) u_snapshot_capture (
    .clk    (ring_clk),
    .enable (copy_edge),
    .d      (u_status.snapshot),
    .q      (snapshot_sampled)
  );

  // A torn copy is put down to a clear when the source reset came within the arrival spread before the edge,
  // and otherwise to two snapshots.
  int  resets = 0;
  int  copies = 0;
  int  torn_cleared = 0;
  int  torn_snapshots = 0;
  real reset_at = -1.0e9;

  always @(negedge src_rst_n) reset_at = $realtime;

  always @(posedge ring_clk) begin
    if (copy_edge) begin
      real edge_time;
      edge_time = $realtime;
      #0.001;
      if (ring_rst_n) begin
        u_status.dst_data = snapshot_sampled;
        copies++;
        if (snapshot_sampled != {FIELDS{snapshot_sampled[15:0]}}) begin
          if (edge_time - reset_at <= u_snapshot_capture.ARRIVAL_MAX + u_snapshot_capture.APERTURE) begin
            torn_cleared++;
            if (torn_cleared <= 5) $display("INFO %s status: copy %0x at %0.3f ns mixes a snapshot with the clear of the source reset at %0.3f ns",
                                            NAME, snapshot_sampled, edge_time, reset_at);
          end else begin
            torn_snapshots++;
            if (torn_snapshots <= 5) $display("INFO %s status: copy %0x at %0.3f ns mixes two snapshots, last source reset at %0.3f ns",
                                              NAME, snapshot_sampled, edge_time, reset_at);
          end
        end
      end
    end
  end

  // SOURCE RESETS
  // A third of them come at random, a third in the last 3 ns before a ring edge that copies the snapshot, and a
  // third up to 80 ns after the source answers a request, while the ring side is still taking the answer in.
  real ring_edge = 0.0;
  real ring_period = 40.0;

  always @(posedge ring_clk) begin
    ring_period = $realtime - ring_edge;
    ring_edge   = $realtime;
  end

  initial begin
    #100.3;
    src_rst_pin = 1'b1;
    for (int i = 0; i < resets_wanted; i++) begin
      int timing;
      #(real'($urandom_range(100, 800)) + real'($urandom_range(999)) / 1000.0);
      timing = $urandom_range(2);
      if (timing == 1) begin
        do begin
          @(posedge ring_clk);
          #0.01;
        end while (!(u_status.dst_enable && u_status.primed));
        #(ring_period - 0.01 - real'($urandom_range(3000)) / 1000.0);
      end else if (timing == 2) begin
        @(u_status.acknowledge);
        #(real'($urandom_range(80000)) / 1000.0);
      end
      src_rst_pin = 1'b0;
      resets++;
      #(real'($urandom_range(1, 100)) + real'($urandom_range(999)) / 1000.0);
      src_rst_pin = 1'b1;
    end
    #1000;
    finished = 1'b1;
  end

  task automatic report();
    $display("STATUS %s source_resets %0d copies %0d torn_cleared %0d torn_snapshots %0d", NAME, resets, copies,
             torn_cleared, torn_snapshots);
  endtask

endmodule
