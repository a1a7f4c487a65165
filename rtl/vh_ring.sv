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
  input  logic [127:0] status           // ring domain, ring bits 199:72
);

  localparam logic [71:0] CONFIG_DEFAULT = {4'd0, 16'd16, 16'd8, 16'd512, 12'd16, 2'd1, 2'd2, 2'b00, 2'b11};

  logic [199:0] ring_bits;

  // SHIFT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_bits <= '0;
    end else if (ring_capture) begin
      ring_bits <= {status, shadow};
    end else if (ring_shift) begin
      ring_bits <= {ring_in, ring_bits[199:1]};
    end
  end

  assign ring_out = ring_bits[0];

  // CONFIGURATION SHADOW
  // An update loses to a capture or a shift in the same cycle, so the shadow never takes a half-shifted value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow        <= CONFIG_DEFAULT;
      update_toggle <= 1'b0;
    end else if (ring_update && !ring_capture && !ring_shift) begin
      shadow        <= ring_bits[71:0];
      update_toggle <= ~update_toggle;
    end
  end

endmodule
