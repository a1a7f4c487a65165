// Status snapshot from a source domain into the ring domain on a toggle handshake.
module vh_cdc_status #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] snapshot;
  logic             primed;     // a full handshake has run since the ring reset

  // SOURCE SIDE
  vh_sync2 u_request_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // ANSWER HOLD
  // A source reset clears the acknowledge while the ring may still copy the snapshot on an acknowledge that
  // it took in before the reset. Its synchronizer shows the cleared value within three ring edges, so that
  // copy comes at most 120 ns after the reset's assertion. The source answers no request in the 15 edges
  // after its reset ends, so its first new snapshot loads at least 18 source edges (135 ns at 7.5 ns) after
  // the assertion, when no copy on the old acknowledge can come any more. The count has its own gate, which
  // stays shut once the count is zero.
  logic [3:0] answer_hold;
  logic       hold_enable;
  logic       hold_gclk;

  assign hold_enable = answer_hold != 4'd0;

  vh_clock_gate u_hold_gate (
    .clk     (src_clk),
    .enable  (hold_enable),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      answer_hold <= 4'd15;
    end else begin
      answer_hold <= answer_hold - 4'd1;
    end
  end

  logic src_enable;
  logic src_gclk;

  assign src_enable = request_synced != acknowledge && !hold_enable;

  vh_clock_gate u_src_gate (
    .clk     (src_clk),
    .enable  (src_enable),
    .scan_en (scan_en),
    .gclk    (src_gclk)
  );

  // The ring side copies the snapshot when it sees the acknowledge, so the snapshot has no reset: a source
  // reset leaves the last snapshot whole, and a copy made across the reset takes it. The source's reset
  // values reach the ring with the first snapshot after the release. The ring copies nothing before a
  // snapshot has been taken, so the snapshot's value before its first load is never read.
  always_ff @(posedge src_gclk) begin
    snapshot <= src_data;
  end

  always_ff @(posedge src_gclk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // RING SIDE
  // After a ring reset the first acknowledge that matches may answer a request from before the reset,
  // with a snapshot taken then, so it only starts a new request and the copy waits for the next one.
  vh_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  logic dst_enable;
  logic dst_gclk;

  assign dst_enable = acknowledge_synced == request;

  vh_clock_gate u_dst_gate (
    .clk     (dst_clk),
    .enable  (dst_enable),
    .scan_en (scan_en),
    .gclk    (dst_gclk)
  );

  always_ff @(posedge dst_gclk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request  <= 1'b0;
      primed   <= 1'b0;
      dst_data <= '0;
    end else begin
      if (primed) begin
        dst_data <= snapshot;
      end
      primed  <= 1'b1;
      request <= ~request;
    end
  end

  // The source gate opens only while a request waits, the ring gate only once it is answered.
  a_src_gate : assert property (@(posedge src_clk) disable iff (!src_rst_n) src_enable |-> request_synced != acknowledge && answer_hold == 4'd0);
  a_hold_gate : assert property (@(posedge src_clk) disable iff (!src_rst_n) hold_enable |-> answer_hold != 4'd0);
  a_dst_gate : assert property (@(posedge dst_clk) disable iff (!dst_rst_n) dst_enable |-> acknowledge_synced == request);

endmodule
