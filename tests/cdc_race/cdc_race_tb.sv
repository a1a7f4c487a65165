`timescale 1ns/1ps

module cdc_race_tb;

  localparam logic [71:0] CONFIG_DEFAULT = {4'd0, 16'd16, 16'd8, 16'd512, 12'd16, 2'd1, 2'd2, 2'b00, 2'b11};
  localparam int WIDTH = 19;

  // SETTINGS
  int seed;
  int lane_resets_wanted;
  int ring_resets_wanted;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lane_resets=%d", lane_resets_wanted)) lane_resets_wanted = 200;
    if (!$value$plusargs("ring_resets=%d", ring_resets_wanted)) ring_resets_wanted = 60;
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

  // RESETS
  logic core_rst_pin = 1'b0;
  logic lane_rst_pin = 1'b0;
  logic ring_rst_pin = 1'b0;
  logic core_rst_n;
  logic lane_rst_n;
  logic ring_rst_n;

  vh_reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_pin), .test_mode(1'b0), .rst_out_n(core_rst_n));
  vh_reset_sync u_lane_reset (.clk(lane_clk), .rst_in_n(lane_rst_pin), .test_mode(1'b0), .rst_out_n(lane_rst_n));
  vh_reset_sync u_ring_reset (.clk(ring_clk), .rst_in_n(ring_rst_pin), .test_mode(1'b0), .rst_out_n(ring_rst_n));

  // FIFO
  logic             core_ready = 1'b0;
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             core_ready_lane;
  logic             lane_ready;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_pop = 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_ready <= 1'b0;
    else             core_ready <= 1'b1;
  end

  vh_lane_fifo #(.WIDTH(WIDTH)) u_fifo (
    .wr_clk          (lane_clk),
    .wr_rst_n        (lane_rst_n),
    .scan_en         (1'b0),
    .wr_en           (wr_en),
    .wr_data         (wr_data),
    .wr_full         (wr_full),
    .core_ready_lane (core_ready_lane),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_n),
    .core_ready      (core_ready),
    .lane_ready      (lane_ready),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop)
  );

  // CONFIGURATION
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic [71:0] shadow;
  logic        update_toggle;
  logic        ring_rst_core_n;
  logic        ring_rst_lane_n;
  logic [71:0] core_copy;
  logic [71:0] lane_copy;

  vh_ring u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (1'b0),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .shadow        (shadow),
    .update_toggle (update_toggle),
    .status        ('0)
  );

  vh_sync2 u_ring_rst_core_sync (.clk(core_clk), .rst_n(core_rst_n), .d(ring_rst_n), .q(ring_rst_core_n));
  vh_sync2 u_ring_rst_lane_sync (.clk(lane_clk), .rst_n(lane_rst_n), .d(ring_rst_n), .q(ring_rst_lane_n));

  vh_cdc_config #(.WIDTH(72), .DEFAULT(CONFIG_DEFAULT)) u_core_config (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .ring_rst_sync_n (ring_rst_core_n),
    .update_toggle   (update_toggle),
    .shadow          (shadow),
    .copy            (core_copy)
  );

  vh_cdc_config #(.WIDTH(72), .DEFAULT(CONFIG_DEFAULT)) u_lane_config (
    .clk             (lane_clk),
    .rst_n           (lane_rst_n),
    .ring_rst_sync_n (ring_rst_lane_n),
    .update_toggle   (update_toggle),
    .shadow          (shadow),
    .copy            (lane_copy)
  );

  // COUNTS
  int lane_resets = 0;
  int short_resets = 0;
  int writes_total = 0;
  int pops = 0;
  int stale = 0;
  int order_errors = 0;
  int ring_resets = 0;
  int odd_resets = 0;
  int reset_loads = 0;
  int wrong_loads = 0;
  int checked_cycles = 0;
  bit finished = 1'b0;

  // LANE WRITER
  // Every word carries its epoch (lane resets so far) and its place in that epoch.
  int lane_epoch = 0;
  int writes [int];

  initial writes[0] = 0;

  always @(negedge lane_rst_pin) begin
    lane_epoch++;
    writes[lane_epoch] = 0;
  end

  always @(posedge lane_clk) begin
    if (wr_en && !wr_full && core_ready_lane && lane_rst_n) begin
      writes[lane_epoch]++;
      writes_total++;
    end
  end

  always @(negedge lane_clk) begin
    wr_en   <= $urandom_range(99) < 75;
    wr_data <= {1'b1, 3'(lane_epoch), 15'(writes[lane_epoch])};
  end

  // CORE READER
  // A head load may only take a place that its epoch wrote. The read pointer restarts whenever the read
  // side closes, and until it closes again it can only be reading an epoch that began after that close.
  int first_epoch = 0;
  int reads = 0;
  int last_epoch = -1;
  int last_place = -1;

  always @(negedge core_clk) begin
    rd_pop <= $urandom_range(99) < 70;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (!u_fifo.read_open) begin
        reads       = 0;
        first_epoch = lane_epoch;
      end else if (u_fifo.head_load) begin
        int allowed;
        allowed = 0;
        for (int e = first_epoch; e <= lane_epoch; e++) begin
          if (writes[e] > allowed) allowed = writes[e];
        end
        if (reads >= allowed) begin
          stale++;
          if (stale <= 5) $display("INFO stale head load at %0.3f ns: place %0d, epochs %0d..%0d wrote at most %0d",
                                   $realtime, reads, first_epoch, lane_epoch, allowed);
        end
        reads++;
      end
      if (rd_valid && rd_pop) begin
        int epoch;
        int place;
        pops++;
        place = int'(rd_data[14:0]);
        epoch = lane_epoch - ((lane_epoch - int'(rd_data[17:15])) & 7);
        if (!rd_data[18] || (epoch == last_epoch && place != last_place + 1) || (epoch != last_epoch && place != 0)
            || epoch < last_epoch) begin
          order_errors++;
          if (order_errors <= 5) $display("INFO word %05x out of order at %0.3f ns after epoch %0d place %0d",
                                          rd_data, $realtime, last_epoch, last_place);
        end
        last_epoch = epoch;
        last_place = place;
      end
    end
  end

  // LANE RESETS
  // Half the pulses are shorter than a lane cycle, the rest up to 30 lane cycles, all at random phases.
  initial begin
    #100.3;
    core_rst_pin = 1'b1;
    lane_rst_pin = 1'b1;
    ring_rst_pin = 1'b1;
    for (int i = 0; i < lane_resets_wanted; i++) begin
      #(real'($urandom_range(200, 1500)) + real'($urandom_range(999)) / 1000.0);
      lane_rst_pin = 1'b0;
      lane_resets++;
      if ($urandom_range(1)) begin
        short_resets++;
        #(real'($urandom_range(200, 9800)) / 1000.0);
      end else begin
        #(real'($urandom_range(10, 300)) + real'($urandom_range(999)) / 1000.0);
      end
      lane_rst_pin = 1'b1;
    end
    #2000;
    wait (finished);
    report();
  end

  // RING SEQUENCE
  // Updates, settling, then a ring reset at a random phase. From the settled point on, both copies must
  // hold the last update's value through the reset and after it.
  logic [71:0] expected;
  bit          holding = 1'b0;

  task automatic ring_write();
    @(negedge ring_clk);
    for (int i = 0; i < 24; i++) begin
      ring_shift = 1'b1;
      ring_in    = 1'($urandom_range(1));
      @(negedge ring_clk);
    end
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  initial begin
    wait (core_rst_pin && ring_rst_pin);
    repeat (20) @(posedge ring_clk);
    for (int i = 0; i < ring_resets_wanted; i++) begin
      int updates;
      updates = $urandom_range(1, 4);
      holding = 1'b0;
      for (int u = 0; u < updates; u++) ring_write();
      expected = shadow;
      repeat (4) @(negedge ring_clk);
      holding = 1'b1;
      repeat ($urandom_range(0, 6)) @(negedge ring_clk);
      #(real'($urandom_range(39000)) / 1000.0);
      ring_rst_pin = 1'b0;
      ring_resets++;
      if (updates % 2 == 1) odd_resets++;
      #(real'($urandom_range(1, 200)) + real'($urandom_range(999)) / 1000.0);
      ring_rst_pin = 1'b1;
      repeat (12) @(negedge ring_clk);
    end
    holding  = 1'b0;
    finished = 1'b1;
  end

  task automatic check_copy(input string name, input logic [71:0] copy);
    if (copy === expected) return;
    if (copy === CONFIG_DEFAULT) begin
      reset_loads++;
      if (reset_loads <= 5) $display("INFO %s copy took the reset values at %0.3f ns", name, $realtime);
    end else begin
      wrong_loads++;
      if (wrong_loads <= 5) $display("INFO %s copy %018x, expected %018x at %0.3f ns", name, copy, expected,
                                     $realtime);
    end
  endtask

  always @(posedge core_clk) begin
    if (holding) begin
      checked_cycles++;
      check_copy("core", core_copy);
    end
  end

  // the lane copy is checked only while the lane is out of its own reset and has loaded since
  bit lane_loaded = 1'b0;

  always @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) lane_loaded <= 1'b0;
    else if (lane_copy === expected) lane_loaded <= 1'b1;
  end

  always @(posedge lane_clk) begin
    if (holding && lane_rst_n && lane_loaded) begin
      checked_cycles++;
      check_copy("lane", lane_copy);
    end
  end

  // REPORT
  task automatic report();
    $display("END seed %0d lane_resets %0d short %0d writes %0d pops %0d stale %0d order %0d ring_resets %0d odd %0d reset_loads %0d wrong_loads %0d cycles %0d",
             seed, lane_resets, short_resets, writes_total, pops, stale, order_errors, ring_resets, odd_resets,
             reset_loads, wrong_loads, checked_cycles);
    $finish;
  endtask

endmodule
