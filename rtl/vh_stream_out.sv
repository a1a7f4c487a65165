// AXI4-Stream output stage with a skid buffer for the gather round trip; returns a credit per beat sent.
module vh_stream_out #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_user,
  output logic        credit_return,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready
);
endmodule
