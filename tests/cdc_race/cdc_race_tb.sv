`timescale 1ns/1ps

// Release 7.0 synchronizes the ring reset itself into the receivers, on a port of another name.
`ifdef CDC_RACE_RELEASE70
`define RING_OPEN_PORT ring_rst_sync_n
`else
`define RING_OPEN_PORT ring_open
`endif

module cdc_race_tb;

  localparam logic [71:0] CONFIG_DEFAULT = {4'd0, 16'd16, 16'd8, 16'd512, 12'd16, 2'd1, 2'd2, 2'b00, 2'b11};
  localparam logic [71:0] COPY_RESET     = ~CONFIG_DEFAULT;  // the copies' own reset value shows a missed reload
  localparam real         SETTLE         = 160.0;            // ns from ring_update until the SoC relies on a value
  localparam real         NEVER          = 1.0e15;

  // SETTINGS
  int seed;
  int lane_resets_wanted;
  int core_resets_wanted;
  int ring_resets_wanted;
  int status_resets_wanted;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lane_resets=%d", lane_resets_wanted)) lane_resets_wanted = 300;
    if (!$value$plusargs("core_resets=%d", core_resets_wanted)) core_resets_wanted = 120;
    if (!$value$plusargs("ring_resets=%d", ring_resets_wanted)) ring_resets_wanted = 300;
    if (!$value$plusargs("status_resets=%d", status_resets_wanted)) status_resets_wanted = 600;
    void'($urandom(seed));
  end

  // CLOCKS
  // Each seed gets its own periods and phases, so the domains drift against each other differently.
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic ring_clk = 1'b0;
  real  core_half;
  real  lane_half;
  real  ring_half;

  initial begin
    int spread;
    int phase;
    #0.001;
    spread = $urandom_range(200);
    phase  = $urandom_range(8000);
    core_half = 4.1665 * (1.0 + real'(spread - 100) * 1.0e-4);
    #(real'(phase) / 1000.0);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    int spread;
    int phase;
    #0.001;
    spread = $urandom_range(200);
    phase  = $urandom_range(10000);
    lane_half = 5.0 * (1.0 + real'(spread - 100) * 1.0e-4);
    #(real'(phase) / 1000.0);
    forever #(lane_half) lane_clk = ~lane_clk;
  end

  initial begin
    int spread;
    int phase;
    #0.001;
    spread = $urandom_range(200);
    phase  = $urandom_range(40000);
    ring_half = 20.0 * (1.0 + real'(spread - 100) * 1.0e-4);
    #(real'(phase) / 1000.0);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // FIFOS
  bit lane_fifo_done;
  bit core_fifo_done;
  bit both_fifo_done;

  fifo_race #(.NAME("lane_resets"), .LANE_RESETS(1'b1), .CORE_RESETS(1'b0), .FULL_RATE(1'b1)) u_lane_fifo (
    .core_clk           (core_clk),
    .lane_clk           (lane_clk),
    .lane_resets_wanted (lane_resets_wanted),
    .core_resets_wanted (0),
    .finished           (lane_fifo_done)
  );

  fifo_race #(.NAME("core_resets"), .LANE_RESETS(1'b0), .CORE_RESETS(1'b1), .FULL_RATE(1'b1)) u_core_fifo (
    .core_clk           (core_clk),
    .lane_clk           (lane_clk),
    .lane_resets_wanted (0),
    .core_resets_wanted (core_resets_wanted),
    .finished           (core_fifo_done)
  );

  fifo_race #(.NAME("both_resets"), .LANE_RESETS(1'b1), .CORE_RESETS(1'b1), .FULL_RATE(1'b0)) u_both_fifo (
    .core_clk           (core_clk),
    .lane_clk           (lane_clk),
    .lane_resets_wanted (lane_resets_wanted / 2),
    .core_resets_wanted (core_resets_wanted / 2),
    .finished           (both_fifo_done)
  );

  // RING
  logic         ring_rst_pin = 1'b0;
  logic         ring_rst_n;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic [127:0] ring_status = '0;
  logic         ring_out;
  logic [71:0]  shadow;
  logic         update_toggle;
  logic         config_open;

  vh_reset_sync u_ring_reset (.clk(ring_clk), .rst_in_n(ring_rst_pin), .test_mode(1'b0), .rst_out_n(ring_rst_n));

  vh_ring u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .shadow        (shadow),
    .update_toggle (update_toggle),
`ifdef CDC_RACE_RELEASE70
    .status        (ring_status)
  );

  assign config_open = ring_rst_n;
`else
    .config_open   (config_open),
    .status        (ring_status)
  );
`endif

  // STATUS CROSSINGS
  bit lane_status_done;
  bit core_status_done;

  status_race #(.NAME("lane")) u_lane_status (
    .src_clk       (lane_clk),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .resets_wanted (status_resets_wanted),
    .finished      (lane_status_done)
  );

  status_race #(.NAME("core")) u_core_status (
    .src_clk       (core_clk),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .resets_wanted (status_resets_wanted),
    .finished      (core_status_done)
  );

  // CONFIGURATION COPIES
  // Each receiver has its own reset, so that a copy can be in reset across a ring reset.
  logic        core_copy_rst_pin = 1'b0;
  logic        lane_copy_rst_pin = 1'b0;
  logic        core_copy_rst_n;
  logic        lane_copy_rst_n;
  logic        ring_open_core;
  logic        ring_open_lane;
  logic [71:0] core_copy;
  logic [71:0] lane_copy;

  vh_reset_sync u_core_copy_reset (.clk(core_clk), .rst_in_n(core_copy_rst_pin), .test_mode(1'b0), .rst_out_n(core_copy_rst_n));
  vh_reset_sync u_lane_copy_reset (.clk(lane_clk), .rst_in_n(lane_copy_rst_pin), .test_mode(1'b0), .rst_out_n(lane_copy_rst_n));

  vh_sync2 u_ring_rst_core_sync (.clk(core_clk), .rst_n(core_copy_rst_n), .d(config_open), .q(ring_open_core));
  vh_sync2 u_ring_rst_lane_sync (.clk(lane_clk), .rst_n(lane_copy_rst_n), .d(config_open), .q(ring_open_lane));

  vh_cdc_config #(.WIDTH(72), .DEFAULT(COPY_RESET)) u_core_config (
    .clk             (core_clk),
    .rst_n           (core_copy_rst_n),
    .scan_en         (1'b0),
    .`RING_OPEN_PORT (ring_open_core),
    .update_toggle   (update_toggle),
    .shadow          (shadow),
    .copy            (core_copy)
  );

  vh_cdc_config #(.WIDTH(72), .DEFAULT(COPY_RESET)) u_lane_config (
    .clk             (lane_clk),
    .rst_n           (lane_copy_rst_n),
    .scan_en         (1'b0),
    .`RING_OPEN_PORT (ring_open_lane),
    .update_toggle   (update_toggle),
    .shadow          (shadow),
    .copy            (lane_copy)
  );

  // COPY SAMPLING
  // The copies take the shadow from the ring domain, so each load goes through the arrival model, and its result
  // replaces the value that the simulator took at the edge.
  logic        core_copy_load;
  logic        lane_copy_load;
  logic [71:0] core_shadow_sampled;
  logic [71:0] lane_shadow_sampled;

  assign core_copy_load = u_core_config.copy_load && core_copy_rst_n;
  assign lane_copy_load = u_lane_config.copy_load && lane_copy_rst_n;

  race_capture #(.WIDTH(72)) u_core_shadow_capture (
    .clk    (core_clk),
    .enable (core_copy_load),
    .d      (shadow),
    .q      (core_shadow_sampled)
  );

  race_capture #(.WIDTH(72)) u_lane_shadow_capture (
    .clk    (lane_clk),
    .enable (lane_copy_load),
    .d      (shadow),
    .q      (lane_shadow_sampled)
  );

  always @(posedge core_clk) begin
    if (core_copy_load) begin
      #0.001;
      if (core_copy_rst_n) u_core_config.copy = core_shadow_sampled;
    end
  end

  always @(posedge lane_clk) begin
    if (lane_copy_load) begin
      #0.001;
      if (lane_copy_rst_n) u_lane_config.copy = lane_shadow_sampled;
    end
  end

  // EXPECTED COPIES
  // After an event a copy may hold any of the moving values until SETTLE has passed, and then only a settled
  // one. A ring reset during that time makes every moving value a settled one. A receiver leaving its own reset
  // loads the shadow, or the defaults once the ring reset is over when it ends during one.
  typedef enum int {LOST = 0, DEFAULTS = 1, MIXED = 2} failure_t;

  class copy_watch;
    string       name;
    logic [71:0] settled [$];
    logic [71:0] moving [$];
    logic [71:0] earlier [$];
    real         settle_at = 0.0;
    bit          reopen_wait = 1'b0;
    bit          reloading = 1'b0;
    int          event_id = 0;
    int          counted [3] = '{-1, -1, -1};
    int          failures [3] = '{0, 0, 0};

    function new(string name);
      this.name = name;
      settled.push_back(COPY_RESET);
    endfunction

    function automatic bit has(logic [71:0] values [$], logic [71:0] value);
      foreach (values[i]) if (values[i] === value) return 1'b1;
      return 1'b0;
    endfunction

    function automatic void join_into(ref logic [71:0] values [$], input logic [71:0] more [$]);
      foreach (more[i]) if (!has(values, more[i])) values.push_back(more[i]);
    endfunction

    // a copy keeps the value that it holds or takes one still moving
    function void start(real now, logic [71:0] copy);
      logic [71:0] prior [$];
      prior.push_back(copy);
      if (now < settle_at) begin
        join_into(prior, settled);
        join_into(prior, moving);
      end
      earlier = prior;
      moving  = prior;
      event_id++;
    endfunction

    function void update(logic [71:0] value, real now, logic [71:0] copy);
      start(now, copy);
      settled.delete();
      settled.push_back(value);
      settle_at = now + SETTLE;
      reloading = 1'b0;
    endfunction

    // a reload that the ring reset blocks comes once the ring reopens, and takes the defaults
    function void ring_reset(real now);
      if (now >= settle_at) return;
      join_into(settled, moving);
      if (reloading) begin
        settled = settled.find(value) with (value !== COPY_RESET);
        if (!has(settled, CONFIG_DEFAULT)) settled.push_back(CONFIG_DEFAULT);
        settle_at   = NEVER;
        reopen_wait = 1'b1;
      end
    endfunction

    function void ring_reopen(real now);
      if (reopen_wait) begin
        settle_at   = now + SETTLE;
        reopen_wait = 1'b0;
      end
    endfunction

    function void release_copy(real now, bit ring_closed, logic [71:0] shadow_value);
      start(now, COPY_RESET);
      settled.delete();
      settled.push_back(ring_closed ? CONFIG_DEFAULT : shadow_value);
      settle_at   = ring_closed ? NEVER : now + SETTLE;
      reopen_wait = ring_closed;
      reloading   = 1'b1;
    endfunction

    function void judge(logic [71:0] copy, real now, real offset);
      failure_t failure;
      if (has(settled, copy) || (now < settle_at && has(moving, copy))) return;
      if (has(moving, copy) || has(earlier, copy)) failure = LOST;
      else if (copy === CONFIG_DEFAULT)             failure = DEFAULTS;
      else                                          failure = MIXED;
      if (counted[failure] == event_id) return;
      counted[failure] = event_id;
      failures[failure]++;
      if (failures[failure] <= 5) $display("INFO %s copy %018x at %0.3f ns is %s, expected %p, last ring reset %0.3f ns after its update",
                                           name, copy, now, failure.name(), settled, offset);
    endfunction
  endclass

  copy_watch core_watch = new("core");
  copy_watch lane_watch = new("lane");
  bit        ring_closed = 1'b1;
  bit        checking = 1'b0;
  real       round_offset = 0.0;
  int        checked_cycles = 0;

  always @(posedge core_clk) begin
    if (checking && core_copy_rst_n) begin
      checked_cycles++;
      core_watch.judge(core_copy, $realtime, round_offset);
    end
  end

  always @(posedge lane_clk) begin
    if (checking && lane_copy_rst_n) begin
      checked_cycles++;
      lane_watch.judge(lane_copy, $realtime, round_offset);
    end
  end

  always @(posedge core_copy_rst_n) core_watch.release_copy($realtime, ring_closed, shadow);
  always @(posedge lane_copy_rst_n) lane_watch.release_copy($realtime, ring_closed, shadow);

  // RING SEQUENCE
  int ring_resets = 0;
  int first_edge_updates = 0;
  int copy_resets = 0;
  int kept_old = 0;
  int took_new = 0;

  function automatic int differing(logic [71:0] a, logic [71:0] b);
    return $countones(a ^ b);
  endfunction

  // A capture, then shifts until bits 71:0 hold a value far from the shadow and the defaults, then an update.
  task automatic ring_write(output real update_at);
    int shifts;
    @(negedge ring_clk);
    ring_status  = {$urandom, $urandom, $urandom, $urandom};
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    shifts = 0;
    do begin
      ring_shift = 1'b1;
      ring_in    = 1'($urandom_range(1));
      @(negedge ring_clk);
      shifts++;
    end while (shifts < 8 || (shifts < 72 && (differing(u_ring.ring_bits[71:0], shadow) < 16
                                              || differing(u_ring.ring_bits[71:0], CONFIG_DEFAULT) < 16)));
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_at = $realtime;
    #0.001;
    ring_update = 1'b0;
    core_watch.update(shadow, update_at, core_copy);
    lane_watch.update(shadow, update_at, lane_copy);
  endtask

  // The third ring edge that samples the pin high is the first at which the strobes act.
  task automatic ring_reset(input real hold, input bit update_on_reopen);
    real reopen_at;
    ring_rst_pin = 1'b0;
    ring_closed  = 1'b1;
    core_watch.ring_reset($realtime);
    lane_watch.ring_reset($realtime);
    #(hold);
    ring_rst_pin = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = update_on_reopen;
    @(posedge ring_clk);
    reopen_at = $realtime;
    #0.001;
    ring_update = 1'b0;
    ring_closed = 1'b0;
    core_watch.ring_reopen(reopen_at);
    lane_watch.ring_reopen(reopen_at);
    if (update_on_reopen) begin
      first_edge_updates++;
      core_watch.update(shadow, reopen_at, core_copy);
      lane_watch.update(shadow, reopen_at, lane_copy);
    end
  endtask

  // receiver resets planned by the sequence
  event copy_reset_planned;
  real  copy_reset_at;
  real  copy_reset_hold;
  int   copy_reset_which;

  initial begin
    forever begin
      @(copy_reset_planned);
      if (copy_reset_at > $realtime) #(copy_reset_at - $realtime);
      if (copy_reset_which != 1) core_copy_rst_pin = 1'b0;
      if (copy_reset_which != 0) lane_copy_rst_pin = 1'b0;
      copy_resets++;
      #(copy_reset_hold);
      core_copy_rst_pin = 1'b1;
      lane_copy_rst_pin = 1'b1;
    end
  end

  // Each round writes a new value and resets the ring at an offset from 0 to 60 ns after the update edge, swept
  // over the rounds. Some rounds update on the first edge after the reset, and some reset a receiver around it.
  bit ring_done = 1'b0;

  initial begin
    real update_at;
    #100.3;
    core_copy_rst_pin = 1'b1;
    lane_copy_rst_pin = 1'b1;
    ring_rst_pin      = 1'b0;
    #1.0;
    ring_reset(1.0, 1'b0);
    repeat (10) @(posedge ring_clk);
    checking = 1'b1;
    for (int round = 0; round < ring_resets_wanted; round++) begin
      real         offset;
      bit          update_on_reopen;
      bit          copy_reset;
      logic [71:0] core_before;
      logic [71:0] lane_before;
      logic [71:0] new_value;
      update_on_reopen = 1'($urandom_range(1));
      copy_reset       = $urandom_range(2) == 0;
      core_before      = core_copy;
      lane_before      = lane_copy;
      ring_write(update_at);
      new_value = shadow;
      offset = 60.0 * (real'(round) + real'($urandom_range(999)) / 1000.0) / real'(ring_resets_wanted);
      round_offset = offset;
      if (copy_reset) begin
        copy_reset_at    = update_at + offset + real'($urandom_range(200)) - 100.0;
        copy_reset_hold  = real'($urandom_range(20, 400)) + real'($urandom_range(999)) / 1000.0;
        copy_reset_which = $urandom_range(2);
        ->copy_reset_planned;
      end
      if (update_at + offset > $realtime) #(update_at + offset - $realtime);
      ring_resets++;
      ring_reset(real'($urandom_range(1, 200)) + real'($urandom_range(999)) / 1000.0, update_on_reopen);
      #(SETTLE + 300.0);
      wait (core_copy_rst_pin && lane_copy_rst_pin && core_copy_rst_n && lane_copy_rst_n);
      #(SETTLE + 100.0);
      // which way the race went, where nothing else moved the copies
      if (!update_on_reopen && !copy_reset) begin
        if (core_copy === new_value) took_new++;
        if (core_copy === core_before) kept_old++;
        if (lane_copy === new_value) took_new++;
        if (lane_copy === lane_before) kept_old++;
      end
    end
    ring_done = 1'b1;
  end

  // REPORT
  initial begin
    #1.0;
    wait (ring_done && lane_fifo_done && core_fifo_done && both_fifo_done && lane_status_done && core_status_done);
    u_lane_fifo.report();
    u_core_fifo.report();
    u_both_fifo.report();
    u_lane_status.report();
    u_core_status.report();
    $display("CONFIG ring_resets %0d first_edge_updates %0d copy_resets %0d checked_cycles %0d kept_old %0d took_new %0d lost %0d defaults %0d mixed %0d",
             ring_resets, first_edge_updates, copy_resets, checked_cycles, kept_old, took_new,
             core_watch.failures[LOST] + lane_watch.failures[LOST],
             core_watch.failures[DEFAULTS] + lane_watch.failures[DEFAULTS],
             core_watch.failures[MIXED] + lane_watch.failures[MIXED]);
    $display("END seed %0d", seed);
    $finish;
  end

endmodule
