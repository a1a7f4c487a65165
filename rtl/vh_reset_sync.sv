// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module vh_reset_sync (
  input  logic clk,
  input  logic rst_in_n,    // raw reset pin
  input  logic test_mode,   // bypass: rst_out_n follows rst_in_n
  output logic rst_out_n
);

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // scan controls every reset from the pin
  assign rst_out_n = test_mode ? rst_in_n : release_stage2;

endmodule
