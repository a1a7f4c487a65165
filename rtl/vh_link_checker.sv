// Walking-victim link test checker with per-bit sticky error flags.
module vh_link_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_test,
  input  logic [20:0] capture_word,
  output logic [20:0] link_flags,
  output logic        link_locked
);
endmodule
