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

  // R STAGE: PORT A READ
  logic        port_a_enable;
  logic [8:0]  port_a_address;
  logic [31:0] port_a_data;

  assign port_a_enable  = event_valid | read_valid;
  assign port_a_address = event_valid ? event_address : read_address;

  // D STAGE: READ IN FLIGHT
  logic        d_event;
  logic        d_read;
  logic [8:0]  d_address;
  logic        d_half;
  logic        d_enable;
  logic        d_clk;

  // open for an access and in the cycle in which the stage's valid bits fall
  assign d_enable = event_valid | read_valid | d_event | d_read;

  vh_clock_gate u_d_gate (
    .clk     (clk),
    .enable  (d_enable),
    .scan_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_event   <= 1'b0;
      d_read    <= 1'b0;
      d_address <= '0;
      d_half    <= 1'b0;
    end else begin
      d_event   <= event_valid;
      d_read    <= read_valid;
      d_address <= port_a_address;
      d_half    <= event_half;
    end
  end

  // U STAGE REGISTERS
  // The word register loads A_DOUT in every cycle with no mux in front, because the macro's access leaves
  // only about 0.8 ns for wire and skew.
  logic [31:0] u_word;
  logic        u_event;
  logic        u_read;
  logic [8:0]  u_address;
  logic        u_half;
  logic        u_hit_newer;
  logic        u_hit_older;

  // port B writes of the last two cycles, newer first
  logic [31:0] written_data_newer;
  logic [31:0] written_data_older;
  logic [8:0]  written_address_newer;
  logic        written_valid_newer;

  logic        hit_newer;
  logic        hit_older;
  logic        u_enable;
  logic        u_clk;
  logic        written_enable;
  logic        written_clk;

  // forward compares against the write at the coming edge and the one at the last edge
  assign hit_newer = d_event & (u_event | u_read) & (d_address == u_address);
  assign hit_older = d_event & written_valid_newer & (d_address == written_address_newer);

  assign u_enable = d_event | d_read | u_event | u_read;

  vh_clock_gate u_u_gate (
    .clk     (clk),
    .enable  (u_enable),
    .scan_en (scan_en),
    .gclk    (u_clk)
  );

  always_ff @(posedge u_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_word      <= '0;
      u_event     <= 1'b0;
      u_read      <= 1'b0;
      u_address   <= '0;
      u_half      <= 1'b0;
      u_hit_newer <= 1'b0;
      u_hit_older <= 1'b0;
    end else begin
      u_word      <= port_a_data;
      u_event     <= d_event;
      u_read      <= d_read;
      u_address   <= d_address;
      u_half      <= d_half;
      u_hit_newer <= hit_newer;
      u_hit_older <= hit_older;
    end
  end

  // U STAGE: FORWARD, INCREMENT, MERGE
  logic [31:0] current_word;
  logic [15:0] current_bin;
  logic [16:0] bin_sum;
  logic [15:0] next_bin;
  logic [31:0] next_word;

  assign current_word = u_hit_newer ? written_data_newer : (u_hit_older ? written_data_older : u_word);
  assign current_bin  = u_half ? current_word[31:16] : current_word[15:0];
  assign bin_sum      = {1'b0, current_bin} + 17'd1;

  // a carry out means the bin was already at 0xFFFF, so it stays there
  assign next_bin  = bin_sum[16] ? current_bin : bin_sum[15:0];
  assign next_word = u_half ? {next_bin, current_word[15:0]} : {current_word[31:16], next_bin};

  // PORT B: EVENT WRITE, THEN READOUT CLEAR, THEN SWEEP
  logic        port_b_enable;
  logic [8:0]  port_b_address;
  logic [31:0] port_b_data;

  always_comb begin
    if (u_event) begin
      port_b_enable  = 1'b1;
      port_b_address = u_address;
      port_b_data    = next_word;
    end else if (u_read) begin
      port_b_enable  = 1'b1;
      port_b_address = u_address;
      port_b_data    = '0;
    end else if (sweep_active) begin
      port_b_enable  = 1'b1;
      port_b_address = sweep_address;
      port_b_data    = '0;
    end else begin
      port_b_enable  = 1'b0;
      port_b_address = u_address;
      port_b_data    = '0;
    end
  end

  // WRITE HISTORY FOR THE FORWARD
  // The history moves on with each port B access of the pipeline and once more as the newer entry's valid
  // falls, which the older entry's forward needs. Sweep writes never forward.
  assign written_enable = u_event | u_read | written_valid_newer;

  vh_clock_gate u_written_gate (
    .clk     (clk),
    .enable  (written_enable),
    .scan_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_data_newer    <= '0;
      written_data_older    <= '0;
      written_address_newer <= '0;
      written_valid_newer   <= 1'b0;
    end else begin
      written_data_newer    <= port_b_data;
      written_data_older    <= written_data_newer;
      written_address_newer <= u_address;
      written_valid_newer   <= u_event | u_read;
    end
  end

  // MACRO
  vh_bank_sram u_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_en       (port_a_enable),
    .read_address  (port_a_address),
    .read_data     (port_a_data),
    .write_en      (port_b_enable),
    .write_address (port_b_address),
    .write_data    (port_b_data)
  );

  // OUTPUTS
  assign commit          = u_event;
  assign read_data_valid = u_read;
  assign read_data       = u_word;

  // CHECKS
  // Frame control keeps events, readout and the clear sweep apart in time.
  a_event_read_apart : assert property (@(posedge clk) disable iff (!rst_n) !(event_valid && read_valid));
  a_sweep_alone      : assert property (@(posedge clk) disable iff (!rst_n) !(sweep_active && (event_valid || read_valid || d_event || d_read || u_event || u_read)));

  // An idle bank keeps both macro ports disabled, so that its SRAM draws no access energy.
  a_port_a_idle : assert property (@(posedge clk) disable iff (!rst_n) port_a_enable |-> event_valid || read_valid);
  a_port_b_idle : assert property (@(posedge clk) disable iff (!rst_n) port_b_enable |-> u_event || u_read || sweep_active);

  // Each gate opens only for its stage's work or as a kept valid falls.
  a_d_gate       : assert property (@(posedge clk) disable iff (!rst_n) d_enable |-> port_a_enable || d_event || d_read);
  a_u_gate       : assert property (@(posedge clk) disable iff (!rst_n) u_enable |-> d_event || d_read || u_event || u_read);
  a_written_gate : assert property (@(posedge clk) disable iff (!rst_n) written_enable |-> port_b_enable && !sweep_active || written_valid_newer);

endmodule
