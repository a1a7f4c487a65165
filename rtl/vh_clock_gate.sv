// Clock gate wrapper around the kit's latch-based gate with scan enable.
module vh_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
endmodule
