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
  output logic         config_open,     // low from the ring reset to the first edge after its release
  input  logic [127:0] status           // ring domain, ring bits 199:72
);

  localparam logic [71:0] CONFIG_DEFAULT = {4'd0, 16'd16, 16'd8, 16'd512, 12'd16, 2'd1, 2'd2, 2'b00, 2'b11};

  logic [199:0] ring_bits;

  // CONFIGURATION OPEN
  // Low from the ring reset's assertion to the first ring edge after its release. The receivers take
  // this level through their synchronizers and load no copy while it is low, and the shadow changes
  // only on that edge, so no receiver can load the shadow while the reset is changing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_open <= 1'b0;
    end else begin
      config_open <= 1'b1;
    end
  end

  // SHIFT REGISTER
  // A capture on the first edge after the reset, before the shadow holds its defaults, reads the defaults.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_bits <= '0;
    end else if (ring_capture) begin
      ring_bits <= {status, config_open ? shadow : CONFIG_DEFAULT};
    end else if (ring_shift) begin
      ring_bits <= {ring_in, ring_bits[199:1]};
    end
  end

  assign ring_out = ring_bits[0];

  // CONFIGURATION SHADOW
  // An update loses to a capture or a shift in the same cycle, so the shadow never takes a half-shifted value.
  // The shadow has no asynchronous reset: it keeps its value through the ring reset, while the receivers
  // may still load it for an update in flight, and takes the defaults on the first edge after the release.
  // An update on that edge wins.
  always_ff @(posedge clk) begin
    if (rst_n && ring_update && !ring_capture && !ring_shift) begin
      shadow <= ring_bits[71:0];
    end else if (rst_n && !config_open) begin
      shadow <= CONFIG_DEFAULT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_toggle <= 1'b0;
    end else if (ring_update && !ring_capture && !ring_shift) begin
      update_toggle <= ~update_toggle;
    end
  end

endmodule
