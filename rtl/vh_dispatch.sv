// Dispatch: window lookup, slot map and bank steering for two events a cycle, with per-bank conflict queues.
module vh_dispatch #(
  parameter int PIXELS = 64,
  parameter int PIX_W  = 6,
  parameter int BANKS  = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // events from frame control (stage C3)
  input  logic [1:0]       event_valid,
  input  logic [PIX_W-1:0] event_pixel [2],
  input  logic [11:0]      event_timestamp [2],
  output logic             stall,              // combinational: the C5 pair cannot enter its queues
  // window table read ports (address at C3, entry registered at C4)
  output logic [PIX_W-1:0] table_pixel [2],
  input  logic [31:0]      table_entry [2],
  // per-bank queue heads (stage C6 registers, taken by the bank every cycle)
  output logic [BANKS-1:0] bank_event_valid,
  output logic [8:0]       bank_event_address [BANKS],
  output logic [BANKS-1:0] bank_event_half
);

  localparam int QUEUE_DEPTH = 4;

  // C3: TABLE ADDRESS
  assign table_pixel = event_pixel;

  // LANE CLOCK GATES
  // A lane's C4 and C5 registers and its held entry move only while the lane has an event in C3 to C5, and
  // in the cycle in which its last valid bit falls. Without a valid event their contents are never read.
  logic [1:0]       c4_valid;
  logic [1:0]       c5_valid;
  logic [1:0]       lane_enable;
  logic [1:0]       lane_clk;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_gate
    assign lane_enable[lane] = event_valid[lane] | c4_valid[lane] | c5_valid[lane];

    vh_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_enable[lane]),
      .scan_en (scan_en),
      .gclk    (lane_clk[lane])
    );
  end

  // C4: EVENT BESIDE ITS TABLE ENTRY
  logic [PIX_W-1:0] c4_pixel [2];
  logic [11:0]      c4_timestamp [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_c4
    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        c4_valid[lane]     <= 1'b0;
        c4_pixel[lane]     <= '0;
        c4_timestamp[lane] <= '0;
      end else if (!stall) begin
        c4_valid[lane]     <= event_valid[lane];
        c4_pixel[lane]     <= event_pixel[lane];
        c4_timestamp[lane] <= event_timestamp[lane];
      end
    end
  end

  // C4: TABLE ENTRY HOLD
  // The table registers whatever pixel C3 presents, and C3 holds the next event during a stall, so the
  // entry register moves on while C4 waits. The held event keeps its own entry here until the stall ends.
  logic        entry_held;
  logic [27:0] held_window [2];
  logic [27:0] c4_window [2];           // {wcode1, start1, wcode0, start0}

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (entry_held) begin
        c4_window[lane] = held_window[lane];
      end else begin
        c4_window[lane] = {table_entry[lane][29:16], table_entry[lane][13:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_held <= 1'b0;
    end else begin
      entry_held <= stall;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_held
    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        held_window[lane] <= '0;
      end else begin
        held_window[lane] <= c4_window[lane];
      end
    end
  end

  // C4: SLOT MAP
  logic [12:0] offset0 [2];
  logic [12:0] offset1 [2];
  logic [1:0]  in_window0;
  logic [1:0]  in_window1;
  logic [6:0]  slot [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      offset0[lane] = {1'b0, c4_timestamp[lane]} - {1'b0, c4_window[lane][11:0]};
      offset1[lane] = {1'b0, c4_timestamp[lane]} - {1'b0, c4_window[lane][25:14]};

      // offset < 16 * wcode, with no borrow
      in_window0[lane] = offset0[lane][12:6] == 7'd0 && offset0[lane][5:4] < c4_window[lane][13:12];
      in_window1[lane] = offset1[lane][12:6] == 7'd0 && offset1[lane][5:4] < c4_window[lane][27:26];

      if (in_window0[lane]) begin
        slot[lane] = {1'b0, offset0[lane][5:0]};
      end else if (in_window1[lane]) begin
        slot[lane] = {1'b0, offset1[lane][5:4] + c4_window[lane][13:12], offset1[lane][3:0]};
      end else begin
        slot[lane] = {1'b1, c4_timestamp[lane][11:6]};
      end
    end
  end

  // C4: BANK AND ROW
  logic [BANKS-1:0] bank_select [2];
  logic [2:0]       row [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      bank_select[lane] = '0;
      row[lane]         = '0;
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        if (c4_pixel[lane] == PIX_W'(pixel)) begin
          bank_select[lane][pixel % BANKS] = 1'b1;
          row[lane]                        = 3'(pixel / BANKS);
        end
      end
    end
  end

  // C5 REGISTERS
  logic [BANKS-1:0] c5_bank [2];
  logic [9:0]       c5_entry [2];       // {half, address}

  for (genvar lane = 0; lane < 2; lane++) begin : g_c5
    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        c5_valid[lane] <= 1'b0;
        c5_bank[lane]  <= '0;
        c5_entry[lane] <= '0;
      end else if (!stall) begin
        c5_valid[lane] <= c4_valid[lane];
        c5_bank[lane]  <= bank_select[lane];
        c5_entry[lane] <= {slot[lane][0], row[lane], slot[lane][6:1]};
      end
    end
  end

  // C6: QUEUE ROOM AND STALL
  // The bank takes a valid head in every cycle, so room is judged from the registered count less the head
  // that leaves. A queue then refuses only a pair of events, and only when it is full.
  logic [2:0]       queue_count [BANKS];
  logic [2:0]       queue_kept [BANKS];
  logic [1:0]       request [BANKS];
  logic [BANKS-1:0] room_for_one;
  logic [BANKS-1:0] room_for_two;
  logic [BANKS-1:0] bank_blocked;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request[bank][0]   = c5_valid[0] & c5_bank[0][bank];
      request[bank][1]   = c5_valid[1] & c5_bank[1][bank];
      queue_kept[bank]   = queue_count[bank] - {2'd0, queue_count[bank] != 3'd0};
      room_for_one[bank] = queue_kept[bank] < 3'(QUEUE_DEPTH);
      room_for_two[bank] = queue_kept[bank] < 3'(QUEUE_DEPTH - 1);
      bank_blocked[bank] = (|request[bank] & ~room_for_one[bank]) | (&request[bank] & ~room_for_two[bank]);
    end
  end

  assign stall = |bank_blocked;

  // C6: BANK QUEUES
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    logic [1:0] push;

    assign push = stall ? 2'b00 : request[bank];

    vh_bank_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .request    (request[bank]),
      .push       (push),
      .push_entry (c5_entry),
      .count      (queue_count[bank]),
      .head_valid (bank_event_valid[bank]),
      .head_entry ({bank_event_half[bank], bank_event_address[bank]})
    );
  end

  // CHECKS
  a_lane_gate : assert property (@(posedge clk) disable iff (!rst_n) lane_enable != '0 |-> event_valid != '0 || c4_valid != '0 || c5_valid != '0);

endmodule
