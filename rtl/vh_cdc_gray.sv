// Gray-coded pointer crossing: two synchronizer flops and EXTRA receiver flops.
module vh_cdc_gray #(
  parameter int WIDTH = 5,
  parameter int EXTRA = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);
endmodule
