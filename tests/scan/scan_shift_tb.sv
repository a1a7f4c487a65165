// Scan shift harness for the placed netlist: a seeded pattern into every chain, scan_out recorded each cycle.
`timescale 1ns/1ps

// DESIGN
`ifndef BENCH_TOP
`define BENCH_TOP vaduz_hist
`endif
`ifndef BENCH_SCAN_CHAINS
`define BENCH_SCAN_CHAINS 10
`endif

module scan_shift_tb;

  localparam int SCAN_CHAINS = `BENCH_SCAN_CHAINS;
  localparam int CYCLES      = 1000;       // longer than the 800-flop chain limit plus the compared window
  localparam real PERIOD     = 40.0;       // every clock at 25 MHz in shift

  // CLOCKS
  // All four clocks run in phase from their own pins, each chain on its own domain's clock.
  logic shift_clk = 1'b0;

  initial forever #(PERIOD / 2) shift_clk = ~shift_clk;

  // DUT
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [31:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tuser;
  logic                   readout_busy;
  logic                   ring_out;

  `BENCH_TOP dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .lane_a_rst_n  (1'b1),
    .lane_b_rst_n  (1'b1),
    .lane_a_clk    (shift_clk),
    .lane_a_data   (21'd0),
    .lane_b_clk    (shift_clk),
    .lane_b_data   (21'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b0),
    .readout_busy  (readout_busy),
    .ring_clk      (shift_clk),
    .ring_rst_n    (1'b1),
    .ring_in       (1'b0),
    .ring_shift    (1'b0),
    .ring_capture  (1'b0),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN AND CAPTURE
  int unsigned random_state [SCAN_CHAINS];
  logic        pattern [SCAN_CHAINS][CYCLES];
  logic        observed [SCAN_CHAINS][CYCLES];
  int unsigned seed;
  string       report_path;
  int          report;

  initial begin
    if (!$value$plusargs("report=%s", report_path)) begin
      $fatal(1, "no +report= path given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      random_state[chain] = 32'h2545_F491 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h0100_0193);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        random_state[chain] ^= random_state[chain] << 13;
        random_state[chain] ^= random_state[chain] >> 17;
        random_state[chain] ^= random_state[chain] << 5;
        pattern[chain][cycle] = random_state[chain][7];
      end
    end

    // Bit k is set while the clock is low and taken by rising edge k. The outputs are read just before
    // the next bit is set.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // REPORT
    report = $fopen(report_path, "w");
    if (report == 0) begin
      $fatal(1, "cannot write %s", report_path);
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string shifted_in;
      string shifted_out;
      shifted_in  = "";
      shifted_out = "";
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        shifted_in  = {shifted_in, pattern[chain][cycle] ? "1" : "0"};
        shifted_out = {shifted_out, $sformatf("%b", observed[chain][cycle])};
      end
      $fdisplay(report, "chain %0d in %s", chain, shifted_in);
      $fdisplay(report, "chain %0d out %s", chain, shifted_out);
    end
    $fclose(report);
    $finish;
  end

endmodule
