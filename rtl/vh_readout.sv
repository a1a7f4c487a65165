// Readout: pixel sequencer, bank read and gather pipeline, peak finder, window writer and descriptor.
module vh_readout #(
  parameter int PIXELS = 64,
  parameter int PIX_W  = 6,
  parameter int BANKS  = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             readout_start,     // pulse from frame control
  output logic             readout_done,      // pulse when the last beat has left the stream stage
  input  logic [1:0]       wcfg0,
  input  logic [1:0]       wcfg1,
  input  logic [15:0]      track_min,
  input  logic [15:0]      acquire_min,
  input  logic [3:0]       frame_seq,
  // window table: read (borrowed port A, entry registered one cycle later) and write
  output logic [PIX_W-1:0] table_read_pixel,
  input  logic [31:0]      table_read_entry,
  output logic             table_write_en,
  output logic [PIX_W-1:0] table_write_pixel,
  output logic [31:0]      table_write_entry,
  // banks
  output logic [BANKS-1:0] bank_read_valid,
  output logic [8:0]       bank_read_address,
  input  logic [BANKS-1:0] bank_read_data_valid,
  input  logic [31:0]      bank_read_data [BANKS],
  // to the stream stage
  output logic             beat_valid,
  output logic [31:0]      beat_data,
  output logic             beat_last,
  output logic             beat_user,
  input  logic             credit_return      // one credit per beat that left the stream stage
);
endmodule
