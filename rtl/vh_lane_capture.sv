// Lane capture flops at the pins, word checks and lane error counters.
module vh_lane_capture #(
  parameter int LANE_PIXELS = 32
) (
  input  logic        clk,             // forwarded lane clock
  input  logic        rst_n,           // lane reset, synchronized
  input  logic [20:0] lane_data,       // pins
  input  logic        link_test,       // lane copy of the ring's link_test
  input  logic        core_ready,      // core side out of reset and sweep done, synchronized
  input  logic        fifo_full,
  output logic [20:0] capture_word,    // capture flops, to the link checker
  output logic        fifo_write,
  output logic [18:0] fifo_data,       // {marker, timestamp[11:0], pixel[5:0]}
  output logic [7:0]  parity_errors,
  output logic [7:0]  format_errors,
  output logic [7:0]  overflow_drops
);

  // CAPTURE FLOPS
  // The pins drive these D inputs with no logic in between, because the lane window is only 3.5 ns wide.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= '0;
    end else begin
      capture_word <= lane_data;
    end
  end

  // WORD CHECKS
  logic       word_valid;
  logic       parity_good;
  logic       marker;
  logic [5:0] pixel;
  logic       pixel_in_range;
  logic       accepting;
  logic       word_good;
  logic       parity_error;
  logic       format_error;
  logic       overflow;

  assign word_valid     = capture_word[0];
  assign pixel          = capture_word[6:1];
  assign marker         = capture_word[19];
  assign parity_good    = ~^capture_word;
  assign pixel_in_range = pixel < 6'(LANE_PIXELS);

  // nothing is written or counted during the link test or while the core side is not ready
  assign accepting = core_ready & ~link_test;

  assign parity_error = accepting & word_valid & ~parity_good;
  assign format_error = accepting & word_valid & parity_good & ~marker & ~pixel_in_range;
  assign word_good    = accepting & word_valid & parity_good & (marker | pixel_in_range);
  assign overflow     = word_good & fifo_full;

  // FIFO WRITE
  assign fifo_write = word_good & ~fifo_full;
  assign fifo_data  = {marker, capture_word[18:7], pixel};

  // ERROR COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_errors  <= '0;
      format_errors  <= '0;
      overflow_drops <= '0;
    end else begin
      if (parity_error && parity_errors != 8'hFF) begin
        parity_errors <= parity_errors + 8'd1;
      end
      if (format_error && format_errors != 8'hFF) begin
        format_errors <= format_errors + 8'd1;
      end
      if (overflow && overflow_drops != 8'hFF) begin
        overflow_drops <= overflow_drops + 8'd1;
      end
    end
  end

endmodule
