// Walking-victim link test checker with per-bit sticky error flags.
module vh_link_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_test,
  input  logic [20:0] capture_word,
  output logic [20:0] link_flags,
  output logic        link_locked
);

  localparam logic [20:0] FIRST_PATTERN = 21'h1FFFFE;  // victim 0 low, all others high
  localparam logic [4:0]  LAST_VICTIM   = 5'd20;

  // EXPECTED PATTERN
  logic        link_test_q;
  logic        test_start;
  logic [4:0]  victim;
  logic        victim_high;       // odd pattern: victim high, all others low
  logic [20:0] victim_mask;
  logic [20:0] expected_word;

  assign test_start    = link_test & ~link_test_q;
  assign victim_mask   = 21'd1 << victim;
  assign expected_word = victim_high ? victim_mask : ~victim_mask;

  // SEARCH, LOCK AND COMPARE
  // Outside a test only link_test_q would move, so the gate stays open one cycle after the test ends to
  // let it fall; the next test's start is then seen.
  logic check_enable;
  logic check_clk;

  assign check_enable = link_test | link_test_q;

  vh_clock_gate u_gate (
    .clk     (clk),
    .enable  (check_enable),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_test_q <= 1'b0;
      link_flags  <= '0;
      link_locked <= 1'b0;
      victim      <= '0;
      victim_high <= 1'b0;
    end else begin
      link_test_q <= link_test;
      if (test_start) begin
        link_flags  <= '0;
        link_locked <= 1'b0;
      end else if (link_test && !link_locked) begin
        if (capture_word == FIRST_PATTERN) begin
          link_locked <= 1'b1;
          victim      <= '0;
          victim_high <= 1'b1;
        end
      end else if (link_test) begin
        link_flags  <= link_flags | (capture_word ^ expected_word);
        victim_high <= ~victim_high;
        if (victim_high) begin
          victim <= (victim == LAST_VICTIM) ? 5'd0 : victim + 5'd1;
        end
      end
    end
  end

  a_check_gate : assert property (@(posedge clk) disable iff (!rst_n) check_enable |-> link_test || link_test_q);

endmodule
