// Capture-to-commit latency harness: single events on otherwise idle lanes, timed from the pins to the bank write.
`timescale 1ns/1ps

// DESIGN
// The derivative's wrapper holds the core one level down, so its runs set BENCH_CORE to dut.u_core.
`ifndef BENCH_PIXELS
`define BENCH_PIXELS 64
`endif
`ifndef BENCH_TOP
`define BENCH_TOP vaduz_hist
`endif
`ifndef BENCH_SCAN_CHAINS
`define BENCH_SCAN_CHAINS 10
`endif
`ifndef BENCH_CORE
`define BENCH_CORE dut
`endif
`define LATENCY_NAME(text) `"text`"

module latency_tb;

  localparam int  PIXELS         = `BENCH_PIXELS;
  localparam int  SCAN_CHAINS    = `BENCH_SCAN_CHAINS;
  localparam int  BANKS          = PIXELS / 8;
  localparam int  LANE_PIXELS    = PIXELS / 2;
  localparam int  CLOSING_INDEX  = 15;        // shots_per_frame at its default of 16
  localparam int  COMMIT_TIMEOUT = 64;        // core cycles
  localparam int  READOUT_LIMIT  = 6000;      // core cycles

  // SETTINGS
  int          core_period_ps;
  real         core_period;                   // ns
  realtime     first_core_edge;
  int unsigned seed;
  int          event_count;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  // CLOCKS
  // The lanes run a little off 100 MHz and start at a random phase, so that over a run the capture edge
  // takes every phase against the core clock.
  logic core_clk   = 1'b0;
  logic lane_a_clk = 1'b0;
  logic lane_b_clk = 1'b0;
  logic ring_clk   = 1'b0;
  int   lane_period_ps [2];
  int   lane_start_ps [2];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("events=%d", event_count)) begin
      event_count = 300;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    void'(next_random());
    for (int lane = 0; lane < 2; lane++) begin
      lane_period_ps[lane] = 9980 + int'(pick(0, 40));
      lane_start_ps[lane]  = int'(pick(0, 9999));
    end
    $display("INFO seed %0d lane_a_period_ps %0d lane_b_period_ps %0d", seed, lane_period_ps[0], lane_period_ps[1]);
  end

  // A run whose defines disagree with the design it built would place events in the wrong banks.
  initial begin
    if (`BENCH_CORE.PIXELS != PIXELS || `BENCH_CORE.SCAN_CHAINS != SCAN_CHAINS) begin
      $display("ERROR %s holds %0d pixels and %0d scan chains, the harness was set for %0d and %0d",
               `LATENCY_NAME(`BENCH_TOP), `BENCH_CORE.PIXELS, `BENCH_CORE.SCAN_CHAINS, PIXELS, SCAN_CHAINS);
      $fatal(1);
    end
    $display("INFO design %s pixels %0d banks %0d", `LATENCY_NAME(`BENCH_TOP), PIXELS, BANKS);
  end

  // The grade's period comes in ps, and an odd one gives the low half the extra ps (8.333 ns from 4.167
  // and 4.166 ns).
  initial begin
    int low_ps;
    int high_ps;
    if (!$value$plusargs("core_period_ps=%d", core_period_ps)) begin
      core_period_ps = 8333;
    end
    if (core_period_ps < 2) begin
      $display("ERROR core period of %0d ps", core_period_ps);
      $fatal(1);
    end
    high_ps         = core_period_ps / 2;
    low_ps          = core_period_ps - high_ps;
    core_period     = core_period_ps / 1000.0;
    first_core_edge = low_ps * 1ps;
    $display("INFO core_period_ps %0d low_ps %0d high_ps %0d", core_period_ps, low_ps, high_ps);
    forever begin
      #(low_ps * 1ps) core_clk = 1'b1;
      #(high_ps * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(lane_start_ps[0] * 1ps);
    forever begin
      lane_a_clk = 1'b1;
      #((lane_period_ps[0] / 2) * 1ps);
      lane_a_clk = 1'b0;
      #((lane_period_ps[0] - lane_period_ps[0] / 2) * 1ps);
    end
  end

  initial begin
    #0.001;
    #(lane_start_ps[1] * 1ps);
    forever begin
      lane_b_clk = 1'b1;
      #((lane_period_ps[1] / 2) * 1ps);
      lane_b_clk = 1'b0;
      #((lane_period_ps[1] - lane_period_ps[1] / 2) * 1ps);
    end
  end

  initial forever #20.0 ring_clk = ~ring_clk;

  // DUT
  logic        core_rst_n   = 1'b0;
  logic        lane_a_rst_n = 1'b0;
  logic        lane_b_rst_n = 1'b0;
  logic        ring_rst_n   = 1'b0;
  logic [20:0] lane_a_data  = '0;
  logic [20:0] lane_b_data  = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        readout_busy;
  logic        ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .m_axis_tready (1'b1),
    .readout_busy  (readout_busy),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (1'b0),
    .ring_shift    (1'b0),
    .ring_capture  (1'b0),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // BANK WRITES
  // An event's write is the port B write of a cycle whose U stage holds an event. Its signals are sampled
  // mid-cycle and the write is dated at the following rising edge, where the macro takes it.
  int unsigned commit_count [BANKS];
  realtime     commit_time [BANKS];
  logic [8:0]  commit_address [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_watch
    logic       write_pending = 1'b0;
    logic [8:0] write_address = '0;

    always @(negedge core_clk) begin
      write_pending = `BENCH_CORE.g_bank[bank].u_bank.u_event && `BENCH_CORE.g_bank[bank].u_bank.u_sram.port_b_enable;
      write_address = `BENCH_CORE.g_bank[bank].u_bank.u_sram.write_address;
    end

    always @(posedge core_clk) begin
      if (write_pending) begin
        commit_count[bank]   = commit_count[bank] + 1;
        commit_time[bank]    = $realtime;
        commit_address[bank] = write_address;
      end
    end
  end

  function automatic int unsigned total_commits();
    int unsigned sum = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      sum += commit_count[bank];
    end
    return sum;
  endfunction

  // LANE WORDS
  function automatic logic [20:0] lane_word(logic marker, logic [11:0] timestamp, logic [5:0] pixel);
    logic [19:0] body;
    body = {marker, timestamp, pixel, 1'b1};
    return {^body, body};
  endfunction

  task automatic lane_edge(int lane);
    if (lane == 0) begin
      @(posedge lane_a_clk);
    end else begin
      @(posedge lane_b_clk);
    end
  endtask

  task automatic lane_fall(int lane);
    if (lane == 0) begin
      @(negedge lane_a_clk);
    end else begin
      @(negedge lane_b_clk);
    end
  endtask

  task automatic drive_lane(int lane, logic [20:0] word);
    if (lane == 0) begin
      lane_a_data = word;
    end else begin
      lane_b_data = word;
    end
  endtask

  // The word is set at the falling edge, so the next rising edge captures it in mid-eye.
  task automatic send_word(int lane, logic [20:0] word, output realtime capture_time);
    logic [20:0] captured;
    lane_fall(lane);
    drive_lane(lane, word);
    lane_edge(lane);
    capture_time = $realtime;
    #0.001;
    captured = (lane == 0) ? `BENCH_CORE.u_lane_a_capture.capture_word : `BENCH_CORE.u_lane_b_capture.capture_word;
    if (captured !== word) begin
      $display("ERROR lane %s word %06h not captured at %.3f ns", lane == 0 ? "A" : "B", word, capture_time);
      $fatal(1);
    end
    lane_fall(lane);
    drive_lane(lane, '0);
  endtask

  // LANE STATES
  function automatic logic [1:0] lane_state(int lane);
    return `BENCH_CORE.u_frame_ctrl.lane_state[lane];
  endfunction

  task automatic wait_lane_closed(int lane, string what);
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge core_clk);
      if (lane_state(lane) == 2'd3) begin
        return;
      end
    end
    $display("ERROR lane %s: %s did not close the lane", lane == 0 ? "A" : "B", what);
    $fatal(1);
  endtask

  task automatic send_closing_marker(int lane, string what);
    realtime capture_time;
    send_word(lane, lane_word(1'b1, 12'(CLOSING_INDEX), 6'd0), capture_time);
    wait_lane_closed(lane, what);
    $display("INFO lane %s closed by %s captured at %.3f ns", lane == 0 ? "A" : "B", what, capture_time);
  endtask

  // the core edge at which readout_busy falls, seen at the pin
  task automatic wait_busy_fall();
    for (int cycle = 0; cycle < READOUT_LIMIT; cycle++) begin
      @(negedge core_clk);
      if (readout_busy === 1'b0) begin
        return;
      end
    end
    $display("ERROR readout_busy still high after %0d core cycles", READOUT_LIMIT);
    $fatal(1);
  endtask

  task automatic wait_readout();
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge core_clk);
      if (readout_busy === 1'b1) begin
        wait_busy_fall();
        return;
      end
    end
    $display("ERROR the frame did not close");
    $fatal(1);
  endtask

  // EVENTS
  task automatic measure_event(int lane, string tag);
    int unsigned     local_pixel;
    int unsigned     pixel;
    int unsigned     bank;
    logic [11:0]     timestamp;
    realtime         capture_time;
    int unsigned     commits_before;
    int unsigned     bank_counts_before [BANKS];
    int unsigned     seen_bank;
    realtime         latency;
    int              cycles;
    real             phase;

    local_pixel = pick(0, LANE_PIXELS - 1);
    pixel       = local_pixel + (lane == 0 ? 0 : LANE_PIXELS);
    bank        = pixel % BANKS;
    timestamp   = 12'(pick(0, 4095));
    commits_before      = total_commits();
    bank_counts_before = commit_count;

    send_word(lane, lane_word(1'b0, timestamp, 6'(local_pixel)), capture_time);

    for (int cycle = 0; cycle < COMMIT_TIMEOUT; cycle++) begin
      @(posedge core_clk);
      #0.001;
      if (total_commits() != commits_before) begin
        break;
      end
    end
    if (total_commits() != commits_before + 1) begin
      $display("ERROR lane %s pixel %0d: %0d bank writes within %0d core cycles of the capture at %.3f ns, expected 1",
               lane == 0 ? "A" : "B", pixel, total_commits() - commits_before, COMMIT_TIMEOUT, capture_time);
      $fatal(1);
    end

    seen_bank = BANKS;
    for (int index = 0; index < BANKS; index++) begin
      if (commit_count[index] != bank_counts_before[index]) begin
        seen_bank = index;
      end
    end
    if (seen_bank != bank || commit_address[bank][8:6] != 3'(pixel / BANKS)) begin
      $display("ERROR lane %s pixel %0d expected in bank %0d row %0d, written to bank %0d address %0d",
               lane == 0 ? "A" : "B", pixel, bank, pixel / BANKS, seen_bank, commit_address[seen_bank % BANKS]);
      $fatal(1);
    end

    latency = commit_time[bank] - capture_time;
    cycles  = int'($ceil(latency / core_period - 1.0e-6));
    phase   = (capture_time - first_core_edge) / core_period - $floor((capture_time - first_core_edge) / core_period);
    $display("EVENT lane %s tag %s pixel %0d timestamp %0d capture_ns %.3f commit_ns %.3f latency_ns %.3f cycles %0d phase %.4f",
             lane == 0 ? "A" : "B", tag, pixel, timestamp, capture_time, commit_time[bank], latency, cycles, phase);
  endtask

  task automatic idle_lane_cycles(int lane, int unsigned count);
    repeat (count) lane_edge(lane);
  endtask

  // RESETS
  task automatic core_reset_and_resync(string tag);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (pick(3, 10)) @(negedge core_clk);
    core_rst_n = 1'b1;
    after_core_reset(tag);
  endtask

  // The first words after the sweep are the closing markers that the lanes need in RESYNC. They are
  // captured at the third lane edge after readout_busy falls, the earliest edge the interface promises.
  task automatic after_core_reset(string tag);
    wait_busy_fall();
    fork
      begin
        idle_lane_cycles(0, 2);
        send_closing_marker(0, "the first word after the clear sweep");
      end
      begin
        idle_lane_cycles(1, 2);
        send_closing_marker(1, "the first word after the clear sweep");
      end
    join
    wait_readout();
    idle_lane_cycles(0, 2);
    measure_event(0, tag);
    measure_event(1, tag);
  endtask

  // Held for four to seven lane cycles and released at a falling edge. The closing marker is captured at
  // the sixth rising edge after the release, the earliest that the interface promises to accept.
  task automatic lane_reset_and_resync(int lane, string tag);
    lane_fall(lane);
    if (lane == 0) begin
      lane_a_rst_n = 1'b0;
    end else begin
      lane_b_rst_n = 1'b0;
    end
    repeat (pick(4, 7)) lane_fall(lane);
    if (lane == 0) begin
      lane_a_rst_n = 1'b1;
    end else begin
      lane_b_rst_n = 1'b1;
    end
    idle_lane_cycles(lane, 5);
    send_closing_marker(lane, "the first word after the lane reset");
    send_closing_marker(1 - lane, "a closing marker");
    wait_readout();
    idle_lane_cycles(lane, 2);
    measure_event(lane, tag);
  endtask

  // SEQUENCE
  initial begin
    #1.0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge lane_a_clk);
    lane_a_rst_n = 1'b1;
    repeat (3) @(posedge lane_b_clk);
    lane_b_rst_n = 1'b1;
    repeat (pick(4, 12)) @(negedge core_clk);
    core_rst_n = 1'b1;
    after_core_reset("after_core_reset");

    for (int index = 0; index < event_count; index++) begin
      int lane;
      lane = int'(pick(0, 1));
      idle_lane_cycles(lane, pick(2, 40));
      measure_event(lane, "idle");
      if (index == event_count / 4) begin
        lane_reset_and_resync(0, "after_lane_reset");
      end
      if (index == event_count / 2) begin
        lane_reset_and_resync(1, "after_lane_reset");
      end
      if (index == 3 * event_count / 4) begin
        core_reset_and_resync("after_core_reset");
      end
    end

    $display("END events %0d", total_commits());
    $finish;
  end

endmodule
