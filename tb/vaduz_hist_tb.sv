// Self-checking top-level testbench of vaduz_hist and its 80-pixel derivative, driven by the cases in tests/cases.
`timescale 1ns/1ps

// DESIGN UNDER TEST
// The derivative's design description sets these, because a sign-off bench may not override parameters.
`ifndef BENCH_TOP
`define BENCH_TOP vaduz_hist
`endif
`ifndef BENCH_PIXELS
`define BENCH_PIXELS 64
`endif
`ifndef BENCH_SCAN_CHAINS
`define BENCH_SCAN_CHAINS 10
`endif

module vaduz_hist_tb;

  // SIZES
  localparam int PIXELS          = `BENCH_PIXELS;
  localparam int LANE_PIXELS     = PIXELS / 2;
  localparam int BEATS_PER_PIXEL = 65;
  localparam int BEATS_PER_FRAME = PIXELS * BEATS_PER_PIXEL;
  localparam int MAX_FRAMES      = 32;
  localparam int MAX_BEATS       = MAX_FRAMES * BEATS_PER_FRAME;
  localparam int PROGRAM_DEPTH   = 4096;
  localparam int LANE_DEPTH      = 32768;
  localparam int EXPECT_DEPTH    = 32768;
  localparam int SCAN_CHAINS     = `BENCH_SCAN_CHAINS;
  localparam int BUSY_FALL_LIMIT = 12;  // core cycles from the last beat to readout_busy low
  localparam int STATUS_AGE      = 8;   // ring cycles a captured status field may lag its source
  localparam int MAX_CANDIDATES  = 12;  // window tables that one frame's descriptors may come from
  localparam int MAX_TRIALS      = 16;

  // PROGRAM OPCODES
  localparam logic [7:0] OP_HEADER      = 8'h01;
  localparam logic [7:0] OP_END         = 8'h02;
  localparam logic [7:0] OP_ASSERT      = 8'h10;
  localparam logic [7:0] OP_RELEASE     = 8'h11;
  localparam logic [7:0] OP_WAIT_PS     = 8'h12;
  localparam logic [7:0] OP_WAIT_EDGES  = 8'h13;
  localparam logic [7:0] OP_TEST_MODE   = 8'h14;
  localparam logic [7:0] OP_LANES_START = 8'h20;
  localparam logic [7:0] OP_LANES_WAIT  = 8'h21;
  localparam logic [7:0] OP_LANES_STOP  = 8'h22;
  localparam logic [7:0] OP_WAIT_SIGNAL = 8'h23;
  localparam logic [7:0] OP_WAIT_FRAMES = 8'h24;
  localparam logic [7:0] OP_WAIT_BEATS  = 8'h25;
  localparam logic [7:0] OP_WAIT_SWEEP  = 8'h26;
  localparam logic [7:0] OP_CHECK_QUIET = 8'h27;
  localparam logic [7:0] OP_ABORT       = 8'h28;
  localparam logic [7:0] OP_RING_WRITE  = 8'h30;
  localparam logic [7:0] OP_RING_READ   = 8'h31;
  localparam logic [7:0] OP_CHECK_FIELD = 8'h32;
  localparam logic [7:0] OP_RING_CAPTURE = 8'h33;
  localparam logic [7:0] OP_CHECK_RING_OUT = 8'h34;
  localparam logic [7:0] OP_RING_SHIFT  = 8'h35;
  localparam logic [7:0] OP_HOLD_TRIAL  = 8'h36;
  localparam logic [7:0] OP_HOLD_CHECK  = 8'h37;
  localparam logic [7:0] OP_TREADY      = 8'h40;
  localparam logic [7:0] OP_FIGURES     = 8'h41;
  localparam logic [7:0] OP_CHECK_BUSY  = 8'h42;
  localparam logic [7:0] OP_CHECK_CLOSE = 8'h43;

  // LANE ITEM KINDS
  localparam logic [3:0] K_WORDS        = 4'd1;
  localparam logic [3:0] K_SEG_END      = 4'd2;
  localparam logic [3:0] K_LOOP_END     = 4'd3;
  localparam logic [3:0] K_SIGNAL       = 4'd4;
  localparam logic [3:0] K_WAIT_RELEASE = 4'd5;
  localparam logic [3:0] K_BUSY_LOW     = 4'd6;
  localparam logic [3:0] K_BUSY_HIGH    = 4'd7;

  // CLOCKS
  real  core_period;
  logic core_clk   = 1'b0;
  logic lane_a_clk = 1'b0;
  logic lane_b_clk = 1'b0;
  logic ring_clk   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.333;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #5.0 lane_a_clk = ~lane_a_clk;

  // lane B runs 0.3% fast with its own phase, so the lanes drift against each other and the core
  localparam real LANE_B_PERIOD = 9.97;

  initial begin
    #3.1;
    forever #(LANE_B_PERIOD / 2.0) lane_b_clk = ~lane_b_clk;
  end

  localparam real RING_PERIOD = 40.0;

  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // DUT
  logic                   core_rst_n   = 1'b0;
  logic                   lane_a_rst_n = 1'b0;
  logic                   lane_b_rst_n = 1'b0;
  logic                   ring_rst_n   = 1'b0;
  wire  [20:0]            lane_a_data;
  wire  [20:0]            lane_b_data;
  logic                   m_axis_tready = 1'b1;
  logic                   ring_in      = 1'b0;
  logic                   ring_shift   = 1'b0;
  logic                   ring_capture = 1'b0;
  logic                   ring_update  = 1'b0;
  logic                   scan_en      = 1'b0;
  logic                   test_mode    = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in      = '0;
  wire  [31:0]            m_axis_tdata;
  wire                    m_axis_tvalid;
  wire                    m_axis_tlast;
  wire                    m_axis_tuser;
  wire                    readout_busy;
  wire                    ring_out;
  wire  [SCAN_CHAINS-1:0] scan_out;

  `BENCH_TOP dut (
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

  // FAILURE
  string test_name;
  bit    failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s at %0.3f ns: %s", test_name, $realtime, message);
      $error("bench failed");
      $finish;
    end
  endtask

  // CASE FILES
  logic [63:0] program_mem [PROGRAM_DEPTH];
  logic [63:0] lane_a_mem  [LANE_DEPTH];
  logic [63:0] lane_b_mem  [LANE_DEPTH];
  logic [63:0] expect_mem  [EXPECT_DEPTH];
  logic [31:0] expect_low  [MAX_BEATS];
  logic [31:0] expect_high [MAX_BEATS];
  int          total_frames;
  int          total_beats;
  bit          loaded = 1'b0;

  // DESCRIPTOR CANDIDATES
  // A readout that holds its windows leaves the table as it was, so the model gives each descriptor with every
  // window table that the frame may have been binned with, keyed by the readouts since the one that wrote it.
  // One key must fit every pixel of a frame, and it is 0 or one more than the previous frame's.
  logic [31:0] candidate_value [MAX_FRAMES][PIXELS][MAX_CANDIDATES];
  int          candidate_key   [MAX_FRAMES][PIXELS][MAX_CANDIDATES];
  int          candidate_count [MAX_FRAMES][PIXELS];
  int          frame_key       [MAX_FRAMES];

  task automatic add_candidate(input int frame, input int pixel, input int key, input logic [31:0] value);
    int count;
    count = candidate_count[frame][pixel];
    if (count == MAX_CANDIDATES || key > 31) begin
      fail($sformatf("frame %0d pixel %0d: too many descriptor candidates", frame, pixel));
    end
    candidate_value[frame][pixel][count] = value;
    candidate_key[frame][pixel][count]   = key;
    candidate_count[frame][pixel]        = count + 1;
  endtask

  task automatic load_case();
    string folder;
    int    frame;
    int    pixel;
    int    beat;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // the planned size reads tests/cases/NAME, any other tests/cases/NAME_PIXELS
    if (PIXELS == 64) begin
      folder = {"tests/cases/", test_name, "/"};
    end else begin
      folder = $sformatf("tests/cases/%s_%0d/", test_name, PIXELS);
    end
    for (int i = 0; i < PROGRAM_DEPTH; i++) program_mem[i] = '0;
    for (int i = 0; i < LANE_DEPTH; i++) begin
      lane_a_mem[i] = '0;
      lane_b_mem[i] = '0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      expect_low[i]  = '0;
      expect_high[i] = '0;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_key[i] = -1;
      for (int j = 0; j < PIXELS; j++) candidate_count[i][j] = 0;
    end
    $readmemh({folder, "program.hex"}, program_mem);
    $readmemh({folder, "lane_a.hex"}, lane_a_mem);
    $readmemh({folder, "lane_b.hex"}, lane_b_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    if (program_mem[0][63:56] !== OP_HEADER) begin
      fail({"no case program in ", folder});
    end
    total_frames = int'(program_mem[0][31:0]);
    total_beats  = total_frames * BEATS_PER_FRAME;
    if (total_frames > MAX_FRAMES) begin
      fail($sformatf("case has %0d frames, the bench holds %0d", total_frames, MAX_FRAMES));
    end

    // expected beats from the sparse list: every bin not listed is zero
    frame = -1;
    pixel = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      logic [63:0] line;
      line = expect_mem[i];
      if (line[63:60] == 4'hF) break;
      case (line[63:60])
        4'h1: frame = int'(line[15:0]);
        4'h2: begin
          pixel = int'(line[55:48]);
          if (pixel >= PIXELS) begin
            fail($sformatf("%s was written for more than %0d pixels", folder, PIXELS));
          end
          beat  = frame * BEATS_PER_FRAME + pixel * BEATS_PER_PIXEL;
          expect_low[beat]  = line[31:0];
          expect_high[beat] = line[31:0];
          add_candidate(frame, pixel, int'(line[39:32]), line[31:0]);
        end
        4'h4: add_candidate(frame, int'(line[55:48]), int'(line[39:32]), line[31:0]);
        4'h3: begin
          beat = frame * BEATS_PER_FRAME + int'(line[55:48]) * BEATS_PER_PIXEL + 1 + int'(line[46:41]);
          if (line[40]) begin
            expect_low[beat][31:16]  = line[31:16];
            expect_high[beat][31:16] = line[15:0];
          end else begin
            expect_low[beat][15:0]  = line[31:16];
            expect_high[beat][15:0] = line[15:0];
          end
        end
        default: fail($sformatf("bad expected line %0d: %016x", i, line));
      endcase
    end
    loaded = 1'b1;
  endtask

  // CORE CYCLE COUNT
  longint core_cycles = 0;

  realtime core_rise_time = 0.0;

  realtime core_tick = 8.334;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (core_rise_time > 0.0) core_tick = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  // STREAM CHECK
  int     tready_pct = 100;
  int     beat_index = 0;
  int     abort_request = 0;
  int     abort_done = 0;
  int     abort_target;
  longint lane_binned [2] = '{0, 0};
  longint frame_end_cycle;
  bit     hold_pending = 1'b0;
  logic [34:0] hold_beat;
  bit     busy_fall_due = 1'b0;
  longint busy_fall_cycle;
  logic   busy_before = 1'b0;
  bit     core_reset_seen = 1'b0;
  bit     pixel_saturated = 1'b0;
  int     frame_saturated = 0;

  // CORE STATUS HISTORY
  // Each entry is a pair of frame_seq and saturated_pixels that the core held, with the time span in which
  // it held it. A readout end keeps the old pair valid until readout_busy must have fallen, so the exact
  // edge is left to the design, while a capture that mixes two pairs never matches.
  typedef struct {
    int      seq;
    int      count;
    realtime held_from;
    realtime held_until;  // negative while held
  } core_status_t;

  core_status_t status_history[$];
  int           frames_since_reset = 0;
  realtime      ring_zero_from = 0.0;
  realtime      ring_zero_until = -1.0;

  function automatic void status_push(input int count, input realtime old_until);
    core_status_t entry;
    if (status_history.size() != 0) begin
      status_history[$].held_until = old_until;
    end
    while (status_history.size() != 0 && status_history[0].held_until >= 0.0
           && status_history[0].held_until < $realtime - 10_000.0) begin
      void'(status_history.pop_front());
    end
    entry.seq        = frames_since_reset % 16;
    entry.count      = count;
    entry.held_from  = $realtime;
    entry.held_until = -1.0;
    status_history.push_back(entry);
  endfunction

  function automatic void status_step(input int count);
    frames_since_reset++;
    status_push(count, $realtime + (BUSY_FALL_LIMIT + 1) * core_period);
  endfunction

  initial status_push(0, 0.0);

  always @(negedge core_rst_n) begin
    frames_since_reset = 0;
    status_push(0, $realtime);
  end

  // a ring reset clears the snapshots, which read zero until the ring's own reset has ended
  always @(negedge ring_rst_n) begin
    ring_zero_from  = $realtime;
    ring_zero_until = -1.0;
  end

  always @(posedge ring_rst_n) begin
    ring_zero_until = $realtime + 2.0 * RING_PERIOD;
  end

  // one key fits every descriptor of the frame so far
  logic [31:0] key_fit;
  int          last_key = 0;

  task automatic check_descriptor(input int frame, input int pixel, input logic [31:0] data);
    logic [31:0] fit;
    fit = '0;
    for (int i = 0; i < candidate_count[frame][pixel]; i++) begin
      if (data == candidate_value[frame][pixel][i]) fit[candidate_key[frame][pixel][i]] = 1'b1;
    end
    if (pixel == 0) key_fit = '1;
    key_fit &= fit;
    if (key_fit == 0) begin
      fail($sformatf("frame %0d pixel %0d descriptor: tdata %08x, expected %08x%s", frame, pixel, data,
                     candidate_value[frame][pixel][0],
                     candidate_count[frame][pixel] > 1 ? " or another window table's, as for earlier pixels" : ""));
    end
    if (pixel == PIXELS - 1) begin
      fit = key_fit & (32'd1 | (32'd1 << (last_key + 1)));
      if ($countones(fit) != 1) begin
        fail($sformatf("frame %0d: the descriptors fit %0d window tables that the last readouts may have left",
                       frame, $countones(fit)));
      end
      for (int key = 0; key < 32; key++) begin
        if (fit[key]) last_key = key;
      end
      frame_key[frame] = last_key;
    end
  endtask

  function automatic bit half_in_range(input logic [15:0] value, input logic [15:0] low, input logic [15:0] high);
    return value >= low && value <= high;
  endfunction

  always @(posedge core_clk) begin
    if (loaded && !failed) begin
      int          in_frame;
      int          pixel;
      int          position;
      logic [31:0] data;

      // a core reset cuts the frame in progress short
      if (!core_rst_n) begin
        pixel_saturated = 1'b0;
        frame_saturated = 0;
      end
      if (!core_rst_n && abort_request != abort_done) begin
        if (beat_index > abort_target) begin
          fail($sformatf("beat %0d passed the end %0d of the frame cut short", beat_index, abort_target));
        end
        beat_index = abort_target;
        abort_done = abort_request;
      end

      // outputs idle in reset, known after it
      if ($realtime > 20.0 && ($isunknown(m_axis_tvalid) || $isunknown(readout_busy))) begin
        fail("m_axis_tvalid or readout_busy unknown");
      end
      if (!core_rst_n && m_axis_tvalid) begin
        fail("m_axis_tvalid high in core reset");
      end
      if (!core_rst_n && core_reset_seen && !readout_busy) begin
        fail("readout_busy low in core reset");
      end
      core_reset_seen = !core_rst_n;
      if (m_axis_tvalid && !readout_busy) begin
        fail("m_axis_tvalid high while readout_busy is low");
      end

      // a beat holds until it is taken
      if (hold_pending && core_rst_n) begin
        if (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== hold_beat[33:0]) begin
          fail("beat changed or withdrawn before m_axis_tready took it");
        end
      end
      hold_pending = m_axis_tvalid && !m_axis_tready && core_rst_n;
      hold_beat    = {1'b0, m_axis_tuser, m_axis_tlast, m_axis_tdata};

      // readout_busy falls at a frame boundary, at most 12 cycles after the last beat
      if (busy_before && !readout_busy && core_rst_n && beat_index % BEATS_PER_FRAME != 0) begin
        fail($sformatf("readout_busy fell at beat %0d, inside a frame", beat_index));
      end
      if (busy_fall_due && !core_rst_n) begin
        busy_fall_due = 1'b0;
      end
      if (busy_fall_due && !readout_busy) begin
        busy_fall_due = 1'b0;
      end
      if (busy_fall_due && core_cycles - busy_fall_cycle > BUSY_FALL_LIMIT) begin
        busy_fall_due = 1'b0;
        fail($sformatf("readout_busy still high %0d cycles after the last beat, the specification's limit is %0d",
                       BUSY_FALL_LIMIT, BUSY_FALL_LIMIT));
      end
      busy_before = readout_busy;

      // with tready held high a frame streams without a gap
      if (tready_pct == 100 && core_rst_n && beat_index % BEATS_PER_FRAME != 0 && !m_axis_tvalid) begin
        fail($sformatf("gap in the stream at beat %0d with m_axis_tready held high", beat_index));
      end

      if (m_axis_tvalid && m_axis_tready && core_rst_n) begin
        if (beat_index >= total_beats) begin
          fail($sformatf("beat %0d beyond the %0d expected (tdata %08x)", beat_index, total_beats, m_axis_tdata));
        end
        in_frame = beat_index % BEATS_PER_FRAME;
        pixel    = in_frame / BEATS_PER_PIXEL;
        position = in_frame % BEATS_PER_PIXEL;
        data     = m_axis_tdata;
        if (m_axis_tuser !== (in_frame == 0) || m_axis_tlast !== (position == BEATS_PER_PIXEL - 1)) begin
          fail($sformatf("frame %0d pixel %0d beat %0d: tuser %b tlast %b", beat_index / BEATS_PER_FRAME, pixel,
                         position, m_axis_tuser, m_axis_tlast));
        end
        if (position == 0) begin
          check_descriptor(beat_index / BEATS_PER_FRAME, pixel, data);
        end else if (!half_in_range(data[15:0], expect_low[beat_index][15:0], expect_high[beat_index][15:0])
            || !half_in_range(data[31:16], expect_low[beat_index][31:16], expect_high[beat_index][31:16])) begin
          fail($sformatf("frame %0d pixel %0d %s: tdata %08x, expected %08x..%08x",
                         beat_index / BEATS_PER_FRAME, pixel,
                         position == 0 ? "descriptor" : $sformatf("word %0d", position - 1),
                         data, expect_low[beat_index], expect_high[beat_index]));
        end
        // saturated pixels, counted from the checked beats
        if (position != 0) begin
          lane_binned[pixel / LANE_PIXELS] += longint'(data[15:0]) + longint'(data[31:16]);
          if (data[15:0] == 16'hFFFF || data[31:16] == 16'hFFFF) begin
            pixel_saturated = 1'b1;
          end
        end
        if (position == BEATS_PER_PIXEL - 1) begin
          frame_saturated += int'(pixel_saturated);
          pixel_saturated = 1'b0;
        end
        if (in_frame == BEATS_PER_FRAME - 1) begin
          frame_done(beat_index / BEATS_PER_FRAME);
          status_step(frame_saturated);
          frame_saturated = 0;
          busy_fall_due   = 1'b1;
          busy_fall_cycle = core_cycles;
        end
        beat_index++;
      end
    end
  end

  // TREADY
  bit   tready_forced = 1'b0;
  logic tready_value  = 1'b1;

  always @(negedge core_clk) begin
    if (tready_forced) begin
      m_axis_tready <= tready_value;
    end else begin
      m_axis_tready <= ($urandom_range(99) < tready_pct);
    end
  end

  // RING OUTPUT IN RESET
  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out !== 1'b0) begin
      fail("ring_out not low in ring reset");
    end
  end

  // LANE DRIVERS
  int     start_request [2] = '{0, 0};
  int     start_index [2];
  bit     stop_lanes = 1'b0;
  int     done_count [2] = '{0, 0};
  int     signal_value [2] = '{0, 0};
  longint lane_offered [2] = '{0, 0};
  longint closing_cycle [2] = '{-1, -1};
  logic [20:0] lane_word [2];

  // Words queued by directed steps are sent while no segment runs. A queued word with valid low stands
  // for an idle cycle.
  localparam int DIRECT_DEPTH = 256;
  logic [20:0] direct_word [2][DIRECT_DEPTH];
  int          direct_head [2] = '{0, 0};
  int          direct_tail [2] = '{0, 0};

  assign lane_a_data = lane_word[0];
  assign lane_b_data = lane_word[1];

  function automatic logic [63:0] lane_item(input int lane, input int index);
    return lane == 0 ? lane_a_mem[index] : lane_b_mem[index];
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    wire clk    = lane == 0 ? lane_a_clk : lane_b_clk;
    wire rst_n  = lane == 0 ? lane_a_rst_n : lane_b_rst_n;
    int  start_seen = 0;
    bit  running = 1'b0;
    bit  fresh;
    int  index;
    int  repeat_left;
    int  gap_left;
    bit  closing_pending = 1'b0;

    initial lane_word[lane] = '0;

    always @(negedge clk) begin
      logic [63:0] item;
      logic [20:0] value;
      bit          driven;
      int          guard;

      // idle words carry noise, with parity low so that none equals link pattern 0
      value  = {1'b0, 19'($urandom), 1'b0};
      driven = 1'b0;
      guard  = 0;
      if (start_request[lane] != start_seen) begin
        start_seen = start_request[lane];
        index      = start_index[lane];
        running    = 1'b1;
        fresh      = 1'b1;
      end
      while (running && !driven) begin
        item = lane_item(lane, index);
        guard++;
        if (guard > 100) begin
          fail($sformatf("lane %0d: no word after 100 items at %0d", lane, index));
          break;
        end
        case (item[63:60])
          K_WORDS: begin
            if (item[57] && stop_lanes) begin
              while (lane_item(lane, index)[63:60] != K_LOOP_END) index++;
              index++;
              fresh = 1'b1;
            end else begin
              if (fresh) begin
                repeat_left = int'(item[55:32]);
                gap_left    = int'(item[31:21]);
                fresh       = 1'b0;
              end
              driven = 1'b1;
              if (gap_left > 0) begin
                gap_left--;
              end else begin
                value = item[20:0];
                count_offered(lane, value);
                closing_pending = item[56];
                repeat_left--;
                gap_left = int'(item[31:21]);
                if (repeat_left == 0) begin
                  index++;
                  fresh = 1'b1;
                end
              end
            end
          end
          K_SEG_END: begin
            running = 1'b0;
            done_count[lane]++;
          end
          K_LOOP_END: begin
            index = stop_lanes ? index + 1 : int'(item[23:0]);
            fresh = 1'b1;
          end
          K_SIGNAL: begin
            signal_value[lane] = int'(item[23:0]);
            index++;
          end
          K_WAIT_RELEASE, K_BUSY_LOW, K_BUSY_HIGH: begin
            if ((item[63:60] == K_WAIT_RELEASE && rst_n) || (item[63:60] == K_BUSY_LOW && !readout_busy)
                || (item[63:60] == K_BUSY_HIGH && readout_busy)) begin
              index++;
              fresh = 1'b1;
            end else begin
              driven = 1'b1;
            end
          end
          default: begin
            fail($sformatf("lane %0d: bad item %016x at %0d", lane, item, index));
            running = 1'b0;
          end
        endcase
      end
      if (!driven && direct_head[lane] != direct_tail[lane]) begin
        if (direct_word[lane][direct_head[lane] % DIRECT_DEPTH][0]) begin
          value = direct_word[lane][direct_head[lane] % DIRECT_DEPTH];
        end
        direct_head[lane]++;
      end
      lane_word[lane] <= value;
    end

    // the closing marker counts from the lane edge that captures it
    always @(posedge clk) begin
      if (closing_pending) begin
        closing_cycle[lane] = core_cycles;
        closing_pending     = 1'b0;
      end
    end
  end

  function automatic void count_offered(input int lane, input logic [20:0] value);
    if (value[0] && !(^value) && !value[19] && value[6:1] < LANE_PIXELS) begin
      lane_offered[lane]++;
    end
  endfunction

  // FIGURES
  longint readout_cycles_max = 0;
  longint last_frame_cycle = 0;

  // only frames whose two closing markers both came after the previous frame count
  function automatic void frame_done(input int frame);
    longint later;
    later = closing_cycle[0] > closing_cycle[1] ? closing_cycle[0] : closing_cycle[1];
    if (closing_cycle[0] > last_frame_cycle && closing_cycle[1] > last_frame_cycle
        && core_cycles - later > readout_cycles_max) begin
      readout_cycles_max = core_cycles - later;
    end
    last_frame_cycle = core_cycles;
  endfunction

  task automatic print_figures();
    longint worst;
    worst = 100;
    for (int lane = 0; lane < 2; lane++) begin
      longint rate;
      rate = lane_offered[lane] == 0 ? 0 : lane_binned[lane] * 100 / lane_offered[lane];
      $display("lane %0d: %0d events offered, %0d binned", lane, lane_offered[lane], lane_binned[lane]);
      if (rate < worst) worst = rate;
    end
    $display("FIGURE lane_rate_pct %0d", worst);
    $display("FIGURE readout_cycles %0d", readout_cycles_max);
    $display("FIGURE pixels %0d", PIXELS);
    if (readout_cycles_max * 10 > PIXELS * 656) begin
      fail($sformatf("readout took %0d cycles, the specification's limit is 65.6 per pixel", readout_cycles_max));
    end
  endtask

  // RING ACCESS
  logic [199:0] ring_value;
  int           captures_checked = 0;

  // A capture must show frame_seq and saturated_pixels as one pair that the core held at most STATUS_AGE
  // ring cycles before the capture edge: the count of the frame before frame_seq, 0 after a core reset.
  task automatic check_saturated(input realtime capture_time);
    int      seq;
    int      count;
    realtime oldest;
    bit      found;
    seq    = int'(ring_value[191:188]);
    count  = int'(ring_value[199:193]);
    oldest = capture_time - STATUS_AGE * RING_PERIOD;
    found  = seq == 0 && count == 0 && ring_zero_from <= capture_time
             && (ring_zero_until < 0.0 || ring_zero_until >= oldest);
    foreach (status_history[i]) begin
      if (status_history[i].held_from <= capture_time
          && (status_history[i].held_until < 0.0 || status_history[i].held_until >= oldest)
          && status_history[i].seq == seq && status_history[i].count == count) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("capture at %0.3f ns: frame_seq %0d with saturated_pixels %0d, the core holds %0d with %0d",
                     capture_time, seq, count, status_history[$].seq, status_history[$].count));
    end
    captures_checked++;
  endtask

  task automatic ring_access(input logic [199:0] data_in, input bit do_update);
    realtime capture_time;
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(posedge ring_clk);
    capture_time = $realtime;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int i = 0; i < 200; i++) begin
      ring_value[i] = ring_out;
      ring_shift    = 1'b1;
      ring_in       = data_in[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;
    check_saturated(capture_time);
    if (do_update) begin
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
  endtask

  // QUIET CHECK
  task automatic check_quiet(input longint ns);
    realtime finish_time;
    finish_time = $realtime + ns;
    while ($realtime < finish_time) begin
      @(posedge core_clk);
      if (readout_busy || m_axis_tvalid) begin
        fail("readout_busy or m_axis_tvalid high while no frame can close");
      end
    end
  endtask

  // FRAME CLOSE SEEN BY THE SOC
  longint segment_cycle = 0;

  // The SoC samples readout_busy this many core edges after the later closing marker was captured.
  task automatic check_close(input longint wait_cycles);
    longint later;
    if (closing_cycle[0] < segment_cycle || closing_cycle[1] < segment_cycle) begin
      fail("check of the frame close without a closing marker on both lanes");
    end
    later = closing_cycle[0] > closing_cycle[1] ? closing_cycle[0] : closing_cycle[1];
    while (core_cycles < later + wait_cycles) @(posedge core_clk);
    if (readout_busy !== 1'b1) begin
      fail($sformatf("readout_busy low %0d core cycles after the later closing marker", wait_cycles));
    end
  endtask

  // WINDOW HOLD AT READOUT START
  // Each trial flips window_hold with an update strobe that the bench places against lane B's closing marker,
  // whose FIFO write starts the frame's readout a fixed number of core cycles later. The lead is the number of
  // core edges from the update edge to that FIFO write, negative when the update comes later. Every edge
  // involved stays at least 0.5 ns from a core edge, so the synchronizers give one outcome. A readout takes the
  // new value when the update leads by enough, and the leads of later trials close in on that step. One
  // trial's outcome shows in the next frame's descriptors only, so each lead is chosen from all but the
  // latest trial's outcome.
  localparam int LEAD_LOW  = -15;  // an update this much after the marker reaches the copy after readout_start
  localparam int LEAD_HIGH = 9;    // and one this much ahead reaches it before

  realtime lane_b_rise_time = 0.0;
  realtime ring_rise_time = 0.0;
  int      trial_count = 0;
  int      trial_frame [MAX_TRIALS];
  int      trial_lead  [MAX_TRIALS];
  bit      trial_value [MAX_TRIALS];

  always @(posedge lane_b_clk) lane_b_rise_time = $realtime;
  always @(posedge ring_clk) ring_rise_time = $realtime;

  // core edges in (from, to], negative when to comes first
  function automatic int core_edges(input realtime from, input realtime to);
    return int'($floor((to - core_rise_time) / core_tick)) - int'($floor((from - core_rise_time) / core_tick));
  endfunction

  function automatic realtime core_margin(input realtime t);
    realtime phase;
    phase = (t - core_rise_time) - $floor((t - core_rise_time) / core_tick) * core_tick;
    return phase < core_tick - phase ? phase : core_tick - phase;
  endfunction

  // 1 when the readout took the new value, 0 when not, -1 while the next frame's descriptors are not all seen
  function automatic int trial_taken(input int trial);
    int key;
    key = frame_key[trial_frame[trial] + 1];
    if (key < 0) return -1;
    return trial_value[trial] ? int'(key != 0) : int'(key == 0);
  endfunction

  function automatic int next_lead();
    int low;
    int high;
    int pending;
    int lead;
    bit low_seen;
    bit high_seen;
    bit has_pending;
    low         = LEAD_LOW;
    high        = LEAD_HIGH;
    low_seen    = 1'b0;
    high_seen   = 1'b0;
    has_pending = 1'b0;
    pending     = 0;
    for (int i = 0; i < trial_count; i++) begin
      case (trial_taken(i))
        -1: begin
          pending     = trial_lead[i];
          has_pending = 1'b1;
        end
        1: if (trial_lead[i] < high) begin
          high      = trial_lead[i];
          high_seen = 1'b1;
        end
        default: if (trial_lead[i] > low) begin
          low      = trial_lead[i];
          low_seen = 1'b1;
        end
      endcase
    end

    // found: repeat both sides
    if (high - low <= 1 && low_seen && high_seen) return trial_count % 2 ? low : high;

    // halve the larger side of the pending lead
    if (has_pending && pending > low && pending < high) begin
      if (pending - low > high - pending) begin
        lead = pending - low > 1 ? (low + pending) >>> 1 : pending;
      end else begin
        lead = high - pending > 1 ? (pending + high + 1) >>> 1 : pending;
      end
      if (lead == pending) lead = low_seen ? high : low;
      return lead;
    end
    return (low + high) >>> 1;
  endfunction

  task automatic hold_trial(input logic [20:0] marker, input bit value);
    int      lead;
    realtime start;
    realtime update_edge;
    realtime capture_edge;
    bit      found;
    if (trial_count == MAX_TRIALS) begin
      fail("too many window hold trials");
    end
    if (readout_busy) begin
      fail("window hold trial while a readout runs");
    end
    lead  = next_lead();
    start = $realtime;
    found = 1'b0;
    update_edge  = 0.0;
    capture_edge = 0.0;
    for (int j = 2; j < 64 && !found; j++) begin
      update_edge = ring_rise_time + j * RING_PERIOD;
      if (core_margin(update_edge) >= 0.5) begin
        for (int i = 2; i < 400 && !found; i++) begin
          capture_edge = lane_b_rise_time + i * LANE_B_PERIOD;
          found = capture_edge - 1.5 * LANE_B_PERIOD > start + 1.0
                  && core_margin(capture_edge + LANE_B_PERIOD) >= 0.5
                  && core_edges(update_edge, capture_edge + LANE_B_PERIOD) == lead;
        end
      end
    end
    if (!found) begin
      fail($sformatf("no ring edge and lane B edge %0d core cycles apart", lead));
    end
    trial_frame[trial_count] = beat_index / BEATS_PER_FRAME;
    trial_lead[trial_count]  = lead;
    trial_value[trial_count] = value;
    trial_count++;

    // update strobe for the chosen ring edge, marker driven on the lane B edge before its capture
    fork
      begin
        #(update_edge - RING_PERIOD + 1.0 - $realtime);
        @(negedge ring_clk);
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
      end
      begin
        #(capture_edge - 1.5 * LANE_B_PERIOD + 1.0 - $realtime);
        send(1, marker, 0);
      end
    join
  endtask

  task automatic hold_check();
    int low;
    int high;
    bit low_seen;
    bit high_seen;
    low       = LEAD_LOW;
    high      = LEAD_HIGH;
    low_seen  = 1'b0;
    high_seen = 1'b0;
    for (int i = 0; i < trial_count; i++) begin
      int    taken;
      string outcome;
      taken   = trial_taken(i);
      outcome = taken == 1 ? "taken" : "not taken";
      $display("window hold trial %0d: window_hold %0d, update leads the marker by %0d core cycles, %s", i,
               trial_value[i], trial_lead[i], outcome);
      if (taken < 0) begin
        fail($sformatf("window hold trial %0d has no outcome", i));
      end else if (taken == 1 && trial_lead[i] < high) begin
        high      = trial_lead[i];
        high_seen = 1'b1;
      end else if (taken == 0 && trial_lead[i] > low) begin
        low      = trial_lead[i];
        low_seen = 1'b1;
      end
    end
    if (!low_seen || !high_seen || high != low + 1) begin
      fail($sformatf("window hold: no step from not taken to taken between leads %0d and %0d", LEAD_LOW, LEAD_HIGH));
    end
    for (int i = 0; i < trial_count; i++) begin
      if ((trial_lead[i] >= high) != (trial_taken(i) == 1)) begin
        fail($sformatf("window hold trial %0d at lead %0d disagrees with the step at lead %0d", i, trial_lead[i],
                       high));
      end
    end
  endtask

  // PROGRAM
  longint core_release_cycle = 0;
  int     pc;

  task automatic set_resets(input logic [3:0] mask, input logic value);
    if (mask[0]) core_rst_n   = value;
    if (mask[1]) lane_a_rst_n = value;
    if (mask[2]) lane_b_rst_n = value;
    if (mask[3]) ring_rst_n   = value;
    if (mask[0] && value) core_release_cycle = core_cycles;
  endtask

  task automatic wait_edges(input logic [63:0] op);
    for (int i = 0; i < int'(op[31:0]); i++) begin
      case ({op[52], op[49:48]})
        3'b000: @(posedge core_clk);
        3'b001: @(posedge lane_a_clk);
        3'b010: @(posedge lane_b_clk);
        3'b011: @(posedge ring_clk);
        3'b100: @(negedge core_clk);
        3'b101: @(negedge lane_a_clk);
        3'b110: @(negedge lane_b_clk);
        default: @(negedge ring_clk);
      endcase
    end
  endtask

  task automatic check_field(input logic [63:0] op, input logic [63:0] bounds);
    int          lsb;
    int          width;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    bit          bad;
    string       kind;
    lsb   = int'(op[55:48]);
    width = int'(op[47:40]);
    value = '0;
    for (int i = 0; i < width; i++) value[i] = ring_value[lsb + i];
    low  = bounds[63:32];
    high = bounds[31:0];
    case (op[33:32])
      2'd1: begin
        bad  = (value & low) != low || (value & ~high) != 0;
        kind = "bits";
      end
      2'd2: begin
        bad  = value != 0 && (value < low || value > high);
        kind = "zero or range";
      end
      default: begin
        bad  = value < low || value > high;
        kind = "range";
      end
    endcase
    if (bad) begin
      fail($sformatf("ring bits %0d..%0d read %0d (%0h), expected %s %0d..%0d", lsb + width - 1, lsb, value, value,
                     kind, low, high));
    end
  endtask

  task automatic run_program();
    logic [63:0] op;
    pc = 1;
    forever begin
      op = program_mem[pc];
      pc++;
      case (op[63:56])
        OP_END: break;
        OP_ASSERT: begin
          set_resets(op[3:0], 1'b0);
        end
        OP_RELEASE: begin
          set_resets(op[3:0], 1'b1);
        end
        OP_WAIT_PS: begin
          #(real'(op[47:0]) / 1000.0);
        end
        OP_WAIT_EDGES: begin
          wait_edges(op);
        end
        OP_TEST_MODE: begin
          test_mode = op[0];
        end
        OP_LANES_START: begin
          stop_lanes     = 1'b0;
          start_index[0] = int'(op[47:24]);
          start_index[1] = int'(op[23:0]);
          start_request[0]++;
          start_request[1]++;
          segment_cycle = core_cycles;
        end
        OP_LANES_WAIT: begin
          wait (done_count[0] == start_request[0] && done_count[1] == start_request[1]);
        end
        OP_LANES_STOP: begin
          stop_lanes = 1'b1;
        end
        OP_WAIT_SIGNAL: begin
          wait (signal_value[op[48]] == int'(op[31:0]));
        end
        OP_WAIT_FRAMES: begin
          wait (beat_index >= int'(op[31:0]) * BEATS_PER_FRAME && !readout_busy);
        end
        OP_WAIT_BEATS: begin
          wait (beat_index >= int'(op[31:0]));
        end
        OP_WAIT_SWEEP: begin
          @(posedge core_clk);
          if (!readout_busy) begin
            fail("readout_busy low at the start of the clear sweep");
          end
          wait (!readout_busy);
          if (core_cycles - core_release_cycle < longint'(op[47:24])
              || core_cycles - core_release_cycle > longint'(op[23:0])) begin
            fail($sformatf("clear sweep ended %0d cycles after the core reset, expected %0d..%0d",
                           core_cycles - core_release_cycle, op[47:24], op[23:0]));
          end
        end
        OP_CHECK_QUIET: begin
          check_quiet(longint'(op[31:0]));
        end
        OP_ABORT: begin
          abort_target = int'(op[31:0]);
          abort_request++;
        end
        OP_RING_WRITE: begin
          logic [199:0] data;
          data = '0;
          data[63:0]  = program_mem[pc];
          data[71:64] = program_mem[pc + 1][7:0];
          pc += 2;
          ring_access(data, 1'b1);
        end
        OP_RING_READ: begin
          ring_access('0, 1'b0);
        end
        OP_RING_SHIFT: begin
          logic [199:0] data;
          data = '0;
          data[63:0]  = program_mem[pc];
          data[71:64] = program_mem[pc + 1][7:0];
          pc += 2;
          ring_access(data, 1'b0);
        end
        OP_HOLD_TRIAL: begin
          hold_trial(op[20:0], op[32]);
        end
        OP_HOLD_CHECK: begin
          hold_check();
        end
        OP_CHECK_FIELD: begin
          check_field(op, program_mem[pc]);
          pc++;
        end
        OP_RING_CAPTURE: begin
          @(negedge ring_clk);
          ring_capture = 1'b1;
          @(negedge ring_clk);
          ring_capture = 1'b0;
        end
        OP_CHECK_RING_OUT: begin
          if (ring_out !== op[0]) begin
            fail($sformatf("ring_out %b, expected %b", ring_out, op[0]));
          end
        end
        OP_TREADY: begin
          tready_pct = int'(op[7:0]);
        end
        OP_FIGURES: begin
          print_figures();
        end
        OP_CHECK_BUSY: begin
          if (readout_busy !== op[0]) begin
            fail($sformatf("readout_busy %b, expected %b", readout_busy, op[0]));
          end
        end
        OP_CHECK_CLOSE: begin
          check_close(longint'(op[31:0]));
        end
        default: begin
          fail($sformatf("bad program word %016x at %0d", op, pc - 1));
        end
      endcase
    end
  endtask

  // DIRECTED WORDS AND EXPECTED BINS
  function automatic logic [20:0] with_parity(input logic [19:0] bits);
    return {^bits, bits};
  endfunction

  function automatic logic [20:0] event_word(input int pixel, input int stamp);
    return with_parity({1'b0, 12'(stamp), 6'(pixel), 1'b1});
  endfunction

  function automatic logic [20:0] marker_word(input int index);
    return with_parity({1'b1, 12'(index), 6'd0, 1'b1});
  endfunction

  task automatic send(input int lane, input logic [20:0] value, input int gap);
    for (int i = 0; i <= gap; i++) begin
      if (direct_tail[lane] - direct_head[lane] >= DIRECT_DEPTH) begin
        fail($sformatf("lane %0d: directed word queue full", lane));
      end
      direct_word[lane][direct_tail[lane] % DIRECT_DEPTH] = i == gap ? value : 21'd0;
      direct_tail[lane]++;
    end
  endtask

  task automatic send_markers(input int lane, input int count);
    for (int index = 0; index < count; index++) send(lane, marker_word(index), 1);
  endtask

  // an event in a frame without windows counts in the pixel's coarse bin
  task automatic expect_coarse(input int frame, input int pixel, input int stamp);
    int slot;
    int beat;
    slot = 64 + stamp / 64;
    beat = frame * BEATS_PER_FRAME + pixel * BEATS_PER_PIXEL + 1 + slot / 2;
    expect_low[beat][(slot % 2) * 16 +: 16]  += 16'd1;
    expect_high[beat][(slot % 2) * 16 +: 16] += 16'd1;
  endtask

  task automatic expect_descriptors(input int frame, input logic [31:0] descriptor);
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      expect_low[frame * BEATS_PER_FRAME + pixel * BEATS_PER_PIXEL]  = descriptor;
      expect_high[frame * BEATS_PER_FRAME + pixel * BEATS_PER_PIXEL] = descriptor;
      candidate_count[frame][pixel] = 0;
      add_candidate(frame, pixel, 0, descriptor);
    end
  endtask

  task automatic expect_status(input int lsb, input int width, input int value);
    check_field({8'h00, 8'(lsb), 8'(width), 40'd0}, {32'(value), 32'(value)});
  endtask

  // RESYNC MARKER IN THE LAST READOUT CYCLE
  // Lane B leaves a reset during a readout and resynchronizes, and its closing marker must reach the head
  // of its FIFO in the cycle in which the readout ends. The readout ends two cycles after its last beat is
  // taken, and the marker's write pointer needs four core edges after the FIFO write to make the head
  // valid. The last beat is therefore held and released so that it is taken at the third of those edges.
  // The marker is popped within the readout, so lane B bins from its next word on, as lane A does.
  task automatic resync_marker_at_readout_end();
    int      frame;
    int      last_beat;
    realtime phase;

    frame        = total_frames;
    total_frames = total_frames + 2;
    total_beats  = total_frames * BEATS_PER_FRAME;
    if (total_frames > MAX_FRAMES) begin
      fail($sformatf("case has %0d frames, the bench holds %0d", total_frames, MAX_FRAMES));
    end

    // core reset clears the table and resynchronizes both lanes
    @(posedge core_clk);
    set_resets(4'b0001, 1'b0);
    repeat (20) @(posedge core_clk);
    set_resets(4'b0001, 1'b1);
    @(posedge core_clk);
    wait (!readout_busy);
    repeat (10) @(posedge lane_a_clk);

    // first frame, discarded by both resynchronizing lanes up to marker 15
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 6; i++) send(lane, event_word(i * 5, 700 * i + 3), 1);
      send(lane, marker_word(15), 1);
    end
    expect_descriptors(frame, 32'd0);
    wait (beat_index > frame * BEATS_PER_FRAME);

    // lane B reset while the frame streams out, then events that it must discard
    lane_b_rst_n = 1'b0;
    repeat (20) @(posedge lane_b_clk);
    lane_b_rst_n = 1'b1;
    repeat (10) @(posedge lane_b_clk);
    for (int i = 0; i < 8; i++) send(1, event_word(i, 300 * i + 11), 1);

    // hold the last beat of the frame
    last_beat     = (frame + 1) * BEATS_PER_FRAME - 1;
    tready_pct    = 0;
    tready_value  = 1'b1;
    tready_forced = 1'b1;
    do begin
      @(posedge core_clk);
      #0.1;
    end while (beat_index < last_beat);
    tready_value = 1'b0;
    repeat (40) @(posedge core_clk);
    if (!m_axis_tvalid || !m_axis_tlast || beat_index != last_beat || !readout_busy) begin
      fail("last beat of the frame not held on the stream");
    end

    // lane B edge whose FIFO write lies at least 1 ns from every core edge
    forever begin
      @(posedge lane_b_clk);
      phase = $realtime + 2.0 * LANE_B_PERIOD - core_rise_time;
      while (phase >= core_period) phase -= core_period;
      if (phase > 1.0 && phase < core_period - 1.0) break;
    end
    send(1, marker_word(15), 0);
    @(posedge lane_b_clk);
    @(posedge lane_b_clk);
    @(posedge core_clk);
    @(posedge core_clk);
    tready_value = 1'b1;
    @(posedge core_clk);
    tready_value = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    #1.0;
    if (beat_index != last_beat + 1 || !readout_busy) begin
      fail("readout ended before lane B's closing marker reached the head of its FIFO");
    end
    @(posedge core_clk);
    #1.0;
    if (readout_busy) begin
      fail("readout did not end in the cycle of lane B's closing marker");
    end
    tready_forced = 1'b0;
    tready_pct    = 100;

    // next frame, binned by both lanes from their first word
    repeat (10) @(posedge lane_a_clk);
    for (int i = 0; i < 12; i++) begin
      send(0, event_word(i * 2 + 1, 320 * i + 40), 1);
      expect_coarse(frame + 1, i * 2 + 1, 320 * i + 40);
    end
    for (int i = 0; i < 24; i++) begin
      send(1, event_word(i % 16, 170 * i + 9), 1);
      expect_coarse(frame + 1, LANE_PIXELS + i % 16, 170 * i + 9);
    end
    send_markers(0, 16);
    send_markers(1, 16);
    expect_descriptors(frame + 1, 32'h1000_0000);
    wait (beat_index >= total_beats && !readout_busy);

    // no framing error, no short frame, nothing dropped on lane B
    repeat (12) @(posedge ring_clk);
    ring_access('0, 1'b0);
    expect_status(118, 8, 0);
    expect_status(126, 8, 0);
    expect_status(134, 8, 0);
    expect_status(164, 8, 0);
    expect_status(172, 8, 0);
    expect_status(180, 8, 0);
    expect_status(188, 4, 2);
    expect_status(192, 1, 0);
  endtask

  // MAIN
  initial begin
    load_case();
    fork
      begin
        #(real'(program_mem[0][55:32]) * 1000.0);
        fail($sformatf("watchdog after %0d us at program word %0d, beat %0d", program_mem[0][55:32], pc, beat_index));
      end
    join_none
    run_program();
    if (test_name == "lanes") begin
      resync_marker_at_readout_end();
    end
    repeat (200) @(posedge core_clk);
    if (beat_index != total_beats) begin
      fail($sformatf("%0d beats seen, %0d expected", beat_index, total_beats));
    end
    if (!failed) begin
      $display("test %s: %0d frames, %0d beats checked, %0d core cycles, %0d ring captures checked", test_name,
               total_frames, beat_index, core_cycles, captures_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
