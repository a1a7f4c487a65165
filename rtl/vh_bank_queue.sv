// Per-bank conflict queue: four entries, up to two pushes and one pop a cycle, registered head.
module vh_bank_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [1:0] request,          // events for this bank in C5, before the stall
  input  logic [1:0] push,
  input  logic [9:0] push_entry [2],   // {half, address[8:0]}
  output logic [2:0] count,            // registered occupancy
  output logic       head_valid,
  output logic [9:0] head_entry
);

  localparam int DEPTH = 4;

  logic [9:0] entries [DEPTH];         // entries[0] is the head
  logic [2:0] count_q;
  logic       head_valid_q;

  logic       pop;
  logic [2:0] kept;
  logic [2:0] second_slot;
  logic [2:0] count_next;
  logic [9:0] entries_next [DEPTH];

  // NEXT STATE
  // The bank takes the head in every cycle that it is valid, so a pop needs no request.
  assign pop         = head_valid_q;
  assign kept        = count_q - {2'd0, pop};
  assign second_slot = kept + {2'd0, push[0]};
  assign count_next  = second_slot + {2'd0, push[1]};

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push[0] && kept == 3'(slot)) begin
        entries_next[slot] = push_entry[0];
      end else if (push[1] && second_slot == 3'(slot)) begin
        entries_next[slot] = push_entry[1];
      end else if (pop && slot < DEPTH - 1) begin
        entries_next[slot] = entries[(slot + 1) % DEPTH];
      end else begin
        entries_next[slot] = entries[slot];
      end
    end
  end

  // REGISTERS
  // With no request and an empty queue the next state equals the present one, so the clock stops then.
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = request != 2'b00 || head_valid_q;

  vh_clock_gate u_gate (
    .clk     (clk),
    .enable  (queue_enable),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entries[slot] <= '0;
      end
      count_q      <= '0;
      head_valid_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        entries[slot] <= entries_next[slot];
      end
      count_q      <= count_next;
      head_valid_q <= count_next != 3'd0;
    end
  end

  assign count      = count_q;
  assign head_valid = head_valid_q;
  assign head_entry = entries[0];

  // CHECKS
  // Dispatch judges room from the registered count, so the queue never overflows.
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, count_q} + {3'd0, push[0]} + {3'd0, push[1]}) <= 4'(DEPTH) + {3'd0, pop});

  a_push_requested : assert property (@(posedge clk) disable iff (!rst_n) (push & ~request) == 2'b00);
  a_queue_gate     : assert property (@(posedge clk) disable iff (!rst_n) queue_enable |-> push != 2'b00 || request != 2'b00 || count_q != 3'd0);

endmodule
