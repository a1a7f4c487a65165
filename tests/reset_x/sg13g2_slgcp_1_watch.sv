// Clock gate model for the four-state reset run: the kit cell's behaviour, and a count of unknown enables.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // WATCH
  // The enable is sampled at each rising clock edge once every reset has been released.
  int unsigned unknown_samples = 0;
  int unsigned samples = 0;
  realtime     first_unknown = 0.0;

  always @(posedge CLK) begin
    if (reset_x_tb.watching) begin
      samples++;
      if ($isunknown(GATE) || $isunknown(SCE)) begin
        if (unknown_samples == 0) begin
          first_unknown = $realtime;
        end
        unknown_samples++;
      end
    end
  end

  always @(reset_x_tb.gate_report) begin
    $fdisplay(reset_x_tb.report, "gate %m samples %0d unknown_samples %0d first_unknown_ns %.3f", samples,
              unknown_samples, first_unknown);
  end

endmodule
