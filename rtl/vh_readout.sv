// Readout: pixel sequencer, bank read and gather pipeline, peak finder, window writer and descriptor.
module vh_readout #(
  parameter int PIXELS = 64,
  parameter int PIX_W  = 6,
  parameter int BANKS  = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             readout_active,    // from the readout_start cycle through the readout_done cycle
  input  logic             readout_start,     // pulse from frame control
  output logic             readout_done,      // pulse when the last beat has left the stream stage
  input  logic [1:0]       wcfg0,
  input  logic [1:0]       wcfg1,
  input  logic [15:0]      track_min,
  input  logic [15:0]      acquire_min,
  input  logic [3:0]       frame_seq,
  input  logic             window_hold,       // core copy of configuration bit 68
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
  input  logic             credit_return,     // one credit per beat that left the stream stage
  // status
  output logic [6:0]       saturated_pixels   // pixels of the last frame read out with a slot at 65,535, up to 80
);

  // Must equal the stream stage's buffer depth.
  localparam int CREDITS = 16;
  localparam int PAIRS   = (BANKS + 1) / 2;
  localparam int GROUPS  = (PAIRS + 1) / 2;

  // CLOCK GATES
  // The sequencer, gather spine and peak finder work in nearly every cycle of a readout and run on the free
  // clock. Gates are kept for stages that have their own valid bits and are idle most of a readout. Each gate
  // opens while its stage takes data and in the cycle in which the stage's valid bit falls, so a closed
  // stage's registers already hold what they would load.
  // Each gather pair's gate is enabled by its two banks' read data valid bits and its own valid bit, and each
  // column group's by its two pairs' valid bits and its own. The decision gate, which also clocks the table
  // write's pixel and entry, is enabled by track_last and the eight decision valid bits. The entry gate opens
  // in the cycles in which one of the three copies of the descriptor entry loads, once each per pixel. The
  // window gate, which clocks the peak finder's window sum and span, opens for each descriptor and for each
  // word of the two fine windows.
  // A register that resets to a value other than zero must stay on the free clock, because a simulation in
  // two states sees the reset of a gated register only at a gated edge.
  // The issue registers, gather spine, beat stage and peak finder hold outside a readout, so their gates open
  // on readout_active alone. The readout_start cycle loads them, and every one of their valid bits has fallen
  // by the readout_done cycle. The sequencer, which watches for readout_start, the credit count, the done
  // control and the hold stay on the free clock.
  logic entry_clk;
  logic decision_clk;
  logic issue_enable;
  logic spine_enable;
  logic sort_enable;
  logic peak_enable;
  logic issue_clk;
  logic spine_clk;
  logic sort_clk;
  logic peak_clk;

  assign issue_enable = readout_active;
  assign spine_enable = readout_active;
  assign sort_enable  = readout_active;
  assign peak_enable  = readout_active;

  vh_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue_enable),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  vh_clock_gate u_spine_gate (
    .clk     (clk),
    .enable  (spine_enable),
    .scan_en (scan_en),
    .gclk    (spine_clk)
  );

  vh_clock_gate u_sort_gate (
    .clk     (clk),
    .enable  (sort_enable),
    .scan_en (scan_en),
    .gclk    (sort_clk)
  );

  vh_clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (peak_enable),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  // WIDTHS OF THE NEXT WINDOWS
  logic [1:0] next_code0;
  logic [1:0] next_code1;
  logic [2:0] code1_room;

  assign code1_room = 3'd4 - {1'b0, wcfg0};

  always_ff @(posedge issue_clk or negedge rst_n) begin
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

  // The credit count resets to a value other than zero, so it stays on the free clock: a simulation in two
  // states sees the reset of a gated register only at a gated edge.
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

  always_ff @(posedge issue_clk or negedge rst_n) begin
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

  always_ff @(posedge issue_clk or negedge rst_n) begin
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

  always_ff @(posedge entry_clk or negedge rst_n) begin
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
    logic        pair_enable;
    logic        pair_clk;

    assign low_valid  = bank_read_data_valid[LOW];
    assign high_valid = HIGH != LOW && bank_read_data_valid[HIGH];
    assign low_data   = low_valid ? bank_read_data[LOW] : '0;
    assign high_data  = high_valid ? bank_read_data[HIGH] : '0;

    assign pair_enable = low_valid || high_valid || pair_valid[pair];

    vh_clock_gate u_gate (
      .clk     (clk),
      .enable  (pair_enable),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid[pair] <= 1'b0;
        pair_data[pair]  <= '0;
      end else begin
        pair_valid[pair] <= low_valid || high_valid;
        pair_data[pair]  <= low_data | high_data;
      end
    end

    // Closed only while the pair is empty and no bank data arrives
    a_pair_gate : assert property (@(posedge clk) disable iff (!rst_n) pair_enable == (low_valid || high_valid || pair_valid[pair] || pair_data[pair] != '0));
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
    logic        group_enable;
    logic        group_clk;

    assign low_valid  = pair_valid[LOW];
    assign high_valid = HIGH != LOW && pair_valid[HIGH];
    assign low_data   = low_valid ? pair_data[LOW] : '0;
    assign high_data  = high_valid ? pair_data[HIGH] : '0;

    assign group_enable = low_valid || high_valid || group_valid[group];

    vh_clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[group] <= 1'b0;
        group_data[group]  <= '0;
      end else begin
        group_valid[group] <= low_valid || high_valid;
        group_data[group]  <= low_data | high_data;
      end
    end

    // Closed only while the group is empty and no pair data arrives
    a_group_gate : assert property (@(posedge clk) disable iff (!rst_n) group_enable == (low_valid || high_valid || group_valid[group] || group_data[group] != '0));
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

  always_ff @(posedge spine_clk or negedge rst_n) begin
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

  always_ff @(posedge spine_clk or negedge rst_n) begin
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

  // SATURATED PIXELS
  // Each word is compared as it leaves the gather, descriptors excluded. A pixel counts once at its last word
  // if any of its 128 slots, fine or coarse, reads 65,535. The count starts at each readout and loads the
  // field with readout_done, on the edge on which frame control steps frame_seq, so that one status
  // snapshot never holds a new frame_seq with the old count.
  logic           word_saturated;
  logic           pixel_saturated;
  logic [6:0]     saturated_count;

  assign word_saturated = beat_valid && !beat_descriptor && (&beat_data[15:0] || &beat_data[31:16]);

  always_ff @(posedge sort_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_saturated  <= 1'b0;
      saturated_count  <= '0;
      saturated_pixels <= '0;
    end else begin
      if (readout_start) begin
        pixel_saturated <= 1'b0;
        saturated_count <= '0;
      end else if (beat_valid && !beat_descriptor && beat_last) begin
        pixel_saturated <= 1'b0;
        if (pixel_saturated || word_saturated) begin
          saturated_count <= saturated_count + 1'b1;
        end
      end else if (word_saturated) begin
        pixel_saturated <= 1'b1;
      end
      if (readout_done) begin
        saturated_pixels <= saturated_count;
      end
    end
  end

  field_with_frame_seq : assert property (@(posedge clk) disable iff (!rst_n) saturated_pixels != $past(saturated_pixels) |-> frame_seq != $past(frame_seq));

  // PEAK FINDER: ENTRY OF THE PIXEL IN FLIGHT
  // Each copy is taken as the descriptor passes, one stage behind the last.
  logic [31:0] scan_entry;
  logic [31:0] track_entry;

  always_ff @(posedge entry_clk or negedge rst_n) begin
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

  always_ff @(posedge sort_clk or negedge rst_n) begin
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

  always_ff @(posedge sort_clk or negedge rst_n) begin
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

  // ENTRY GATE
  logic entry_enable;

  assign entry_enable = side[1][2] || beat_valid && beat_descriptor || sort_descriptor;

  vh_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (entry_enable),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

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

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_entry <= '0;
    end else if (sort_descriptor) begin
      track_entry <= scan_entry;
    end
  end

  always_ff @(posedge peak_clk or negedge rst_n) begin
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

  always_ff @(posedge peak_clk or negedge rst_n) begin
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

  always_ff @(posedge sort_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_last <= 1'b0;
    end else begin
      track_last <= sort_last;
    end
  end

  // PEAK FINDER: WINDOW SUM AND OCCUPIED SPAN
  // One accumulator serves both windows, because every word of window 0 passes before the first word of
  // window 1. That first word takes window 0's track test and span middle into their own registers and
  // restarts the accumulator, which then holds window 1 to the pixel's end. When W1 is 0 no word restarts
  // it, and decision stage 1 reads window 0 from the accumulator itself.
  // The sum is added as two bytes. The upper byte is added once for each carry (0 to 2) that the lower byte
  // can give, and the lower byte's carry picks one, so that no carry ripples through all 16 bits in a cycle.
  // The sum wraps, and a sticky flag set by the carry out of the upper byte stands for a sum of 65,535.
  // The sorted pair tells which slots are occupied: the larger bin is not zero whenever either is, and the
  // even slot is empty only when the odd slot holds the larger bin and the smaller is zero.
  // Window 0's sum and the halves that hold its span are kept for the test of a return held in part, which
  // the coarse bins take as they pass.
  logic        window_clk;
  logic        window_enable;
  logic [15:0] window_sum;
  logic        window_full;           // sum reached 65,536
  logic [5:0]  window_first;          // first occupied slot a
  logic [5:0]  window_last;           // last occupied slot b
  logic        window1_started;       // the accumulator holds window 1
  logic        window0_dense;         // window 0's S reaches acquire_min and is not zero
  logic [5:0]  window0_middle;        // window 0's ceil((a + b) / 2)
  logic [15:0] window0_sum;
  logic        window0_lower;         // span wholly below W0 / 2
  logic        window0_upper;         // span wholly at or above W0 / 2
  logic        window_restart;        // first word of window 1
  logic        window_empty;
  logic        window_dense;
  logic [5:0]  window_middle;
  logic [5:0]  window_half;           // W / 2 of the window in the accumulator
  logic        window_lower;
  logic        window_upper;
  logic [4:0]  window_word;
  logic [15:0] base_sum;
  logic        base_full;
  logic        base_empty;
  logic        word_occupied;
  logic        low_occupied;
  logic        first_odd;             // first occupied slot of the word is the odd one
  logic        last_odd;              // last occupied slot of the word is the odd one
  logic [9:0]  sum_lower;
  logic [9:0]  sum_upper [3];         // upper byte for a carry of 0, 1 and 2
  logic [9:0]  sum_upper_total;

  assign window_enable = sort_descriptor || sort_window0 || sort_window1;

  vh_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_enable),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  // Track test and span middle of the window in the accumulator
  assign window_empty  = !window_full && window_sum == 16'd0;
  assign window_dense  = !window_empty && (window_full || window_sum >= acquire_min);
  assign window_middle = 6'(({1'b0, window_first} + {1'b0, window_last} + 7'd1) >> 1);

  // Half of the window in the accumulator that holds its whole span
  assign window_half  = window1_started ? {1'b0, track_entry[29:28], 3'd0} : {1'b0, track_entry[13:12], 3'd0};
  assign window_lower = !window_empty && window_last < window_half;
  assign window_upper = !window_empty && window_first >= window_half;

  // Word in slot order
  assign window_restart = sort_window1 && !window1_started;
  assign window_word    = sort_window1 ? sort_window1_word : sort_word;
  assign word_occupied  = sort_high != 16'd0;
  assign low_occupied   = sort_low != 16'd0;
  assign first_odd      = sort_odd && !low_occupied;
  assign last_odd       = sort_odd || low_occupied;

  // Running sum
  assign base_sum   = window_restart ? 16'd0 : window_sum;
  assign base_full  = !window_restart && window_full;
  assign base_empty = window_restart || window_empty;
  assign sum_lower  = {2'b00, base_sum[7:0]} + {2'b00, sort_high[7:0]} + {2'b00, sort_low[7:0]};

  for (genvar carry = 0; carry < 3; carry++) begin : g_upper
    assign sum_upper[carry] = {2'b00, base_sum[15:8]} + {2'b00, sort_high[15:8]} + {2'b00, sort_low[15:8]} + 10'(carry);
  end

  assign sum_upper_total = sum_lower[9] ? sum_upper[2] : sum_lower[8] ? sum_upper[1] : sum_upper[0];

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum   <= '0;
      window_full  <= 1'b0;
      window_first <= '0;
      window_last  <= '0;
    end else if (sort_descriptor) begin
      window_sum   <= '0;
      window_full  <= 1'b0;
      window_first <= '0;
      window_last  <= '0;
    end else if ((sort_window0 || sort_window1) && word_occupied) begin
      window_sum  <= {sum_upper_total[7:0], sum_lower[7:0]};
      window_full <= base_full || sum_upper_total[9:8] != 2'd0;
      window_last <= {window_word, last_odd};
      if (base_empty) begin
        window_first <= {window_word, first_odd};
      end
    end else if (window_restart) begin
      window_sum   <= '0;
      window_full  <= 1'b0;
      window_first <= '0;
      window_last  <= '0;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window1_started  <= 1'b0;
      window0_dense    <= 1'b0;
      window0_middle   <= '0;
      window0_sum      <= '0;
      window0_lower    <= 1'b0;
      window0_upper    <= 1'b0;
    end else if (sort_descriptor) begin
      window1_started <= 1'b0;
    end else if (window_restart) begin
      window1_started  <= 1'b1;
      window0_dense    <= window_dense;
      window0_middle   <= window_middle;
      window0_sum      <= window_sum;
      window0_lower    <= window_lower;
      window0_upper    <= window_upper;
    end
  end

  // PEAK FINDER: OWN AND REST COARSE BINS
  // Rule b ranks a searching window's own coarse bin b with the window's sum counted in it, and the part test
  // judges the coarse bin e of the slot just outside the half that holds the window's span. Either bin can be
  // any coarse bin, so each is taken as its word passes, by which time every fine word has passed and the
  // sums are final. The gate opens only on the descriptor and on those words.
  // Below slot 0 and above slot 4095 there is no rest: start - 1 wraps to 8191 and start + W reaches 4096,
  // and both set bit 12.
  logic        bin_clk;
  logic        bin_enable;
  logic        window1_on;            // W1 is not 0, so the accumulator holds window 1
  logic [15:0] fine0_sum;
  logic        fine0_lower;
  logic        fine0_upper;
  logic [12:0] rest0_slot;            // r0, the slot just outside window 0's occupied half
  logic [12:0] rest1_slot;
  logic        rest0_valid;
  logic        rest1_valid;
  logic        own0_here;             // the sorted word holds b0
  logic        own1_here;
  logic        rest0_here;            // the sorted word holds e0
  logic        rest1_here;
  logic [15:0] own0_count;            // C(b0) in the sorted word
  logic [15:0] own1_count;
  logic [15:0] rest0_count;
  logic [15:0] rest1_count;
  logic [16:0] rest0_total;           // S0 + C(e0)
  logic [16:0] rest1_total;
  logic [16:0] own0_total;            // S0 + C(b0)
  logic [16:0] own1_total;
  logic        part0;                 // window 0 holds part of a return
  logic        part1;

  assign window1_on  = track_entry[29:28] != 2'd0;
  assign fine0_sum   = window1_on ? window0_sum : window_sum;
  assign fine0_lower = window1_on ? window0_lower : window_lower;
  assign fine0_upper = window1_on ? window0_upper : window_upper;
  assign rest0_slot  = fine0_upper ? {1'b0, track_entry[11:0]} + {7'd0, track_entry[13:12], 4'd0}
                                   : {1'b0, track_entry[11:0]} - 13'd1;
  assign rest1_slot  = window_upper ? {1'b0, track_entry[27:16]} + {7'd0, track_entry[29:28], 4'd0}
                                    : {1'b0, track_entry[27:16]} - 13'd1;
  assign rest0_valid = (fine0_lower || fine0_upper) && !rest0_slot[12];
  assign rest1_valid = (window_lower || window_upper) && !rest1_slot[12];

  assign own0_here  = sort_coarse && track_entry[11:7] == sort_word;
  assign own1_here  = sort_coarse && track_entry[27:23] == sort_word;
  assign rest0_here = sort_coarse && rest0_slot[11:7] == sort_word;
  assign rest1_here = sort_coarse && rest1_slot[11:7] == sort_word;

  // The larger bin of the word is the odd one when sort_odd is high.
  assign own0_count  = track_entry[6] == sort_odd ? sort_high : sort_low;
  assign own1_count  = track_entry[22] == sort_odd ? sort_high : sort_low;
  assign rest0_count = rest0_slot[6] == sort_odd ? sort_high : sort_low;
  assign rest1_count = rest1_slot[6] == sort_odd ? sort_high : sort_low;
  assign rest0_total = {1'b0, fine0_sum} + {1'b0, rest0_count};
  assign rest1_total = {1'b0, window_sum} + {1'b0, rest1_count};

  assign bin_enable = sort_descriptor || own0_here || own1_here || rest0_here || rest1_here;

  vh_clock_gate u_bin_gate (
    .clk     (clk),
    .enable  (bin_enable),
    .scan_en (scan_en),
    .gclk    (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      own0_total <= '0;
      own1_total <= '0;
      part0      <= 1'b0;
      part1      <= 1'b0;
    end else if (sort_descriptor) begin
      part0 <= 1'b0;
      part1 <= 1'b0;
    end else begin
      if (own0_here) begin
        own0_total <= {1'b0, fine0_sum} + {1'b0, own0_count};
      end
      if (own1_here) begin
        own1_total <= {1'b0, window_sum} + {1'b0, own1_count};
      end
      if (rest0_here) begin
        part0 <= rest0_valid && rest0_count < acquire_min && rest0_total >= {1'b0, acquire_min};
      end
      if (rest1_here) begin
        part1 <= rest1_valid && rest1_count < acquire_min && rest1_total >= {1'b0, acquire_min};
      end
    end
  end

  // PEAK FINDER: TRACK THRESHOLDS
  // Registered from the running maxima one cycle behind them, so that decision stage 1 picks its centre with
  // a register rather than a 16-bit compare. A pixel's last fine word passes at least 32 words before its
  // last word, so both are final when track_last is high.
  logic fine0_strong;                 // F reaches track_min
  logic fine1_strong;

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine0_strong <= 1'b0;
      fine1_strong <= 1'b0;
    end else begin
      fine0_strong <= fine0_peak >= track_min;
      fine1_strong <= fine1_peak >= track_min;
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
  logic        fine0_dense;           // window 0's S reaches acquire_min and is not zero
  logic [5:0]  fine0_middle;
  logic [5:0]  centre0_offset;        // u0
  logic [5:0]  centre1_offset;        // u1
  logic        b0_ranked;             // b0 is c1 or c2, or S0 + C(b0) above C2
  logic        b1_ranked;

  // Track test and centre offsets
  assign fine0_dense    = window1_on ? window0_dense : window_dense;
  assign fine0_middle   = window1_on ? window0_middle : window_middle;
  assign centre0_offset = fine0_strong ? fine0_offset : fine0_middle;
  assign centre1_offset = fine1_strong ? fine1_offset : window_middle;

  // Rule b
  assign c1_strong = coarse1_peak >= acquire_min;
  assign c2_strong = coarse2_peak >= acquire_min;
  assign b0_ranked = track_entry[11:6] == coarse1_bin || track_entry[11:6] == coarse2_bin
                     || own0_total > {1'b0, coarse2_peak};
  assign b1_ranked = track_entry[27:22] == coarse1_bin || track_entry[27:22] == coarse2_bin
                     || own1_total > {1'b0, coarse2_peak};
  assign b0_strong = b0_ranked && own0_total >= {1'b0, acquire_min};
  assign b1_strong = b1_ranked && own1_total >= {1'b0, acquire_min};

  always_ff @(posedge decision_clk or negedge rst_n) begin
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
        d1_track0         <= track_entry[13:12] != 2'd0 && (fine0_strong || fine0_dense || part0);
        d1_track1         <= track_entry[29:28] != 2'd0 && (fine1_strong || window_dense || part1);
        d1_coarse1_strong <= c1_strong;
        d1_coarse2_strong <= c2_strong;
        d1_keep0          <= track_entry[13:12] != 2'd0 && b0_strong;
        d1_keep1          <= track_entry[29:28] != 2'd0 && b1_strong;
        d1_centre0        <= {1'b0, track_entry[11:0]} + {7'd0, centre0_offset};
        d1_centre1        <= {1'b0, track_entry[27:16]} + {7'd0, centre1_offset};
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

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid        <= 1'b0;
      d2_rule0        <= 2'd0;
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

  always_ff @(posedge decision_clk or negedge rst_n) begin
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

  always_ff @(posedge decision_clk or negedge rst_n) begin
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

  always_ff @(posedge decision_clk or negedge rst_n) begin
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

  always_ff @(posedge decision_clk or negedge rst_n) begin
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

  always_ff @(posedge decision_clk or negedge rst_n) begin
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

  always_ff @(posedge decision_clk or negedge rst_n) begin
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

  // DECISION GATE
  logic decision_enable;

  assign decision_enable = track_last || d1_valid || d2_valid || d3_valid || d4_valid || d5_valid || d6_valid || d7_valid
                           || d8_valid;

  vh_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (decision_enable),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  // WINDOW HOLD
  // Taken once at the readout's start and held for all of that readout's table writes.
  logic readout_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_hold <= 1'b0;
    end else if (readout_start) begin
      readout_hold <= window_hold;
    end
  end

  // TABLE WRITE
  logic [1:0]       write_code0;
  logic [1:0]       write_code1;
  logic [PIX_W-1:0] write_count;

  assign write_code0 = d3_on0 ? next_code0 : 2'd0;
  assign write_code1 = d7_on1 ? next_code1 : 2'd0;

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_en <= 1'b0;
    end else begin
      table_write_en <= d8_valid && !readout_hold;
    end
  end

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_pixel <= '0;
      table_write_entry <= '0;
    end else if (d8_valid) begin
      table_write_pixel <= write_count;
      table_write_entry <= {d7_phase1, write_code1, d8_start1, d3_phase0, write_code0, d4_start0};
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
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
  gather_aligned : assert property (@(posedge clk) disable iff (!rst_n) (side[4][3] && !side[4][2]) == (group_valid != '0));
  credit_bound   : assert property (@(posedge clk) disable iff (!rst_n) credits <= 5'(CREDITS));

  // The hold is taken in the readout_start cycle and in no other, which the ports show only at the next frame.
  // Outside a readout every valid bit is low and stays low, so the registers on the free clock keep what they
  // hold, as they did behind a gate on readout_active.
  logic side_idle;
  logic pipeline_idle;

  assign side_idle     = side[0] == '0 && side[1] == '0 && side[2] == '0 && side[3] == '0 && side[4] == '0;
  assign pipeline_idle = pair_valid == '0 && group_valid == '0 && !spine_valid && !beat_valid && !d1_valid && !d2_valid && !d3_valid
                         && !d4_valid && !d5_valid && !d6_valid && !d7_valid && !d8_valid && !table_write_en;

  idle_outside_readout : assert property (@(posedge clk) disable iff (!rst_n) !readout_active |-> !issuing && !draining && side_idle && bank_read_valid == '0 && pipeline_idle);
  start_in_readout     : assert property (@(posedge clk) disable iff (!rst_n) readout_start || readout_done |-> readout_active);

  hold_taken : assert property (@(posedge clk) disable iff (!rst_n) $past(readout_start) |-> readout_hold == $past(window_hold));
  hold_kept  : assert property (@(posedge clk) disable iff (!rst_n) !$past(readout_start) |-> $stable(readout_hold));

  // Each gate is open exactly while its stage loads or clears a valid bit.
  a_decision_gate : assert property (@(posedge clk) disable iff (!rst_n) decision_enable == (track_last || d1_valid || d2_valid || d3_valid
                                     || d4_valid || d5_valid || d6_valid || d7_valid || d8_valid));
  a_entry_gate    : assert property (@(posedge clk) disable iff (!rst_n) entry_enable == (side[1][2] || beat_valid && beat_descriptor || sort_descriptor));
  a_window_gate   : assert property (@(posedge clk) disable iff (!rst_n) window_enable == (sort_descriptor || sort_window0 || sort_window1));
  a_bin_gate      : assert property (@(posedge clk) disable iff (!rst_n) bin_enable == (sort_descriptor || sort_coarse
                                     && (track_entry[11:7] == sort_word || track_entry[27:23] == sort_word
                                         || rest0_slot[11:7] == sort_word || rest1_slot[11:7] == sort_word)));

  // The gates on readout_active open from the readout_start cycle through the readout_done cycle alone.
  a_issue_gate : assert property (@(posedge clk) disable iff (!rst_n) issue_enable == (readout_start || draining || readout_done));
  a_spine_gate : assert property (@(posedge clk) disable iff (!rst_n) spine_enable == (readout_start || draining || readout_done));
  a_sort_gate  : assert property (@(posedge clk) disable iff (!rst_n) sort_enable == (readout_start || draining || readout_done));
  a_peak_gate  : assert property (@(posedge clk) disable iff (!rst_n) peak_enable == (readout_start || draining || readout_done));

endmodule
