// One histogram bank: read issue, registered read, same-word forward, saturating increment, readout read and clear.
module vh_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // event from the queue head (R stage)
  input  logic        event_valid,
  input  logic [8:0]  event_address,
  input  logic        event_half,
  output logic        commit,            // the event's bin was written this cycle
  // readout: read port A, write zero on port B two cycles later
  input  logic        read_valid,
  input  logic [8:0]  read_address,
  output logic        read_data_valid,   // registered A_DOUT (D stage)
  output logic [31:0] read_data,
  // clear sweep after reset
  input  logic        sweep_active,
  input  logic [8:0]  sweep_address
);
endmodule
