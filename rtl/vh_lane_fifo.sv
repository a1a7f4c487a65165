// Asynchronous lane FIFO in flops, 16 entries, Gray pointers, flushed by either side's reset. No reset clears
// a register while the other side may still load from it: the entries and the read pointer have no reset,
// and the lane reset clears the write pointer only behind the core's lane-ready gate, which closes first.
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
  // The core reads an entry on its own edges, so the entries have no reset: a lane reset leaves every entry
  // whole, and a word that the core loads before it sees the reset is a word written before it. An entry
  // is read only once the core's delayed copy of the write pointer shows it, so its value before the first
  // write is never read.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = write_accept & (wr_bin[3:0] == 4'(entry));

    vh_clock_gate u_clock_gate (
      .clk     (wr_clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign storage[entry] = entry_data;
  end

  // WRITE SIDE STATE FOR THE CORE
  // High while the lane may write. The core moves its read pointer back to zero only once it has seen this
  // low, so the lane never samples a read pointer that jumps while its write side is open.
  logic write_open;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= core_ready_lane;
    end
  end

  // CORE SIDE SYNCHRONIZERS
  logic       lane_ready_synced;
  logic       write_open_core;
  logic [4:0] wr_gray_core;

  vh_sync2 u_lane_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (lane_up),
    .q     (lane_ready_synced)
  );

  // reset to open, so that after a core reset the read pointer waits for the lane to report its write side closed
  vh_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_write_open_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_open),
    .q     (write_open_core)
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
  // The lane samples the read pointer, so the pointer has no reset. It returns to zero only while the read
  // side is closed and the lane has reported its write side closed, which a core reset and a lane reset
  // both cause. read_closed reports that flush to the lane.
  logic       read_open;
  logic       read_flush;
  logic       fifo_empty;
  logic       head_valid;
  logic       head_taken;
  logic       head_load;
  logic [4:0] rd_bin_next;

  assign read_open   = lane_ready_synced & core_ready;
  assign read_flush  = ~read_open & ~write_open_core;
  assign fifo_empty  = rd_gray == wr_gray_core;
  assign head_taken  = rd_pop & head_valid;
  assign head_load   = read_open & ~fifo_empty & (~head_valid | head_taken);
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (read_flush) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (head_load) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      head_valid  <= 1'b0;
      read_closed <= 1'b1;
    end else begin
      read_closed <= read_flush;
      if (!read_open) begin
        head_valid <= 1'b0;
      end else if (head_load) begin
        head_valid <= 1'b1;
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
