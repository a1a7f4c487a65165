// Status snapshot from a source domain into the ring domain on a toggle handshake.
module vh_cdc_status #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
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

  // SOURCE SIDE
  vh_sync2 u_request_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      snapshot    <= '0;
      acknowledge <= 1'b0;
    end else if (request_synced != acknowledge) begin
      snapshot    <= src_data;
      acknowledge <= request_synced;
    end
  end

  // RING SIDE
  // The acknowledge synchronizer resets to 1 so that after a ring reset the copy waits for a real
  // acknowledge of the cleared request, by which time the source has settled its snapshot.
  vh_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request  <= 1'b0;
      dst_data <= '0;
    end else if (acknowledge_synced == request) begin
      dst_data <= snapshot;
      request  <= ~request;
    end
  end

endmodule
