// Per-bank conflict queue: four entries, up to two pushes and one pop a cycle, registered head.
module vh_bank_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] push,
  input  logic [9:0] push_entry [2],   // {half, address[8:0]}
  output logic [2:0] count,            // registered occupancy
  output logic       head_valid,
  output logic [9:0] head_entry
);
endmodule
