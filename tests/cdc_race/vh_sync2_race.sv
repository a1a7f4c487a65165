// Bench model of the two-flop synchronizer with random resolution and a slow reset route.
module vh_sync2 #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // ROUTE CLASS
  // A synchronizer that carries another domain's reset or its flush acknowledgement gets one more flop,
  // so that it arrives a cycle after the data crossings that it must still beat.
  bit reset_path;

  function automatic bit named(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    reset_path = named(path, "ready_sync") || named(path, "read_closed_sync") || named(path, "write_open_sync")
                 || named(path, "rst_");
    if (reset_path) $display("INFO reset path %s", path);
  end

  // LATE RESOLUTION
  // A change launched less than the crossings' 7.0 ns bound before an edge may reach the first flop at that
  // edge or after it, so it resolves at random. An older change has arrived, and a Gray pointer that stepped
  // twice between two edges is never taken with one step undone.
  localparam real ROUTE = 7.0;

  real changed_at [WIDTH];
  logic [WIDTH-1:0] last_d = '0;

  initial begin
    for (int i = 0; i < WIDTH; i++) changed_at[i] = -1.0e9;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != last_d[i]) changed_at[i] = $realtime;
    end
    last_d = d;
  end

  // FLOPS
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;
  logic [WIDTH-1:0] held;              // bits that resolved late in the last cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      stage3 <= RESET_VALUE;
      held   <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != stage1[i] && !held[i] && $realtime - changed_at[i] < ROUTE && $urandom_range(1) == 1) begin
          held[i] <= 1'b1;
        end else begin
          stage1[i] <= d[i];
          held[i]   <= 1'b0;
        end
      end
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign q = reset_path ? stage3 : stage2;

endmodule
