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
endmodule
