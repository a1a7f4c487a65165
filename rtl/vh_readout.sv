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

  // Must equal the stream stage's buffer depth.
  localparam int CREDITS = 16;
  localparam int PAIRS   = (BANKS + 1) / 2;
  localparam int GROUPS  = (PAIRS + 1) / 2;

  // WIDTHS OF THE NEXT WINDOWS
  logic [1:0] next_code0;
  logic [1:0] next_code1;
  logic [2:0] code1_room;

  assign code1_room = 3'd4 - {1'b0, wcfg0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_code0 <= '0;
      next_code1 <= '0;
    end else if (readout_start) begin
      next_code0 <= wcfg0;
      if ({1'b0, wcfg1} > code1_room) begin
        next_code1 <= code1_room[1:0];
      end else begin
        next_code1 <= wcfg1;
      end
    end
  end

  // SEQUENCER
  logic             issuing;
  logic             draining;
  logic             at_descriptor;
  logic [5:0]       word;
  logic [PIX_W-1:0] pixel;
  logic [BANKS-1:0] bank_select;      // one-hot, pixel % BANKS
  logic [2:0]       row;              // pixel / BANKS
  logic [4:0]       credits;
  logic             issue;
  logic             last_word;
  logic             last_pixel;
  logic             writes_done;

  assign issue      = issuing && credits != 5'd0;
  assign last_word  = word == 6'd63;
  assign last_pixel = pixel == PIX_W'(PIXELS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing       <= 1'b0;
      at_descriptor <= 1'b1;
      word          <= '0;
      pixel         <= '0;
      bank_select   <= BANKS'(1);
      row           <= '0;
    end else if (readout_start) begin
      issuing       <= 1'b1;
      at_descriptor <= 1'b1;
      word          <= '0;
      pixel         <= '0;
      bank_select   <= BANKS'(1);
      row           <= '0;
    end else if (issue) begin
      if (at_descriptor) begin
        at_descriptor <= 1'b0;
      end else begin
        word <= word + 1'b1;
        if (last_word) begin
          at_descriptor <= 1'b1;
          pixel         <= pixel + 1'b1;
          bank_select   <= {bank_select[BANKS-2:0], bank_select[BANKS-1]};
          if (bank_select[BANKS-1]) begin
            row <= row + 1'b1;
          end
          if (last_pixel) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
    end else if (issue && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (credit_return && !issue) begin
      credits <= credits + 1'b1;
    end
  end

  // DONE
  // Done waits for the last table write too, so dispatch never reads a stale entry after the readout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining     <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= 1'b0;
      if (readout_start) begin
        draining <= 1'b1;
      end else if (draining && !issuing && credits == 5'(CREDITS) && writes_done) begin
        draining     <= 1'b0;
        readout_done <= 1'b1;
      end
    end
  end

  // ISSUE REGISTERS
  logic [3:0] side [5];    // {valid, descriptor, last, user} per stage; index = cycles after issue

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_valid   <= '0;
      bank_read_address <= '0;
      table_read_pixel  <= '0;
      side[0]           <= '0;
    end else begin
      bank_read_valid <= '0;
      side[0]         <= '0;
      if (issue) begin
        side[0] <= {1'b1, at_descriptor, !at_descriptor && last_word, at_descriptor && pixel == '0};
        if (at_descriptor) begin
          table_read_pixel <= pixel;
        end else begin
          bank_read_valid   <= bank_select;
          bank_read_address <= {row, word};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < 5; stage++) begin
        side[stage] <= '0;
      end
    end else begin
      for (int stage = 1; stage < 5; stage++) begin
        side[stage] <= side[stage-1];
      end
    end
  end

  // DESCRIPTOR ENTRY
  // The entry stays here until the next descriptor read, which comes at least 65 cycles later,
  // long after this pixel's descriptor has reached the spine and the peak finder.
  logic [31:0] pixel_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_entry <= '0;
    end else if (side[1][2]) begin
      pixel_entry <= table_read_entry;
    end
  end

  // GATHER: BANK PAIRS
  logic [PAIRS-1:0] pair_valid;
  logic [31:0]      pair_data [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int LOW  = 2 * pair;
    localparam int HIGH = (2 * pair + 1 < BANKS) ? 2 * pair + 1 : 2 * pair;
    logic        low_valid;
    logic        high_valid;
    logic [31:0] low_data;
    logic [31:0] high_data;

    assign low_valid  = bank_read_data_valid[LOW];
    assign high_valid = HIGH != LOW && bank_read_data_valid[HIGH];
    assign low_data   = low_valid ? bank_read_data[LOW] : '0;
    assign high_data  = high_valid ? bank_read_data[HIGH] : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid[pair] <= 1'b0;
        pair_data[pair]  <= '0;
      end else begin
        pair_valid[pair] <= low_valid || high_valid;
        pair_data[pair]  <= low_data | high_data;
      end
    end
  end

  // GATHER: COLUMN GROUPS
  logic [GROUPS-1:0] group_valid;
  logic [31:0]       group_data [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW  = 2 * group;
    localparam int HIGH = (2 * group + 1 < PAIRS) ? 2 * group + 1 : 2 * group;
    logic        low_valid;
    logic        high_valid;
    logic [31:0] low_data;
    logic [31:0] high_data;

    assign low_valid  = pair_valid[LOW];
    assign high_valid = HIGH != LOW && pair_valid[HIGH];
    assign low_data   = low_valid ? pair_data[LOW] : '0;
    assign high_data  = high_valid ? pair_data[HIGH] : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[group] <= 1'b0;
        group_data[group]  <= '0;
      end else begin
        group_valid[group] <= low_valid || high_valid;
        group_data[group]  <= low_data | high_data;
      end
    end
  end

  // GATHER: SPINE AND DESCRIPTOR SLOT
  logic [31:0] spine_merge;
  logic        spine_valid;
  logic [31:0] spine_data;
  logic        spine_last;
  logic        spine_user;
  logic        spine_descriptor;

  always_comb begin
    spine_merge = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_valid[group]) begin
        spine_merge = spine_merge | group_data[group];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid      <= 1'b0;
      spine_data       <= '0;
      spine_last       <= 1'b0;
      spine_user       <= 1'b0;
      spine_descriptor <= 1'b0;
    end else begin
      spine_valid      <= side[4][3];
      spine_last       <= side[4][1];
      spine_user       <= side[4][0];
      spine_descriptor <= side[4][2];
      if (side[4][2]) begin
        spine_data <= {frame_seq, pixel_entry[29:16], pixel_entry[13:0]};
      end else begin
        spine_data <= spine_merge;
      end
    end
  end

  // GATHER: OUTPUT
  logic beat_descriptor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid      <= 1'b0;
      beat_data       <= '0;
      beat_last       <= 1'b0;
      beat_user       <= 1'b0;
      beat_descriptor <= 1'b0;
    end else begin
      beat_valid      <= spine_valid;
      beat_data       <= spine_data;
      beat_last       <= spine_last;
      beat_user       <= spine_user;
      beat_descriptor <= spine_descriptor;
    end
  end

  // PEAK FINDER: ENTRY OF THE PIXEL IN FLIGHT
  // Each copy is taken as the descriptor passes, one stage behind the last.
  logic [31:0] scan_entry;
  logic [31:0] track_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_entry <= '0;
    end else if (beat_valid && beat_descriptor) begin
      scan_entry <= pixel_entry;
    end
  end

  // PEAK FINDER: WORD SORT
  logic [5:0]  scan_word;
  logic        sort_descriptor;
  logic        sort_last;
  logic        sort_window0;
  logic        sort_window1;
  logic        sort_coarse;
  logic        sort_first_coarse;
  logic [4:0]  sort_word;
  logic [4:0]  sort_window1_word;   // word - 8 * wcode0
  logic [15:0] sort_high;           // larger bin of the word, the lower slot on a tie
  logic [15:0] sort_low;
  logic        sort_odd;            // the larger bin is the upper half
  logic [2:0]  window0_words;
  logic [2:0]  window1_end;
  logic        upper_greater;

  assign window0_words = {1'b0, scan_entry[13:12]};
  assign window1_end   = {1'b0, scan_entry[13:12]} + {1'b0, scan_entry[29:28]};
  assign upper_greater = beat_data[31:16] > beat_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_word <= '0;
    end else if (beat_valid) begin
      if (beat_descriptor) begin
        scan_word <= '0;
      end else begin
        scan_word <= scan_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_descriptor   <= 1'b0;
      sort_last         <= 1'b0;
      sort_window0      <= 1'b0;
      sort_window1      <= 1'b0;
      sort_coarse       <= 1'b0;
      sort_first_coarse <= 1'b0;
      sort_word         <= '0;
      sort_window1_word <= '0;
      sort_high         <= '0;
      sort_low          <= '0;
      sort_odd          <= 1'b0;
    end else begin
      sort_descriptor   <= beat_valid && beat_descriptor;
      sort_last         <= beat_valid && beat_last;
      sort_window0      <= beat_valid && !beat_descriptor && scan_word[5:3] < window0_words;
      sort_window1      <= beat_valid && !beat_descriptor && scan_word[5:3] >= window0_words && scan_word[5:3] < window1_end;
      sort_coarse       <= beat_valid && !beat_descriptor && scan_word[5];
      sort_first_coarse <= scan_word == 6'd32;
      sort_word         <= scan_word[4:0];
      sort_window1_word <= scan_word[4:0] - {scan_entry[13:12], 3'b000};
      sort_odd          <= upper_greater;
      if (upper_greater) begin
        sort_high <= beat_data[31:16];
        sort_low  <= beat_data[15:0];
      end else begin
        sort_high <= beat_data[15:0];
        sort_low  <= beat_data[31:16];
      end
    end
  end

  // PEAK FINDER: RUNNING MAXIMA
  // Strict compares keep the earlier slot on a tie. F0 and F1 start at zero on the window's first
  // slot, which is the right answer when every bin of the window is zero.
  logic [15:0] fine0_peak;
  logic [5:0]  fine0_offset;
  logic [15:0] fine1_peak;
  logic [5:0]  fine1_offset;
  logic [15:0] coarse1_peak;
  logic [5:0]  coarse1_bin;
  logic [15:0] coarse2_peak;
  logic [5:0]  coarse2_bin;
  logic        high_above_fine0;
  logic        high_above_fine1;
  logic        high_above_coarse1;
  logic        low_above_coarse1;
  logic        high_above_coarse2;
  logic [5:0]  high_bin;
  logic [5:0]  low_bin;
  logic        track_last;

  assign high_above_fine0   = sort_high > fine0_peak;
  assign high_above_fine1   = sort_high > fine1_peak;
  assign high_above_coarse1 = sort_high > coarse1_peak;
  assign low_above_coarse1  = sort_low > coarse1_peak;
  assign high_above_coarse2 = sort_high > coarse2_peak;
  assign high_bin           = {sort_word, sort_odd};
  assign low_bin            = {sort_word, !sort_odd};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_entry <= '0;
    end else if (sort_descriptor) begin
      track_entry <= scan_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine0_peak   <= '0;
      fine0_offset <= '0;
      fine1_peak   <= '0;
      fine1_offset <= '0;
    end else if (sort_descriptor) begin
      fine0_peak   <= '0;
      fine0_offset <= '0;
      fine1_peak   <= '0;
      fine1_offset <= '0;
    end else begin
      if (sort_window0 && high_above_fine0) begin
        fine0_peak   <= sort_high;
        fine0_offset <= high_bin;
      end
      if (sort_window1 && high_above_fine1) begin
        fine1_peak   <= sort_high;
        fine1_offset <= {sort_window1_word, sort_odd};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse1_peak <= '0;
      coarse1_bin  <= '0;
      coarse2_peak <= '0;
      coarse2_bin  <= '0;
    end else if (sort_coarse) begin
      if (sort_first_coarse) begin
        coarse1_peak <= sort_high;
        coarse1_bin  <= high_bin;
        coarse2_peak <= sort_low;
        coarse2_bin  <= low_bin;
      end else if (high_above_coarse1) begin
        coarse1_peak <= sort_high;
        coarse1_bin  <= high_bin;
        if (low_above_coarse1) begin
          coarse2_peak <= sort_low;
          coarse2_bin  <= low_bin;
        end else begin
          coarse2_peak <= coarse1_peak;
          coarse2_bin  <= coarse1_bin;
        end
      end else if (high_above_coarse2) begin
        coarse2_peak <= sort_high;
        coarse2_bin  <= high_bin;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_last <= 1'b0;
    end else begin
      track_last <= sort_last;
    end
  end

  // DECISION STAGE 1: THRESHOLDS AND CENTRES
  // The decision takes nine cycles after the pixel's last word, while the next pixel streams.
  logic        d1_valid;
  logic [5:0]  d1_bin0;               // coarse bin of the current window starts
  logic [5:0]  d1_bin1;
  logic [1:0]  d1_phase0;
  logic [1:0]  d1_phase1;
  logic [5:0]  d1_coarse1;
  logic [5:0]  d1_coarse2;
  logic        d1_track0;
  logic        d1_track1;
  logic        d1_coarse1_strong;
  logic        d1_coarse2_strong;
  logic        d1_keep0;
  logic        d1_keep1;
  logic [12:0] d1_centre0;
  logic [12:0] d1_centre1;
  logic        b0_strong;
  logic        b1_strong;
  logic        c1_strong;
  logic        c2_strong;

  assign c1_strong = coarse1_peak >= acquire_min;
  assign c2_strong = coarse2_peak >= acquire_min;
  assign b0_strong = (track_entry[11:6] == coarse1_bin && c1_strong) || (track_entry[11:6] == coarse2_bin && c2_strong);
  assign b1_strong = (track_entry[27:22] == coarse1_bin && c1_strong) || (track_entry[27:22] == coarse2_bin && c2_strong);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid          <= 1'b0;
      d1_bin0           <= '0;
      d1_bin1           <= '0;
      d1_phase0         <= '0;
      d1_phase1         <= '0;
      d1_coarse1        <= '0;
      d1_coarse2        <= '0;
      d1_track0         <= 1'b0;
      d1_track1         <= 1'b0;
      d1_coarse1_strong <= 1'b0;
      d1_coarse2_strong <= 1'b0;
      d1_keep0          <= 1'b0;
      d1_keep1          <= 1'b0;
      d1_centre0        <= '0;
      d1_centre1        <= '0;
    end else begin
      d1_valid <= track_last;
      if (track_last) begin
        d1_bin0           <= track_entry[11:6];
        d1_bin1           <= track_entry[27:22];
        d1_phase0         <= track_entry[15:14];
        d1_phase1         <= track_entry[31:30];
        d1_coarse1        <= coarse1_bin;
        d1_coarse2        <= coarse2_bin;
        d1_track0         <= track_entry[13:12] != 2'd0 && fine0_peak >= track_min;
        d1_track1         <= track_entry[29:28] != 2'd0 && fine1_peak >= track_min;
        d1_coarse1_strong <= c1_strong;
        d1_coarse2_strong <= c2_strong;
        d1_keep0          <= track_entry[13:12] != 2'd0 && b0_strong;
        d1_keep1          <= track_entry[29:28] != 2'd0 && b1_strong;
        d1_centre0        <= {1'b0, track_entry[11:0]} + {7'd0, fine0_offset};
        d1_centre1        <= {1'b0, track_entry[27:16]} + {7'd0, fine1_offset};
      end
    end
  end

  // DECISION STAGE 2: CANDIDATE STARTS
  // Raw starts are signed, 14 bits, and clamped two stages later.
  logic [1:0]  phase0_step;
  logic [1:0]  phase1_step;
  logic        d2_valid;
  logic [1:0]  d2_rule0;              // 0 track, 1 keep, 2 acquire, 3 off
  logic [13:0] d2_track0_start;
  logic [13:0] d2_keep0_start;
  logic [13:0] d2_track1_start;
  logic [13:0] d2_keep1_start;
  logic [1:0]  d2_phase0;
  logic [1:0]  d2_phase1;

  logic [3:0]  phase0_width;          // phase * W / 16
  logic [3:0]  phase1_width;

  // Widths of 32 and 48 have two phases, 16 has four.
  assign phase0_step  = next_code0 == 2'd1 ? d1_phase0 + 1'b1 : {1'b0, !d1_phase0[0]};
  assign phase1_step  = next_code1 == 2'd1 ? d1_phase1 + 1'b1 : {1'b0, !d1_phase1[0]};
  assign phase0_width = {2'b00, phase0_step} * {2'b00, next_code0};
  assign phase1_width = {2'b00, phase1_step} * {2'b00, next_code1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid        <= 1'b0;
      d2_rule0        <= 2'd3;
      d2_track0_start <= '0;
      d2_keep0_start  <= '0;
      d2_track1_start <= '0;
      d2_keep1_start  <= '0;
      d2_phase0       <= '0;
      d2_phase1       <= '0;
    end else begin
      d2_valid <= d1_valid;
      if (d1_valid) begin
        if (next_code0 == 2'd0) begin
          d2_rule0 <= 2'd3;
        end else if (d1_track0) begin
          d2_rule0 <= 2'd0;
        end else if (d1_keep0) begin
          d2_rule0 <= 2'd1;
        end else if (d1_coarse1_strong) begin
          d2_rule0 <= 2'd2;
        end else begin
          d2_rule0 <= 2'd3;
        end
        d2_track0_start <= {1'b0, d1_centre0} - {9'd0, next_code0, 3'b000};
        d2_keep0_start  <= {2'b00, d1_bin0, 6'd0} + {6'd0, phase0_width, 4'd0};
        d2_track1_start <= {1'b0, d1_centre1} - {9'd0, next_code1, 3'b000};
        d2_keep1_start  <= {2'b00, d1_bin1, 6'd0} + {6'd0, phase1_width, 4'd0};
        d2_phase0       <= phase0_step;
        d2_phase1       <= phase1_step;
      end
    end
  end

  // DECISION STAGE 3: WINDOW 0 RULE
  logic        d3_valid;
  logic        d3_on0;
  logic [13:0] d3_raw0;
  logic [1:0]  d3_phase0;
  logic        d3_taken_valid;       // window 0 holds a coarse bin (keep or acquire)
  logic [5:0]  d3_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d3_valid       <= 1'b0;
      d3_on0         <= 1'b0;
      d3_raw0        <= '0;
      d3_phase0      <= '0;
      d3_taken_valid <= 1'b0;
      d3_taken       <= '0;
    end else begin
      d3_valid <= d2_valid;
      if (d2_valid) begin
        d3_on0         <= d2_rule0 != 2'd3;
        d3_taken_valid <= d2_rule0 == 2'd1 || d2_rule0 == 2'd2;
        case (d2_rule0)
          2'd0: begin
            d3_raw0   <= d2_track0_start;
            d3_phase0 <= '0;
            d3_taken  <= d1_coarse1;
          end
          2'd1: begin
            d3_raw0   <= d2_keep0_start;
            d3_phase0 <= d2_phase0;
            d3_taken  <= d1_bin0;
          end
          2'd2: begin
            d3_raw0   <= {2'b00, d1_coarse1, 6'd0};
            d3_phase0 <= '0;
            d3_taken  <= d1_coarse1;
          end
          default: begin
            d3_raw0   <= '0;
            d3_phase0 <= '0;
            d3_taken  <= d1_coarse1;
          end
        endcase
      end
    end
  end

  // DECISION STAGE 4: WINDOW 0 CLAMP
  logic        d4_valid;
  logic [11:0] d4_start0;
  logic [12:0] limit0;
  logic [12:0] limit1;

  assign limit0 = 13'd4096 - {7'd0, next_code0, 4'd0};
  assign limit1 = 13'd4096 - {7'd0, next_code1, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d4_valid  <= 1'b0;
      d4_start0 <= '0;
    end else begin
      d4_valid <= d3_valid;
      if (d3_valid) begin
        if (!d3_on0 || d3_raw0[13]) begin
          d4_start0 <= '0;
        end else if (d3_raw0[12:0] > limit0) begin
          d4_start0 <= limit0[11:0];
        end else begin
          d4_start0 <= d3_raw0[11:0];
        end
      end
    end
  end

  // DECISION STAGE 5: WINDOW 0 END AND TAKEN BIN
  logic        d5_valid;
  logic [12:0] d5_end0;
  logic        d5_b1_free;
  logic        d5_c1_free;
  logic        d5_c2_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d5_valid   <= 1'b0;
      d5_end0    <= '0;
      d5_b1_free <= 1'b0;
      d5_c1_free <= 1'b0;
      d5_c2_free <= 1'b0;
    end else begin
      d5_valid <= d4_valid;
      if (d4_valid) begin
        d5_end0    <= {1'b0, d4_start0} + {7'd0, next_code0, 4'd0};
        d5_b1_free <= !(d3_taken_valid && d1_bin1 == d3_taken);
        d5_c1_free <= !(d3_taken_valid && d1_coarse1 == d3_taken);
        d5_c2_free <= !(d3_taken_valid && d1_coarse2 == d3_taken);
      end
    end
  end

  // DECISION STAGE 6: OVERLAP WITH THE NEXT WINDOW 0
  // A coarse bin [64b, 64b + 64) meets [s, e) when 64b < e and s[11:6] <= b.
  logic        d6_valid;
  logic        d6_centre1_inside;
  logic        d6_b1_overlap;
  logic        d6_c1_overlap;
  logic        d6_c2_overlap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d6_valid          <= 1'b0;
      d6_centre1_inside <= 1'b0;
      d6_b1_overlap     <= 1'b0;
      d6_c1_overlap     <= 1'b0;
      d6_c2_overlap     <= 1'b0;
    end else begin
      d6_valid <= d5_valid;
      if (d5_valid) begin
        d6_centre1_inside <= d3_on0 && d1_centre1 >= {1'b0, d4_start0} && d1_centre1 < d5_end0;
        d6_b1_overlap     <= d3_on0 && {1'b0, d1_bin1, 6'd0} < d5_end0 && d4_start0[11:6] <= d1_bin1;
        d6_c1_overlap     <= d3_on0 && {1'b0, d1_coarse1, 6'd0} < d5_end0 && d4_start0[11:6] <= d1_coarse1;
        d6_c2_overlap     <= d3_on0 && {1'b0, d1_coarse2, 6'd0} < d5_end0 && d4_start0[11:6] <= d1_coarse2;
      end
    end
  end

  // DECISION STAGE 7: WINDOW 1 RULE
  logic        d7_valid;
  logic        d7_on1;
  logic [13:0] d7_raw1;
  logic [1:0]  d7_phase1;
  logic        track1_ok;
  logic        keep1_ok;
  logic        acquire_c1_ok;
  logic        acquire_c2_ok;

  assign track1_ok     = d1_track1 && !d6_centre1_inside;
  assign keep1_ok      = d1_keep1 && d5_b1_free && !d6_b1_overlap;
  assign acquire_c1_ok = d1_coarse1_strong && d5_c1_free && !d6_c1_overlap;
  assign acquire_c2_ok = d1_coarse2_strong && d5_c2_free && !d6_c2_overlap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d7_valid  <= 1'b0;
      d7_on1    <= 1'b0;
      d7_raw1   <= '0;
      d7_phase1 <= '0;
    end else begin
      d7_valid <= d6_valid;
      if (d6_valid) begin
        d7_on1    <= 1'b1;
        d7_phase1 <= '0;
        if (next_code1 == 2'd0) begin
          d7_on1  <= 1'b0;
          d7_raw1 <= '0;
        end else if (track1_ok) begin
          d7_raw1 <= d2_track1_start;
        end else if (keep1_ok) begin
          d7_raw1   <= d2_keep1_start;
          d7_phase1 <= d2_phase1;
        end else if (acquire_c1_ok) begin
          d7_raw1 <= {2'b00, d1_coarse1, 6'd0};
        end else if (acquire_c2_ok) begin
          d7_raw1 <= {2'b00, d1_coarse2, 6'd0};
        end else begin
          d7_on1  <= 1'b0;
          d7_raw1 <= '0;
        end
      end
    end
  end

  // DECISION STAGE 8: WINDOW 1 CLAMP
  logic        d8_valid;
  logic [11:0] d8_start1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d8_valid  <= 1'b0;
      d8_start1 <= '0;
    end else begin
      d8_valid <= d7_valid;
      if (d7_valid) begin
        if (!d7_on1 || d7_raw1[13]) begin
          d8_start1 <= '0;
        end else if (d7_raw1[12:0] > limit1) begin
          d8_start1 <= limit1[11:0];
        end else begin
          d8_start1 <= d7_raw1[11:0];
        end
      end
    end
  end

  // TABLE WRITE
  logic [1:0]       write_code0;
  logic [1:0]       write_code1;
  logic [PIX_W-1:0] write_count;

  assign write_code0 = d3_on0 ? next_code0 : 2'd0;
  assign write_code1 = d7_on1 ? next_code1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_en    <= 1'b0;
      table_write_pixel <= '0;
      table_write_entry <= '0;
    end else begin
      table_write_en <= d8_valid;
      if (d8_valid) begin
        table_write_pixel <= write_count;
        table_write_entry <= {d7_phase1, write_code1, d8_start1, d3_phase0, write_code0, d4_start0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      writes_done <= 1'b0;
    end else if (readout_start) begin
      write_count <= '0;
      writes_done <= 1'b0;
    end else if (d8_valid) begin
      write_count <= write_count + 1'b1;
      if (write_count == PIX_W'(PIXELS - 1)) begin
        writes_done <= 1'b1;
      end
    end
  end

  // ASSERTIONS
  // Bank data must arrive exactly where the issue sideband expects it.
  gather_aligned : assert property (@(posedge clk) (side[4][3] && !side[4][2]) == (group_valid != '0));
  credit_bound   : assert property (@(posedge clk) credits <= 5'(CREDITS));

endmodule
