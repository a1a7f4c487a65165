`timescale 1ns/1ps

// Lane FIFO under lane resets, core resets or both, with every word checkable on its own.
module fifo_race #(
  parameter string NAME        = "lane",
  parameter bit    LANE_RESETS = 1'b1,
  parameter bit    CORE_RESETS = 1'b0,
  parameter bit    FULL_RATE   = 1'b1   // a word every lane cycle and a pop every core cycle
) (
  input  logic core_clk,
  input  logic lane_clk,
  input  int   lane_resets_wanted,
  input  int   core_resets_wanted,
  output bit   finished
);

  localparam int  WIDTH = 19;
  localparam int  DEPTH = 16;
  localparam int  SWEEP = 512;
  localparam real LAG   = 50.0;     // ns for which the lane may still see an older read pointer

  // RESETS
  logic lane_rst_pin = 1'b0;
  logic core_rst_pin = 1'b0;
  logic lane_rst_n;
  logic core_rst_n;

  vh_reset_sync u_lane_reset (.clk(lane_clk), .rst_in_n(lane_rst_pin), .test_mode(1'b0), .rst_out_n(lane_rst_n));
  vh_reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_pin), .test_mode(1'b0), .rst_out_n(core_rst_n));

  // CORE READY
  // Low through a clear sweep as long as the core's, which the read side's flush relies on.
  logic [9:0] sweep_count;
  logic       core_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_count <= '0;
      core_ready  <= 1'b0;
    end else if (!core_ready) begin
      sweep_count <= sweep_count + 10'd1;
      if (sweep_count == 10'(SWEEP - 1)) core_ready <= 1'b1;
    end
  end

  // FIFO
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             core_ready_lane;
  logic             lane_ready;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_pop = 1'b0;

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

  // HEAD REGISTER SAMPLING
  // The head register takes an entry written in the lane domain, so each load goes through the arrival model, and
  // its result replaces the value that the simulator took at the edge. Release 7.0 also loads the entry's written
  // flag into head_valid.
  logic [DEPTH*WIDTH-1:0] storage_bits;
  logic [DEPTH*WIDTH-1:0] storage_sampled;
  logic                   head_load_edge;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
    assign storage_bits[entry*WIDTH +: WIDTH] = u_fifo.storage[entry];
  end

  assign head_load_edge = u_fifo.head_load && core_rst_n;

  race_capture #(.WIDTH(DEPTH * WIDTH)) u_storage_capture (
    .clk    (core_clk),
    .enable (head_load_edge),
    .d      (storage_bits),
    .q      (storage_sampled)
  );

`ifdef CDC_RACE_RELEASE70
  logic [DEPTH-1:0] written_sampled;

  race_capture #(.WIDTH(DEPTH)) u_written_capture (
    .clk    (core_clk),
    .enable (head_load_edge),
    .d      (u_fifo.entry_written),
    .q      (written_sampled)
  );
`endif

  always @(posedge core_clk) begin
    if (head_load_edge) begin
      int entry;
      entry = int'(u_fifo.rd_bin[3:0]);
      #0.001;
      if (core_rst_n) begin
        u_fifo.rd_data = storage_sampled[entry*WIDTH +: WIDTH];
`ifdef CDC_RACE_RELEASE70
        u_fifo.head_valid = written_sampled[entry];
