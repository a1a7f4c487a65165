// Status snapshot from a source domain into the ring domain on a toggle handshake.
module vh_cdc_status #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);
endmodule
