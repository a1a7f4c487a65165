// Bench model of flops that sample another domain's register, with every bit of it arriving at its own time.
module race_capture #(
  parameter int  WIDTH        = 1,
  parameter real ARRIVAL_MIN  = 0.1,   // ns late the source changes, clock to output or reset to output
  parameter real ARRIVAL_MAX  = 2.0,   // the spread stands for reset tree, clock tree and route skew
  parameter real APERTURE     = 0.05   // ns either side of the sampling edge in which a bit resolves at random
) (
  input  logic             clk,        // sampling domain
  input  logic             enable,     // the sampling flops load on this edge
  input  logic [WIDTH-1:0] d,          // source register
  output logic [WIDTH-1:0] q           // what the sampling flops took at the last enabled edge
);

  localparam int DEPTH = 4;

  // ARRIVAL HISTORY
  // A change of d at time t reaches the sampling flops bit by bit between t + ARRIVAL_MIN and t + ARRIVAL_MAX,
  // whether a clock edge or an asynchronous clear made it. Each bit keeps its last few arrivals in order.
  real              arrival [WIDTH][DEPTH];
  bit               level   [WIDTH][DEPTH];
  logic [WIDTH-1:0] last = '0;

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int k = 0; k < DEPTH; k++) begin
        arrival[i][k] = 0.0;
        level[i][k]   = 1'b0;
      end
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != last[i]) begin
        real at;
        at = $realtime + ARRIVAL_MIN + (ARRIVAL_MAX - ARRIVAL_MIN) * real'($urandom_range(1000)) / 1000.0;
        if (at <= arrival[i][DEPTH-1]) at = arrival[i][DEPTH-1] + 0.001;
        for (int k = 0; k < DEPTH - 1; k++) begin
          arrival[i][k] = arrival[i][k+1];
          level[i][k]   = level[i][k+1];
        end
        arrival[i][DEPTH-1] = at;
        level[i][DEPTH-1]   = d[i];
      end
    end
    last = d;
  end

  function automatic bit level_at(int i, real at);
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (arrival[i][k] <= at) return level[i][k];
    end
    return level[i][0];
  endfunction

  // SAMPLING
  // A bit that is steady across the aperture is taken as it is, and one that moves inside it resolves at random.
  always @(posedge clk) begin
    if (enable) begin
      real edge_time;
      edge_time = $realtime;
      for (int i = 0; i < WIDTH; i++) begin
        bit early;
        bit late;
        early = level_at(i, edge_time - APERTURE);
        late  = level_at(i, edge_time + APERTURE);
        q[i]  = (early == late) ? early : 1'($urandom_range(1));
      end
    end
  end

endmodule
