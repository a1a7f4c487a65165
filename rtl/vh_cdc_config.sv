// Configuration copy in a receiver domain, loaded on a synchronized update toggle from the ring.
module vh_cdc_config #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             clk,            // receiver clock
  input  logic             rst_n,          // receiver reset, synchronized
  input  logic             ring_rst_sync_n,// ring reset, already synchronized into this domain
  input  logic             update_toggle,  // ring domain
  input  logic [WIDTH-1:0] shadow,         // ring domain, held between updates
  output logic [WIDTH-1:0] copy
);
endmodule
