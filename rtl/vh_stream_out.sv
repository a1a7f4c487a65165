// AXI4-Stream output stage with a skid buffer for the gather round trip; returns a credit per beat sent.
module vh_stream_out #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_user,
  output logic        credit_return,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready
);

  // The output register is one of the DEPTH entries, so the buffer behind it holds DEPTH - 1. The
  // register only runs empty when the buffer was empty a cycle before, so DEPTH - 1 is enough.
  localparam int BUFFER  = DEPTH - 1;
  localparam int PTR_W   = $clog2(BUFFER);
  localparam int COUNT_W = $clog2(BUFFER + 1);

  // SKID BUFFER
  logic [33:0]        buffer_entry [BUFFER];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] buffer_count;
  logic               buffer_empty;
  logic               output_free;
  logic               buffer_write;
  logic               buffer_read;

  // Every beat enters the buffer, with no bypass to the output register, so tready steers only the
  // output register and the read pointer and never the write enables of the buffer.
  assign buffer_empty = buffer_count == '0;
  assign output_free  = !m_axis_tvalid || m_axis_tready;
  assign buffer_read  = output_free && !buffer_empty;
  assign buffer_write = beat_valid;

  // Each entry has its own clock gate, opened by a write to that entry.
  for (genvar entry = 0; entry < BUFFER; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [33:0] entry_q;

    assign entry_write = buffer_write && write_ptr == PTR_W'(entry);

    vh_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {beat_user, beat_last, beat_data};
      end
    end

    assign buffer_entry[entry] = entry_q;

    a_entry_gate : assert property (@(posedge clk) disable iff (!rst_n) entry_write |-> beat_valid && write_ptr == PTR_W'(entry));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (buffer_write) begin
      if (write_ptr == PTR_W'(BUFFER - 1)) begin
        write_ptr <= '0;
      end else begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (buffer_read) begin
      if (read_ptr == PTR_W'(BUFFER - 1)) begin
        read_ptr <= '0;
      end else begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else if (buffer_write && !buffer_read) begin
      buffer_count <= buffer_count + 1'b1;
    end else if (buffer_read && !buffer_write) begin
      buffer_count <= buffer_count - 1'b1;
    end
  end

  // OUTPUT REGISTER
  // Idle with nothing buffered, the register would only load the same entry again, so its clock stops.
  logic output_enable;
  logic output_clk;

  assign output_enable = m_axis_tvalid || !buffer_empty;

  vh_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= !buffer_empty;
      {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= buffer_entry[read_ptr];
    end
  end

  // CREDITS
  // Registered so that tready never reaches the readout's issue logic in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= m_axis_tvalid && m_axis_tready;
    end
  end

  // The readout issues only on credit, so a beat never meets a full buffer.
  output_gate    : assert property (@(posedge clk) disable iff (!rst_n) output_enable |-> m_axis_tvalid || buffer_count != '0);
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n) !(buffer_write && !buffer_read && buffer_count == COUNT_W'(BUFFER)));

endmodule
