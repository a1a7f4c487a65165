// Vaduz-HIST range-prior histogram engine, top level.
module vaduz_hist #(
  parameter int PIXELS      = 64,
  parameter int SCAN_CHAINS = 10
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   lane_a_rst_n,
  input  logic                   lane_b_rst_n,

  input  logic                   lane_a_clk,
  input  logic [20:0]            lane_a_data,
  input  logic                   lane_b_clk,
  input  logic [20:0]            lane_b_data,

  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tuser,
  input  logic                   m_axis_tready,
  output logic                   readout_busy,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_out,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANKS       = PIXELS / 8;
  localparam int LANE_PIXELS = PIXELS / 2;
  localparam int PIX_W       = $clog2(PIXELS);
  localparam logic [71:0] CONFIG_DEFAULT = {4'd0, 16'd16, 16'd8, 16'd512, 12'd16, 2'd1, 2'd2, 2'b00, 2'b11};

  // chains are stitched after placement
  assign scan_out = '0;

  // RESETS
  logic core_rst_sync_n;
  logic lane_a_rst_sync_n;
  logic lane_b_rst_sync_n;
  logic ring_rst_sync_n;

  vh_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  vh_reset_sync u_lane_a_rst_sync (
    .clk       (lane_a_clk),
    .rst_in_n  (lane_a_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_a_rst_sync_n)
  );

  vh_reset_sync u_lane_b_rst_sync (
    .clk       (lane_b_clk),
    .rst_in_n  (lane_b_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_b_rst_sync_n)
  );

  vh_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // RING AND CONFIGURATION COPIES
  logic [71:0]  ring_shadow;
  logic         ring_update_toggle;
  logic [127:0] ring_status;
  logic [71:0]  core_config;
  logic         lane_a_link_test;
  logic         lane_b_link_test;
  logic         ring_config_open;
  logic         ring_open_core;
  logic         ring_open_lane_a;
  logic         ring_open_lane_b;

  vh_ring u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .shadow        (ring_shadow),
    .update_toggle (ring_update_toggle),
    .config_open   (ring_config_open),
    .status        (ring_status)
  );

  vh_sync2 u_ring_rst_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (ring_config_open),
    .q     (ring_open_core)
  );

  vh_sync2 u_ring_rst_lane_a_sync (
    .clk   (lane_a_clk),
    .rst_n (lane_a_rst_sync_n),
    .d     (ring_config_open),
    .q     (ring_open_lane_a)
  );

  vh_sync2 u_ring_rst_lane_b_sync (
    .clk   (lane_b_clk),
    .rst_n (lane_b_rst_sync_n),
    .d     (ring_config_open),
    .q     (ring_open_lane_b)
  );

  vh_cdc_config #(
    .WIDTH   (72),
    .DEFAULT (CONFIG_DEFAULT)
  ) u_core_config (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .ring_open       (ring_open_core),
    .update_toggle   (ring_update_toggle),
    .shadow          (ring_shadow),
    .copy            (core_config)
  );

  vh_cdc_config #(
    .WIDTH   (1),
    .DEFAULT (CONFIG_DEFAULT[2])
  ) u_lane_a_config (
    .clk             (lane_a_clk),
    .rst_n           (lane_a_rst_sync_n),
    .scan_en         (scan_en),
    .ring_open       (ring_open_lane_a),
    .update_toggle   (ring_update_toggle),
    .shadow          (ring_shadow[2]),
    .copy            (lane_a_link_test)
  );

  vh_cdc_config #(
    .WIDTH   (1),
    .DEFAULT (CONFIG_DEFAULT[3])
  ) u_lane_b_config (
    .clk             (lane_b_clk),
    .rst_n           (lane_b_rst_sync_n),
    .scan_en         (scan_en),
    .ring_open       (ring_open_lane_b),
    .update_toggle   (ring_update_toggle),
    .shadow          (ring_shadow[3]),
    .copy            (lane_b_link_test)
  );

  // LANE A FRONT END
  logic [20:0] lane_a_capture_word;
  logic        lane_a_fifo_write;
  logic [18:0] lane_a_fifo_data;
  logic        lane_a_fifo_full;
  logic        lane_a_core_ready;
  logic [7:0]  lane_a_parity_errors;
  logic [7:0]  lane_a_format_errors;
  logic [7:0]  lane_a_overflow_drops;
  logic [20:0] lane_a_link_flags;
  logic        lane_a_link_locked;

  vh_lane_capture #(
    .LANE_PIXELS (LANE_PIXELS)
  ) u_lane_a_capture (
    .clk            (lane_a_clk),
    .rst_n          (lane_a_rst_sync_n),
    .lane_data      (lane_a_data),
    .link_test      (lane_a_link_test),
    .core_ready     (lane_a_core_ready),
    .fifo_full      (lane_a_fifo_full),
    .capture_word   (lane_a_capture_word),
    .fifo_write     (lane_a_fifo_write),
    .fifo_data      (lane_a_fifo_data),
    .parity_errors  (lane_a_parity_errors),
    .format_errors  (lane_a_format_errors),
    .overflow_drops (lane_a_overflow_drops)
  );

  vh_link_checker u_lane_a_link_checker (
    .clk          (lane_a_clk),
    .rst_n        (lane_a_rst_sync_n),
    .scan_en      (scan_en),
    .link_test    (lane_a_link_test),
    .capture_word (lane_a_capture_word),
    .link_flags   (lane_a_link_flags),
    .link_locked  (lane_a_link_locked)
  );

  // LANE B FRONT END
  logic [20:0] lane_b_capture_word;
  logic        lane_b_fifo_write;
  logic [18:0] lane_b_fifo_data;
  logic        lane_b_fifo_full;
  logic        lane_b_core_ready;
  logic [7:0]  lane_b_parity_errors;
  logic [7:0]  lane_b_format_errors;
  logic [7:0]  lane_b_overflow_drops;
  logic [20:0] lane_b_link_flags;
  logic        lane_b_link_locked;

  vh_lane_capture #(
    .LANE_PIXELS (LANE_PIXELS)
  ) u_lane_b_capture (
    .clk            (lane_b_clk),
    .rst_n          (lane_b_rst_sync_n),
    .lane_data      (lane_b_data),
    .link_test      (lane_b_link_test),
    .core_ready     (lane_b_core_ready),
    .fifo_full      (lane_b_fifo_full),
    .capture_word   (lane_b_capture_word),
    .fifo_write     (lane_b_fifo_write),
    .fifo_data      (lane_b_fifo_data),
    .parity_errors  (lane_b_parity_errors),
    .format_errors  (lane_b_format_errors),
    .overflow_drops (lane_b_overflow_drops)
  );

  vh_link_checker u_lane_b_link_checker (
    .clk          (lane_b_clk),
    .rst_n        (lane_b_rst_sync_n),
    .scan_en      (scan_en),
    .link_test    (lane_b_link_test),
    .capture_word (lane_b_capture_word),
    .link_flags   (lane_b_link_flags),
    .link_locked  (lane_b_link_locked)
  );

  // LANE FIFOS
  logic        core_ready;
  logic [1:0]  lane_ready;
  logic [1:0]  fifo_valid;
  logic [18:0] fifo_data [2];
  logic [1:0]  fifo_pop;

  vh_lane_fifo u_lane_a_fifo (
    .wr_clk          (lane_a_clk),
    .wr_rst_n        (lane_a_rst_sync_n),
    .scan_en         (scan_en),
    .wr_en           (lane_a_fifo_write),
    .wr_data         (lane_a_fifo_data),
    .wr_full         (lane_a_fifo_full),
    .core_ready_lane (lane_a_core_ready),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_sync_n),
    .core_ready      (core_ready),
    .lane_ready      (lane_ready[0]),
    .rd_valid        (fifo_valid[0]),
    .rd_data         (fifo_data[0]),
    .rd_pop          (fifo_pop[0])
  );

  vh_lane_fifo u_lane_b_fifo (
    .wr_clk          (lane_b_clk),
    .wr_rst_n        (lane_b_rst_sync_n),
    .scan_en         (scan_en),
    .wr_en           (lane_b_fifo_write),
    .wr_data         (lane_b_fifo_data),
    .wr_full         (lane_b_fifo_full),
    .core_ready_lane (lane_b_core_ready),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_sync_n),
    .core_ready      (core_ready),
    .lane_ready      (lane_ready[1]),
    .rd_valid        (fifo_valid[1]),
    .rd_data         (fifo_data[1]),
    .rd_pop          (fifo_pop[1])
  );

  // FRAME CONTROL
  logic [1:0]       event_valid;
  logic [PIX_W-1:0] event_pixel [2];
  logic [11:0]      event_timestamp [2];
  logic             dispatch_stall;
  logic [BANKS-1:0] bank_commit;
  logic             sweep_active;
  logic [8:0]       sweep_address;
  logic             readout_start;
  logic             readout_done;
  logic             readout_active;
  logic [1:0]       wcfg0;
  logic [1:0]       wcfg1;
  logic [15:0]      track_min;
  logic [15:0]      acquire_min;
  logic [3:0]       frame_seq;
  logic [7:0]       framing_errors [2];
  logic [7:0]       short_frames;

  vh_frame_ctrl #(
    .PIXELS (PIXELS),
    .PIX_W  (PIX_W),
    .BANKS  (BANKS)
  ) u_frame_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .config_copy     (core_config),
    .lane_ready      (lane_ready),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .event_valid     (event_valid),
    .event_pixel     (event_pixel),
    .event_timestamp (event_timestamp),
    .dispatch_stall  (dispatch_stall),
    .bank_commit     (bank_commit),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .core_ready      (core_ready),
    .readout_start   (readout_start),
    .readout_done    (readout_done),
    .readout_active  (readout_active),
    .wcfg0           (wcfg0),
    .wcfg1           (wcfg1),
    .track_min       (track_min),
    .acquire_min     (acquire_min),
    .frame_seq       (frame_seq),
    .readout_busy    (readout_busy),
    .framing_errors  (framing_errors),
    .short_frames    (short_frames)
  );

  // WINDOW TABLE
  logic [PIX_W-1:0] dispatch_table_pixel [2];
  logic [31:0]      table_entry [2];
  logic [PIX_W-1:0] readout_table_pixel;
  logic [PIX_W-1:0] table_read_a_pixel;
  logic             table_write_en;
  logic [PIX_W-1:0] table_write_pixel;
  logic [31:0]      table_write_entry;

  // the readout borrows read port A while no event is in flight
  assign table_read_a_pixel = readout_active ? readout_table_pixel : dispatch_table_pixel[0];

  vh_window_table #(
    .PIXELS (PIXELS),
    .PIX_W  (PIX_W)
  ) u_window_table (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .read_a_enable (event_valid[0] | readout_active),
    .read_a_pixel  (table_read_a_pixel),
    .read_a_entry  (table_entry[0]),
    .read_b_enable (event_valid[1]),
    .read_b_pixel  (dispatch_table_pixel[1]),
    .read_b_entry  (table_entry[1]),
    .write_en      (table_write_en),
    .write_pixel   (table_write_pixel),
    .write_entry   (table_write_entry)
  );

  // DISPATCH
  logic [BANKS-1:0] bank_event_valid;
  logic [8:0]       bank_event_address [BANKS];
  logic [BANKS-1:0] bank_event_half;

  vh_dispatch #(
    .PIXELS (PIXELS),
    .PIX_W  (PIX_W),
    .BANKS  (BANKS)
  ) u_dispatch (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .event_valid        (event_valid),
    .event_pixel        (event_pixel),
    .event_timestamp    (event_timestamp),
    .stall              (dispatch_stall),
    .table_pixel        (dispatch_table_pixel),
    .table_entry        (table_entry),
    .bank_event_valid   (bank_event_valid),
    .bank_event_address (bank_event_address),
    .bank_event_half    (bank_event_half)
  );

  // BANKS
  logic [BANKS-1:0] bank_read_valid;
  logic [8:0]       bank_read_address;
  logic [BANKS-1:0] bank_read_data_valid;
  logic [31:0]      bank_read_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    vh_bank u_bank (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .event_valid     (bank_event_valid[bank]),
      .event_address   (bank_event_address[bank]),
      .event_half      (bank_event_half[bank]),
      .commit          (bank_commit[bank]),
      .read_valid      (bank_read_valid[bank]),
      .read_address    (bank_read_address),
      .read_data_valid (bank_read_data_valid[bank]),
      .read_data       (bank_read_data[bank]),
      .sweep_active    (sweep_active),
      .sweep_address   (sweep_address)
    );
  end

  // READOUT AND STREAM
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  logic        credit_return;
  logic [6:0]  saturated_pixels;

  vh_readout #(
    .PIXELS (PIXELS),
    .PIX_W  (PIX_W),
    .BANKS  (BANKS)
  ) u_readout (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .readout_active       (readout_active),
    .readout_start        (readout_start),
    .readout_done         (readout_done),
    .wcfg0                (wcfg0),
    .wcfg1                (wcfg1),
    .track_min            (track_min),
    .acquire_min          (acquire_min),
    .frame_seq            (frame_seq),
    .window_hold          (core_config[68]),
    .table_read_pixel     (readout_table_pixel),
    .table_read_entry     (table_entry[0]),
    .table_write_en       (table_write_en),
    .table_write_pixel    (table_write_pixel),
    .table_write_entry    (table_write_entry),
    .bank_read_valid      (bank_read_valid),
    .bank_read_address    (bank_read_address),
    .bank_read_data_valid (bank_read_data_valid),
    .bank_read_data       (bank_read_data),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .beat_user            (beat_user),
    .credit_return        (credit_return),
    .saturated_pixels     (saturated_pixels)
  );

  vh_stream_out u_stream_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .credit_return (credit_return),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // STATUS TO THE RING
  logic [45:0] lane_a_status;
  logic [45:0] lane_b_status;
  logic [35:0] core_status;
  logic [45:0] lane_a_status_ring;
  logic [45:0] lane_b_status_ring;
  logic [35:0] core_status_ring;

  assign lane_a_status = {lane_a_link_locked, lane_a_link_flags, lane_a_overflow_drops, lane_a_format_errors, lane_a_parity_errors};
  assign lane_b_status = {lane_b_link_locked, lane_b_link_flags, lane_b_overflow_drops, lane_b_format_errors, lane_b_parity_errors};
  assign core_status   = {saturated_pixels, readout_busy, frame_seq, short_frames, framing_errors[1], framing_errors[0]};

  vh_cdc_status #(
    .WIDTH (46)
  ) u_lane_a_status (
    .src_clk   (lane_a_clk),
    .src_rst_n (lane_a_rst_sync_n),
    .scan_en   (scan_en),
    .src_data  (lane_a_status),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_sync_n),
    .dst_data  (lane_a_status_ring)
  );

  vh_cdc_status #(
    .WIDTH (46)
  ) u_lane_b_status (
    .src_clk   (lane_b_clk),
    .src_rst_n (lane_b_rst_sync_n),
    .scan_en   (scan_en),
    .src_data  (lane_b_status),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_sync_n),
    .dst_data  (lane_b_status_ring)
  );

  vh_cdc_status #(
    .WIDTH (36)
  ) u_core_status (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_sync_n),
    .scan_en   (scan_en),
    .src_data  (core_status),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_sync_n),
    .dst_data  (core_status_ring)
  );

  assign ring_status = {core_status_ring, lane_b_status_ring, lane_a_status_ring};

endmodule
