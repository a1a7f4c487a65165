// Per-pixel window table in flops: two registered read ports, one write port.
module vh_window_table #(
  parameter int PIXELS = 64,
  parameter int PIX_W  = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_a_enable,  // a user of port A reads in this cycle
  input  logic [PIX_W-1:0] read_a_pixel,
  output logic [31:0]      read_a_entry,   // registered, one cycle after the address
  input  logic             read_b_enable,
  input  logic [PIX_W-1:0] read_b_pixel,
  output logic [31:0]      read_b_entry,
  input  logic             write_en,
  input  logic [PIX_W-1:0] write_pixel,
  input  logic [31:0]      write_entry
);

  // ENTRIES
  // Every entry has its own clock gate, so an entry's flops need no hold mux.
  logic [31:0] entries [PIXELS];

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [31:0] entry;

    assign entry_write = write_en && write_pixel == PIX_W'(pixel);

    vh_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_entry;
      end
    end

    assign entries[pixel] = entry;
  end

  // READ MUXES
  // AND-OR form, so synthesis builds a balanced tree rather than a chain of priority muxes.
  logic [31:0] read_a_next;
  logic [31:0] read_b_next;

  always_comb begin
    read_a_next = '0;
    read_b_next = '0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      read_a_next = read_a_next | (entries[pixel] & {32{read_a_pixel == PIX_W'(pixel)}});
      read_b_next = read_b_next | (entries[pixel] & {32{read_b_pixel == PIX_W'(pixel)}});
    end
  end

  // READ PORT REGISTERS
  // A port's entry register moves only in cycles in which one of its users reads, and holds otherwise.
  logic read_a_clk;
  logic read_b_clk;

  vh_clock_gate u_read_a_gate (
    .clk     (clk),
    .enable  (read_a_enable),
    .scan_en (scan_en),
    .gclk    (read_a_clk)
  );

  vh_clock_gate u_read_b_gate (
    .clk     (clk),
    .enable  (read_b_enable),
    .scan_en (scan_en),
    .gclk    (read_b_clk)
  );

  always_ff @(posedge read_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_entry <= '0;
    end else begin
      read_a_entry <= read_a_next;
    end
  end

  always_ff @(posedge read_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_b_entry <= '0;
    end else begin
      read_b_entry <= read_b_next;
    end
  end

endmodule
