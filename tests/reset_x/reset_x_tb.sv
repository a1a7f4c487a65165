// Four-state reset harness: every reset asserted and released with clocks running, control outputs watched for X.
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
`define RESET_X_NAME(text) `"text`"

module reset_x_tb;

  localparam int  PIXELS       = `BENCH_PIXELS;
  localparam int  SCAN_CHAINS  = `BENCH_SCAN_CHAINS;
  localparam int  RING_BITS    = 200;
  localparam int  WATCH_CYCLES = 900;      // core cycles after the last release, past the 512-cycle clear sweep
  localparam real SAMPLE_NS    = 0.5;

  // CLOCKS
  logic core_clk   = 1'b0;
  logic lane_a_clk = 1'b0;
  logic lane_b_clk = 1'b0;
  logic ring_clk   = 1'b0;

  initial begin
    forever begin
      #4.167 core_clk = 1'b1;
      #4.166 core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #5.0 lane_a_clk = ~lane_a_clk;
  end

  initial begin
    #3.7;
    forever #4.985 lane_b_clk = ~lane_b_clk;
  end

  initial forever #20.0 ring_clk = ~ring_clk;

  // DUT
  // The reset pins start unknown like every register, and the other inputs are driven idle.
  logic                   core_rst_n   = 1'bx;
  logic                   lane_a_rst_n = 1'bx;
  logic                   lane_b_rst_n = 1'bx;
  logic                   ring_rst_n   = 1'bx;
  logic                   m_axis_tready = 1'b1;
  logic                   ring_shift    = 1'b0;
  logic                   ring_capture  = 1'b0;
  logic [31:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tuser;
  logic                   readout_busy;
  logic                   ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  `BENCH_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_a_rst_n  (lane_a_rst_n),
    .lane_b_rst_n  (lane_b_rst_n),
    .lane_a_clk    (lane_a_clk),
    .lane_a_data   (21'd0),
    .lane_b_clk    (lane_b_clk),
    .lane_b_data   (21'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .readout_busy  (readout_busy),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (1'b0),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // BACKPRESSURE
  always @(negedge core_clk) begin
    m_axis_tready <= 1'($urandom_range(0, 1));
  end

  // WATCH
  localparam int OUTPUTS = 6;
  string       output_name [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "readout_busy",
                                         "ring_out", "scan_out"};
  int unsigned unknown_samples [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  logic        watching = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown_at_start = 0;

  function automatic logic output_unknown(int index);
    case (index)
      0: return $isunknown(m_axis_tvalid);
      1: return $isunknown(m_axis_tlast);
      2: return $isunknown(m_axis_tuser);
      3: return $isunknown(readout_busy);
      4: return $isunknown(ring_out);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  initial begin
    forever begin
      #(SAMPLE_NS);
      if (watching) begin
        samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (output_unknown(index)) begin
            if (unknown_samples[index] == 0) begin
              first_unknown[index] = $realtime;
            end
            unknown_samples[index]++;
          end
        end
      end
    end
  end

  // RESETS
  // All four are asserted together and released one by one in a seeded order, each at a random time.
  realtime last_release;
  string   report_path;
  int      report;
  event    gate_report;       // each clock gate model writes its line on this event
  int      order [4] = '{0, 1, 2, 3};

  task automatic set_reset(int which, logic value);
    case (which)
      0: core_rst_n = value;
      1: lane_a_rst_n = value;
      2: lane_b_rst_n = value;
      default: ring_rst_n = value;
    endcase
  endtask

  // The design's assertions hold from the first reset on, so they are enabled once every domain has
  // seen its reset for a few clock edges.
  initial begin
    if (!$value$plusargs("report=%s", report_path)) begin
      $fatal(1, "no +report= path given");
    end
    if (`BENCH_CORE.PIXELS != PIXELS || `BENCH_CORE.SCAN_CHAINS != SCAN_CHAINS) begin
      $fatal(1, "%s holds %0d pixels and %0d scan chains, the harness was set for %0d and %0d",
             `RESET_X_NAME(`BENCH_TOP), `BENCH_CORE.PIXELS, `BENCH_CORE.SCAN_CHAINS, PIXELS, SCAN_CHAINS);
    end
    $assertoff(0, dut);
    #($urandom_range(20, 60) * 1.0);

    // a four-state start leaves the outputs unknown until the first reset
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_at_start += output_unknown(index);
    end

    for (int which = 0; which < 4; which++) begin
      set_reset(which, 1'b0);
    end
    #($urandom_range(100, 300) * 1.0);
    $asserton(0, dut);

    order.shuffle();
    foreach (order[index]) begin
      #($urandom_range(5, 90) * 1.0 + $urandom_range(0, 999) * 0.001);
      set_reset(order[index], 1'b1);
    end
    last_release = $realtime;
    watching = 1'b1;

    repeat (WATCH_CYCLES) @(posedge core_clk);

    // STATUS READ
    // A capture and a whole shift put every status bit on ring_out, so that an unreset status register
    // shows even where the bench's own runs never read it.
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift   = 1'b1;
    repeat (RING_BITS) @(negedge ring_clk);
    ring_shift   = 1'b0;
    watching = 1'b0;

    // REPORT
    report = $fopen(report_path, "w");
    if (report == 0) begin
      $fatal(1, "cannot write %s", report_path);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $fdisplay(report, "output %s unknown_samples %0d first_unknown_ns %.3f", output_name[index],
                unknown_samples[index], unknown_samples[index] ? first_unknown[index] : 0.0);
    end
    -> gate_report;
    #0.001;
    $fdisplay(report, "start unknown_outputs %0d", unknown_at_start);
    $fdisplay(report, "run release_order %0d %0d %0d %0d last_release_ns %.3f watched_core_cycles %0d samples %0d",
              order[0], order[1], order[2], order[3], last_release, WATCH_CYCLES, samples);
    $fclose(report);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        $error("%s unknown after reset", output_name[index]);
      end
    end
    $finish;
  end

endmodule
