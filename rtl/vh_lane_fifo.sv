// Asynchronous lane FIFO in flops, 16 entries, Gray pointers, flushed by either side's reset.
module vh_lane_fifo #(
  parameter int WIDTH = 19
) (
  // lane side
  input  logic             wr_clk,
  input  logic             wr_rst_n,        // lane reset, synchronized
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             core_ready_lane, // core_ready synchronized into the lane domain
  // core side
  input  logic             rd_clk,
  input  logic             rd_rst_n,        // core reset, synchronized
  input  logic             core_ready,      // core domain: out of reset and sweep done
  output logic             lane_ready,      // lane reset released, synchronized into the core domain
  output logic             rd_valid,        // registered head entry (stage C3)
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] entry_written;       // entry written since the lane reset
  logic [4:0]       wr_bin;
  logic [4:0]       wr_gray;
  logic [4:0]       rd_bin;
  logic [4:0]       rd_gray;
  logic             lane_up;             // lane domain: out of reset and flush acknowledged
  logic             read_closed;         // core domain: read side flushed

  // LANE SIDE HANDSHAKE
  // After its own reset the lane stays closed until the core reports its read side flushed. A lane
  // reset shorter than the synchronizer latency could otherwise go unseen by the core, which would
  // then read old entries against the restarted write pointer.
  logic core_ready_synced;
  logic read_closed_lane;

  vh_sync2 u_core_ready_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  vh_sync2 u_read_closed_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_closed),
    .q     (read_closed_lane)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      lane_up <= 1'b0;
    end else if (read_closed_lane) begin
      lane_up <= 1'b1;
    end
  end

  assign core_ready_lane = core_ready_synced & lane_up;

  // WRITE POINTER
  logic [4:0] rd_gray_lane;
  logic       write_accept;
  logic [4:0] wr_bin_next;

  vh_cdc_gray #(
    .WIDTH (5),
    .EXTRA (0)
  ) u_rd_gray_cdc (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .gray_in  (rd_gray),
    .gray_out (rd_gray_lane)
  );

  assign wr_full      = wr_gray == {~rd_gray_lane[4:3], rd_gray_lane[2:0]};
  assign write_accept = wr_en & ~wr_full & core_ready_lane;
  assign wr_bin_next  = wr_bin + 5'd1;

  // held at zero while the core side is not ready, so the core always restarts on an empty FIFO
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!core_ready_lane) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write_accept) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // ENTRIES
  // A lane reset clears the entries at once, while the core may still read them for the few cycles
  // before it sees the reset. The written flags clear with them, so the core drops a cleared entry
  // instead of passing on an all-zero word.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;
    logic             entry_loaded;

    assign entry_write = write_accept & (wr_bin[3:0] == 4'(entry));

    vh_clock_gate u_clock_gate (
      .clk     (wr_clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_data <= '0;
        entry_loaded <= 1'b0;
      end else begin
        entry_data <= wr_data;
        entry_loaded <= 1'b1;
      end
    end

    assign storage[entry]       = entry_data;
    assign entry_written[entry] = entry_loaded;
  end

  // CORE SIDE SYNCHRONIZERS
  logic       lane_ready_synced;
  logic [4:0] wr_gray_core;

  vh_sync2 u_lane_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (lane_up),
    .q     (lane_ready_synced)
  );

  // two receiver flops behind the synchronizer, so that a lane reset flushes the read side
  // before the restarted write pointer arrives
  vh_cdc_gray #(
    .WIDTH (5),
    .EXTRA (2)
  ) u_wr_gray_cdc (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .gray_in  (wr_gray),
    .gray_out (wr_gray_core)
  );

  assign lane_ready = lane_ready_synced;

  // READ POINTER AND HEAD REGISTER
  logic       read_open;
  logic       fifo_empty;
  logic       head_valid;
  logic       head_taken;
  logic       head_load;
  logic [4:0] rd_bin_next;

  assign read_open   = lane_ready_synced & core_ready;
  assign fifo_empty  = rd_gray == wr_gray_core;
  assign head_taken  = rd_pop & head_valid;
  assign head_load   = read_open & ~fifo_empty & (~head_valid | head_taken);
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin      <= '0;
      rd_gray     <= '0;
      head_valid  <= 1'b0;
      read_closed <= 1'b1;
    end else begin
      read_closed <= ~read_open;
      if (!read_open) begin
        rd_bin     <= '0;
        rd_gray    <= '0;
        head_valid <= 1'b0;
      end else if (head_load) begin
        rd_bin     <= rd_bin_next;
        rd_gray    <= rd_bin_next ^ (rd_bin_next >> 1);
        head_valid <= entry_written[rd_bin[3:0]];
      end else if (head_taken) begin
        head_valid <= 1'b0;
      end
    end
  end

  // entries are read only once the delayed write pointer shows them, so they are settled
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
    end else if (head_load) begin
      rd_data <= storage[rd_bin[3:0]];
    end
  end

  assign rd_valid = head_valid & lane_ready_synced;

endmodule
