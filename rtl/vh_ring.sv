// Register ring segment: shift register, configuration shadow with update toggle, status capture.
module vh_ring (
  input  logic         clk,
  input  logic         rst_n,           // ring reset, synchronized
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_out,
  output logic [71:0]  shadow,
  output logic         update_toggle,
  input  logic [127:0] status           // ring domain, contract section 5 bits 199:72
);
endmodule
