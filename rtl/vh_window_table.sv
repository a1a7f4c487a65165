// Per-pixel window table in flops: two registered read ports, one write port.
module vh_window_table #(
  parameter int PIXELS = 64,
  parameter int PIX_W  = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [PIX_W-1:0] read_a_pixel,
  output logic [31:0]      read_a_entry,   // registered, one cycle after the address
  input  logic [PIX_W-1:0] read_b_pixel,
  output logic [31:0]      read_b_entry,
  input  logic             write_en,
  input  logic [PIX_W-1:0] write_pixel,
  input  logic [31:0]      write_entry
);
endmodule
