// Frame control: lane states, shot markers, frame close, in-flight count, readout start and clear sweep.
module vh_frame_ctrl #(
  parameter int PIXELS = 64,
  parameter int PIX_W  = 6,
  parameter int BANKS  = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  // core copy of the ring configuration register; bits 71:68 are reserved and only read back
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]      config_copy,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int LANE_PIXELS = PIXELS / 2;
  localparam int COMMIT_W    = $clog2(BANKS + 1);

  typedef enum logic [1:0] {
    LANE_OFF    = 2'd0,
    LANE_RESYNC = 2'd1,
    LANE_OPEN   = 2'd2,
    LANE_CLOSED = 2'd3
  } lane_state_t;

  typedef enum logic [1:0] {
    FRAME_RUN     = 2'd0,
    FRAME_CLOSING = 2'd1,
    FRAME_DRAIN   = 2'd2,
    FRAME_READOUT = 2'd3
  } frame_state_t;

  // CLEAR SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
      core_ready    <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 9'd511) begin
        sweep_active <= 1'b0;
        core_ready   <= 1'b1;
      end
    end
  end

  // ACTIVE SETTINGS
  logic [1:0]   lane_enable;
  logic [11:0]  closing_index;          // shots_per_frame - 1, with 0 taken as 1
  logic [15:0]  close_wait;
  logic         settings_load;
  logic [1:0]   next_lane_enable;
  frame_state_t frame_state;

  // The settings also follow the copy through the clear sweep, which picks up the copy's own load
  // after the core reset.
  assign settings_load    = (frame_state == FRAME_READOUT && readout_done) || lane_enable == 2'b00 || sweep_active;
  assign next_lane_enable = settings_load ? config_copy[1:0] : lane_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable   <= 2'b11;
      wcfg0         <= 2'd2;
      wcfg1         <= 2'd1;
      closing_index <= 12'd15;
      close_wait    <= 16'd512;
      track_min     <= 16'd8;
      acquire_min   <= 16'd16;
    end else if (settings_load) begin
      lane_enable <= config_copy[1:0];
      wcfg0       <= config_copy[5:4];
      wcfg1       <= config_copy[7:6];
      if (config_copy[19:8] == 12'd0) begin
        closing_index <= 12'd0;
      end else begin
        closing_index <= config_copy[19:8] - 1'b1;
      end
      close_wait  <= config_copy[35:20];
      track_min   <= config_copy[51:36];
      acquire_min <= config_copy[67:52];
    end
  end

  // FRAME TIMER
  logic [15:0] close_timer;
  logic        close_expired;

  assign close_expired = frame_state == FRAME_CLOSING && close_timer == 16'd0;

  // LANES
  lane_state_t lane_state [2];
  logic [1:0]  lane_open;
  logic [1:0]  lane_closed;
  logic [1:0]  discard_pop;
  logic [1:0]  marker_pop;
  logic [1:0]  event_ready;
  logic [1:0]  lane_closing;
  logic [1:0]  framing_error;
  logic        frame_close;
  logic        readout_end;

  assign frame_close = frame_state == FRAME_CLOSING && (close_expired || lane_open == 2'b00);
  assign readout_end = frame_state == FRAME_READOUT && readout_done;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        head_marker;
    logic [11:0] head_index;
    logic [12:0] expected_index;
    logic        index_at_close;
    logic        index_late;
    logic        index_skipped;
    logic        lane_off;

    assign head_marker    = fifo_data[lane][18];
    assign head_index     = fifo_data[lane][17:6];
    assign index_at_close = head_index == closing_index;
    assign index_late     = {1'b0, head_index} < expected_index;
    assign index_skipped  = {1'b0, head_index} != expected_index;
    assign lane_open[lane]   = lane_state[lane] == LANE_OPEN;
    assign lane_closed[lane] = lane_state[lane] == LANE_CLOSED;

    // POP DECISION
    // Only the event pop depends on the dispatch stall, which arrives late in the cycle.
    always_comb begin
      discard_pop[lane] = 1'b0;
      marker_pop[lane]  = 1'b0;
      event_ready[lane] = 1'b0;
      case (lane_state[lane])
        LANE_OFF: begin
          discard_pop[lane] = fifo_valid[lane] && lane_ready[lane];
        end
        LANE_RESYNC: begin
          discard_pop[lane] = fifo_valid[lane];
        end
        LANE_OPEN: begin
          if (fifo_valid[lane] && !close_expired) begin
            marker_pop[lane]  = head_marker && !index_late;
            event_ready[lane] = !head_marker;
          end
        end
        default: begin
        end
      endcase
    end

    assign fifo_pop[lane]    = discard_pop[lane] || marker_pop[lane] || (event_ready[lane] && !dispatch_stall);
    assign event_valid[lane] = event_ready[lane] && !dispatch_stall;

    assign lane_closing[lane]  = fifo_valid[lane] && head_marker && (index_late || index_at_close);
    assign framing_error[lane] = lane_open[lane] && fifo_valid[lane] && head_marker && !close_expired && index_skipped;

    // EVENT TO DISPATCH
    assign event_timestamp[lane] = fifo_data[lane][17:6];
    if (lane == 0) begin : g_local
      assign event_pixel[lane] = PIX_W'(fifo_data[lane][5:0]);
    end else begin : g_offset
      assign event_pixel[lane] = PIX_W'(fifo_data[lane][5:0]) + PIX_W'(LANE_PIXELS);
    end

    // LANE STATE
    assign lane_off = !next_lane_enable[lane] || config_copy[2 + lane] || !lane_ready[lane] || !core_ready;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_state[lane] <= LANE_OFF;
      end else if (lane_off) begin
        lane_state[lane] <= LANE_OFF;
      end else begin
        case (lane_state[lane])
          LANE_OFF: begin
            lane_state[lane] <= LANE_RESYNC;
          end
          // A closing marker met in the last readout cycle was queued during the readout, so it
          // belongs to the frame just read out and the lane joins the next frame directly.
          LANE_RESYNC: begin
            if (fifo_valid[lane] && head_marker && index_at_close) begin
              if (readout_end) begin
                lane_state[lane] <= LANE_OPEN;
              end else begin
                lane_state[lane] <= LANE_CLOSED;
              end
            end
          end
          LANE_OPEN: begin
            if (close_expired) begin
              lane_state[lane] <= LANE_CLOSED;
            end else if (lane_closing[lane]) begin
              lane_state[lane] <= LANE_CLOSED;
            end
          end
          default: begin
            if (readout_end) begin
              lane_state[lane] <= LANE_OPEN;
            end
          end
        endcase
      end
    end

    // LAST SEEN INDEX
    // The expected index is kept as last seen + 1 (0 for none), so the compare needs no adder.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected_index <= '0;
      end else if (!lane_open[lane] || frame_close) begin
        expected_index <= '0;
      end else if (marker_pop[lane]) begin
        expected_index <= {1'b0, head_index} + 1'b1;
      end
    end

    // FRAMING ERRORS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        framing_errors[lane] <= '0;
      end else if (framing_error[lane] && framing_errors[lane] != 8'hff) begin
        framing_errors[lane] <= framing_errors[lane] + 1'b1;
      end
    end
  end

  // IN-FLIGHT COUNT
  // Pops and commits are registered first to keep the stall off the counter's adder, which makes
  // the count lag by a cycle. The drain test therefore also requires no pop in the previous cycle.
  logic [1:0]          popped;
  logic [COMMIT_W-1:0] committed;
  logic [COMMIT_W-1:0] commit_sum;
  logic [7:0]          in_flight;

  always_comb begin
    commit_sum = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      commit_sum = commit_sum + COMMIT_W'(bank_commit[bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped    <= '0;
      committed <= '0;
      in_flight <= '0;
    end else begin
      popped    <= event_valid;
      committed <= commit_sum;
      in_flight <= in_flight + 8'(popped[0]) + 8'(popped[1]) - 8'(committed);
    end
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state   <= FRAME_RUN;
      close_timer   <= '0;
      readout_start <= 1'b0;
    end else begin
      readout_start <= 1'b0;
      case (frame_state)
        FRAME_RUN: begin
          if (lane_closed != 2'b00) begin
            frame_state <= FRAME_CLOSING;
            close_timer <= close_wait;
          end
        end
        FRAME_CLOSING: begin
          if (frame_close) begin
            frame_state <= FRAME_DRAIN;
          end else begin
            close_timer <= close_timer - 1'b1;
          end
        end
        FRAME_DRAIN: begin
          if (in_flight == 8'd0 && popped == 2'b00) begin
            frame_state   <= FRAME_READOUT;
            readout_start <= 1'b1;
          end
        end
        default: begin
          if (readout_done) begin
            frame_state <= FRAME_RUN;
          end
        end
      endcase
    end
  end

  assign readout_active = frame_state == FRAME_READOUT;

  // BUSY, SEQUENCE AND SHORT FRAMES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy <= 1'b1;
      frame_seq    <= '0;
      short_frames <= '0;
    end else begin
      if (sweep_active && sweep_address == 9'd511) begin
        readout_busy <= 1'b0;
      end
      if (frame_close) begin
        readout_busy <= 1'b1;
      end
      if (readout_end) begin
        readout_busy <= 1'b0;
        frame_seq    <= frame_seq + 1'b1;
      end
      if (frame_close && lane_open != 2'b00 && short_frames != 8'hff) begin
        short_frames <= short_frames + 1'b1;
      end
    end
  end

  // ASSERTIONS
  no_event_in_readout : assert property (@(posedge clk) disable iff (!rst_n) !(readout_active && event_valid != 2'b00));
  no_commit_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_flight == 8'd0 && popped == 2'b00 && committed != '0));

endmodule
