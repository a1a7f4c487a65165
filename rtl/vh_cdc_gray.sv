// Gray-coded pointer crossing: two synchronizer flops and EXTRA receiver flops.
module vh_cdc_gray #(
  parameter int WIDTH = 5,
  parameter int EXTRA = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  logic [WIDTH-1:0] synced;

  vh_sync2 #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gray_in),
    .q     (synced)
  );

  // receiver flops delay the pointer so that a synchronized flush always acts first
  if (EXTRA == 0) begin : g_direct
    assign gray_out = synced;
  end else begin : g_delayed
    logic [WIDTH-1:0] receiver [EXTRA];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 0; stage < EXTRA; stage++) begin
          receiver[stage] <= '0;
        end
      end else begin
        receiver[0] <= synced;
        for (int stage = 1; stage < EXTRA; stage++) begin
          receiver[stage] <= receiver[stage-1];
        end
      end
    end

    assign gray_out = receiver[EXTRA-1];
  end

endmodule
