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
endmodule
