// Configuration copy in a receiver domain, loaded on a synchronized update toggle from the ring.
module vh_cdc_config #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             clk,            // receiver clock
  input  logic             rst_n,          // receiver reset, synchronized
  input  logic             scan_en,
  input  logic             ring_open,      // ring's configuration-open level, already synchronized into this domain
  input  logic             update_toggle,  // ring domain
  input  logic [WIDTH-1:0] shadow,         // ring domain, held between updates
  output logic [WIDTH-1:0] copy
);

  // TOGGLE SYNCHRONIZER
  logic toggle_synced;

  vh_sync2 u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_toggle),
    .q     (toggle_synced)
  );

  // RECEIVER FLOPS
  // ring_open is the ring's configuration-open level, low from a ring reset's assertion to the first ring
  // edge after its release, on which the shadow takes its defaults. The shadow keeps its value until then,
  // so a load of an update already on its way takes the update or is blocked, and never sees the defaults
  // arrive. The toggle takes two more flops than ring_open, so loads are blocked before the toggle change
  // that the reset causes arrives. Loads resume as soon as ring_open is seen high: the load comes at least
  // two receiver edges after ring_open was first sampled high, when the shadow's defaults have settled, and
  // the toggle of an update made on that ring edge arrives two edges after the unblock, so that update is
  // not absorbed even when ring_open's route or synchronizer is one edge slower than the toggle's.
  logic toggle_delay1;
  logic toggle_delay2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_delay1 <= 1'b0;
      toggle_delay2 <= 1'b0;
    end else begin
      toggle_delay1 <= toggle_synced;
      toggle_delay2 <= toggle_delay1;
    end
  end

  // COPY LOAD
  logic loads_blocked;
  logic toggle_seen;
  logic reload;                 // one load owed since the receiver's own reset

  assign loads_blocked = !ring_open;

  logic copy_load;

  assign copy_load = !loads_blocked && (reload || toggle_seen != toggle_delay2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      reload      <= 1'b1;
    end else if (loads_blocked) begin
      toggle_seen <= toggle_delay2;
    end else if (copy_load) begin
      toggle_seen <= toggle_delay2;
      reload      <= 1'b0;
    end
  end

  // COPY
  // A wide copy has a clock gate, open for a load and until the first load after reset. The hold mux stays,
  // and the open gate lets a simulation in two states see the copy's reset value.
  if (WIDTH >= 8) begin : g_gated
    logic copy_enable;
    logic copy_clk;

    assign copy_enable = copy_load | reload;

    vh_clock_gate u_gate (
      .clk     (clk),
      .enable  (copy_enable),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= DEFAULT;
      end else if (copy_load) begin
        copy <= shadow;
      end
    end

    a_copy_gate : assert property (@(posedge clk) disable iff (!rst_n) copy_enable |-> copy_load || reload);
  end else begin : g_held
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= DEFAULT;
      end else if (copy_load) begin
        copy <= shadow;
      end
    end
  end

endmodule
