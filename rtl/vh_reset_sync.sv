// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module vh_reset_sync (
  input  logic clk,
  input  logic rst_in_n,    // raw reset pin
  input  logic test_mode,   // bypass: rst_out_n follows rst_in_n
  output logic rst_out_n
);
endmodule
