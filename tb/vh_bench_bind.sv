// Bench assertions on internal states of the design, bound into its units so that the RTL stays unchanged.

// BANK QUEUE
module vh_bank_queue_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] count
);

  // Dispatch lets a pair in onto at most two kept entries and one event onto at most three, and the bank
  // takes a valid head in every cycle, so a single event never meets a full queue.
  a_queue_bound : assert property (@(posedge clk) disable iff (!rst_n) count <= 3'd4);

endmodule

// WINDOW TABLE
module vh_window_table_checks (
  input logic clk,
  input logic rst_n,
  input logic read_a_enable,
  input logic read_a_gate_enable
);

  // Port A's entry register is clocked only in a cycle in which dispatch or the readout reads it. A gate
  // held open changes only power, so no port shows it.
  a_read_a_gate : assert property (@(posedge clk) disable iff (!rst_n) read_a_gate_enable |-> read_a_enable);

endmodule

// BINDINGS
bind vh_bank_queue vh_bank_queue_checks u_bench_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .count (count_q)
);

bind vh_window_table vh_window_table_checks u_bench_checks (
  .clk                (clk),
  .rst_n              (rst_n),
  .read_a_enable      (read_a_enable),
  .read_a_gate_enable (u_read_a_gate.enable)
);