`endif
      end
    end
  end

  // WORDS
  // {1, epoch[2:0], place[10:0], zeros}: the last field counts the zeros of the others, so a word with any bits
  // cleared never passes. An epoch is one opening of the write side, and the write pointer restarts with each.
  // The place wraps at 2048, and the record of a place keeps its latest write.
  function automatic logic [WIDTH-1:0] word(int epoch, int place);
    logic [14:0] body;
    body = {1'b1, 3'(epoch), 11'(place)};
    return {body, 4'(15 - $countones(body))};
  endfunction

  function automatic bit whole(logic [WIDTH-1:0] value);
    return value[18] && value[3:0] == 4'(15 - $countones(value[18:4]));
  endfunction

  // COUNTS
  int lane_resets = 0;
  int short_resets = 0;
  int core_resets = 0;
  int writes_total = 0;
  int pops = 0;
  int stale = 0;
  int order_errors = 0;
  int torn = 0;
  int late = 0;
  int overflows = 0;
  int spurious = 0;
  int overwrites = 0;

  // LANE WRITER
  // occupancy counts the words written and not yet taken by the head register, from the lane's restart on.
  int  epoch = 0;
  int  place = 0;
  int  writes [int];
  real written_at [int];
  int  occupancy = 0;
  real loads [$];

  initial writes[0] = 0;

  always @(negedge core_ready_lane) begin
    epoch++;
    place = 0;
    writes[epoch] = 0;
  end

  always @(negedge lane_clk) begin
    wr_en   <= FULL_RATE ? 1'b1 : $urandom_range(99) < 75;
    wr_data <= word(epoch, place);
  end

  always @(posedge lane_clk) begin
    while (loads.size() > 0 && loads[0] < $realtime - LAG) void'(loads.pop_front());
    if (!core_ready_lane) begin
      occupancy = 0;
      loads.delete();
    end else if (wr_en && !wr_full) begin
      written_at[epoch * 2048 + place % 2048] = $realtime;
      place++;
      writes[epoch] = place;
      writes_total++;
      occupancy++;
      if (occupancy > DEPTH) begin
        overwrites++;
        if (overwrites <= 5) $display("INFO %s fifo: word accepted over %0d unread words at %0.3f ns", NAME, DEPTH,
                                      $realtime);
      end
    end else if (wr_en && wr_full) begin
      // the lane capture stage counts this word in overflow_drops
      overflows++;
      if (occupancy + loads.size() < DEPTH) begin
        spurious++;
        if (spurious <= 5) $display("INFO %s fifo: overflow counted at %0.3f ns with %0d words unread, %0d taken lately",
                                    NAME, $realtime, occupancy, loads.size());
      end
    end
  end

  // CORE READER
  // A head load may only take a place that its epoch wrote. The read pointer restarts whenever the read
  // side closes, and until it closes again it can only be reading an epoch that began after that close.
  // A word written before the read side last closed is never popped.
  int  first_epoch = 0;
  int  reads = 0;
  int  last_epoch = -1;
  int  last_place = -1;
  real closed_at = 0.0;
  bit  was_open = 1'b0;

  always @(negedge core_clk) begin
    rd_pop <= FULL_RATE ? 1'b1 : $urandom_range(99) < 70;
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (!u_fifo.read_open) begin
        reads       = 0;
        first_epoch = epoch;
        if (was_open) closed_at = $realtime;
      end else if (u_fifo.head_load) begin
        int allowed;
        allowed = 0;
        for (int e = first_epoch; e <= epoch; e++) begin
          if (writes[e] > allowed) allowed = writes[e];
        end
        if (reads >= allowed) begin
          stale++;
          if (stale <= 5) $display("INFO %s fifo: stale head load at %0.3f ns: place %0d, epochs %0d..%0d wrote at most %0d",
                                   NAME, $realtime, reads, first_epoch, epoch, allowed);
        end
        reads++;
        loads.push_back($realtime);
        if (occupancy > 0) occupancy--;
      end
      if (rd_valid && rd_pop) check_pop(rd_data);
      was_open = u_fifo.read_open;
    end
  end

  task automatic check_pop(input logic [WIDTH-1:0] value);
    int word_epoch;
    int word_place;
    pops++;
    if (!whole(value)) begin
      torn++;
      if (torn <= 5) $display("INFO %s fifo: popped word %05x is not a whole word at %0.3f ns", NAME, value, $realtime);
      return;
    end
    word_place = int'(value[14:4]);
    word_epoch = epoch - ((epoch - int'(value[17:15])) & 7);
    if (!written_at.exists(word_epoch * 2048 + word_place)) begin
      order_errors++;
      if (order_errors <= 5) $display("INFO %s fifo: word %05x at %0.3f ns was never written", NAME, value, $realtime);
    end else if (written_at[word_epoch * 2048 + word_place] < closed_at) begin
      late++;
      if (late <= 5) $display("INFO %s fifo: word %05x written at %0.3f ns popped at %0.3f ns, after the read side closed at %0.3f ns",
                              NAME, value, written_at[word_epoch * 2048 + word_place], $realtime, closed_at);
    end
    if ((word_epoch == last_epoch && word_place != ((last_place + 1) & 2047)) || (word_epoch != last_epoch && word_place != 0)
        || word_epoch < last_epoch) begin
      order_errors++;
      if (order_errors <= 5) $display("INFO %s fifo: word %05x out of order at %0.3f ns after epoch %0d place %0d",
                                      NAME, value, $realtime, last_epoch, last_place);
    end
    last_epoch = word_epoch;
    last_place = word_place;
  endtask

  // RESETS AT RANDOM
  // Half the lane resets fall in the last 3 ns before a core edge, where the head register may be loading, and
  // half the pulses are shorter than a lane cycle. Core resets come at random once the sweep has ended.
  real core_edge = 0.0;
  real core_period = 8.333;

  always @(posedge core_clk) begin
    core_period = $realtime - core_edge;
    core_edge   = $realtime;
  end

  task automatic lane_reset_loop();
    for (int i = 0; i < lane_resets_wanted; i++) begin
      #(real'($urandom_range(200, 1500)) + real'($urandom_range(999)) / 1000.0);
      if ($urandom_range(1) == 1) begin
        @(posedge core_clk);
        #(core_period - real'($urandom_range(3000)) / 1000.0);
      end
      lane_rst_pin = 1'b0;
      lane_resets++;
      if ($urandom_range(1) == 1) begin
        short_resets++;
        #(real'($urandom_range(200, 9800)) / 1000.0);
      end else begin
        #(real'($urandom_range(10, 300)) + real'($urandom_range(999)) / 1000.0);
      end
      lane_rst_pin = 1'b1;
    end
  endtask

  task automatic core_reset_loop();
    for (int i = 0; i < core_resets_wanted; i++) begin
      wait (core_ready);
      #(real'($urandom_range(100, 1500)) + real'($urandom_range(999)) / 1000.0);
      core_rst_pin = 1'b0;
      core_resets++;
      #(real'($urandom_range(1, 200)) + real'($urandom_range(999)) / 1000.0);
      core_rst_pin = 1'b1;
    end
  endtask

  initial begin
    #100.3;
    lane_rst_pin = 1'b1;
    core_rst_pin = 1'b1;
    fork
      if (LANE_RESETS) lane_reset_loop();
      if (CORE_RESETS) core_reset_loop();
    join
    wait (core_ready);
    #2000;
    finished = 1'b1;
  end

  task automatic report();
    $display("FIFO %s lane_resets %0d short %0d core_resets %0d writes %0d pops %0d stale %0d order %0d torn %0d late %0d overflows %0d spurious %0d overwrites %0d",
             NAME, lane_resets, short_resets, core_resets, writes_total, pops, stale, order_errors, torn, late, overflows,
             spurious, overwrites);
  endtask

endmodule
