// Vaduz-HIST 80-pixel derivative, top level: the 64-pixel block's design at 80 pixels, ten banks of eight
// pixels, with nine core scan chains and twelve in all.
module vaduz_hist_80 (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_a_rst_n,
  input  logic        lane_b_rst_n,

  input  logic        lane_a_clk,
  input  logic [20:0] lane_a_data,
  input  logic        lane_b_clk,
  input  logic [20:0] lane_b_data,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,
  output logic        readout_busy,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  vaduz_hist #(
    .PIXELS      (80),
    .SCAN_CHAINS (12)
  ) u_core (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_a_rst_n  (lane_a_rst_n),
    .lane_b_rst_n  (lane_b_rst_n),
    .lane_a_clk    (lane_a_clk),
    .lane_a_data   (lane_a_data),
    .lane_b_clk    (lane_b_clk),
    .lane_b_data   (lane_b_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .readout_busy  (readout_busy),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
