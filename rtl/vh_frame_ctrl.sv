// Frame control: lane states, shot markers, frame close, in-flight count, readout start and clear sweep.
module vh_frame_ctrl #(
  parameter int PIXELS = 64,
  parameter int PIX_W  = 6,
  parameter int BANKS  = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  // configuration copy from the ring (contract section 5 bits 67:0)
  input  logic [71:0]      config_copy,
  // lane FIFOs (index 0 = lane A, 1 = lane B)
  input  logic [1:0]       lane_ready,
  input  logic [1:0]       fifo_valid,
  input  logic [18:0]      fifo_data [2],
  output logic [1:0]       fifo_pop,
  // events to dispatch (stage C3, combinational from the FIFO head registers)
  output logic [1:0]       event_valid,
  output logic [PIX_W-1:0] event_pixel [2],   // global pixel
  output logic [11:0]      event_timestamp [2],
  input  logic             dispatch_stall,
  // commits from the banks
  input  logic [BANKS-1:0] bank_commit,
  // clear sweep after reset
  output logic             sweep_active,
  output logic [8:0]       sweep_address,
  output logic             core_ready,
  // readout
  output logic             readout_start,     // one-cycle pulse
  input  logic             readout_done,      // one-cycle pulse after the last beat is accepted
  output logic             readout_active,
  output logic [1:0]       wcfg0,             // active settings at readout start
  output logic [1:0]       wcfg1,
  output logic [15:0]      track_min,
  output logic [15:0]      acquire_min,
  output logic [3:0]       frame_seq,
  output logic             readout_busy,      // registered
  // status counters
  output logic [7:0]       framing_errors [2],
  output logic [7:0]       short_frames
);
endmodule
