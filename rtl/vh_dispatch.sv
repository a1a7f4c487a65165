// Dispatch: window lookup, slot map and bank steering for two events a cycle, with per-bank conflict queues.
module vh_dispatch #(
  parameter int PIXELS = 64,
  parameter int PIX_W  = 6,
  parameter int BANKS  = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  // events from frame control (stage C3)
  input  logic [1:0]       event_valid,
  input  logic [PIX_W-1:0] event_pixel [2],
  input  logic [11:0]      event_timestamp [2],
  output logic             stall,              // combinational: the C5 pair cannot enter its queues
  // window table read ports (address at C3, entry registered at C4)
  output logic [PIX_W-1:0] table_pixel [2],
  input  logic [31:0]      table_entry [2],
  // per-bank queue heads (stage C6 registers, taken by the bank every cycle)
  output logic [BANKS-1:0] bank_event_valid,
  output logic [8:0]       bank_event_address [BANKS],
  output logic [BANKS-1:0] bank_event_half
);
endmodule
