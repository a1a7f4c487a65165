# Vaduz-HIST 80-pixel derivative: the specification's limits with ten banks.
kind = "block"
kit = "ihp-sg13g2"
cells = 70000                  # ceiling: twice the estimated 35,000 routed cells at 80 pixels

[limits]
ir_drop_pct = 3.0              # static drop on each supply net

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the SoC
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0             # bound on every clock-domain crossing and asynchronous input

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333              # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane_a_clk", "lane_b_clk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz, forwarded by the TDC array
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0               # 25 MHz register ring
uncertainty_ns = [0.05, 1.0]

# SCAN SHIFT AND CAPTURE MODE CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane_a_clk", "lane_b_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# FUNCTIONAL MODE PORTS
[[timing.port]]
name = ["lane_a_data*", "lane_b_data*"]
modes = ["func"]
input_ns = [1.75, 8.25]        # center-aligned SDR: valid 1.75 ns either side of the forwarded edge
against = "pin"

[[timing.port]]
name = ["m_axis_*", "readout_busy"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# SCAN SHIFT AND CAPTURE MODE PORTS
[[timing.port]]
name = ["lane_a_data*", "lane_b_data*"]
modes = ["shift", "capture"]
input_ns = [1.75, 8.25]        # the same window in every mode: the TDC's, or the tester's in capture
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT AND READOUT
[[goal]]
figure = "bench_lane_rate_pct"   # sustained workload: events binned per event offered, worse lane
min = 100.0

[[goal]]
figure = "readout_cycles_per_pixel"
value = "bench_readout_cycles / bench_pixels"
max = 65.6                       # 5,248 cycles for 80 pixels

# POWER
[[goal]]
figure = "power_mw"              # on the workload run's activity, the same budget as the 64-pixel block
max = 28.5

# OUTLINE
[[goal]]
figure = "die_area_um2"          # fixed at the derivative's RTL freeze: 2,739.84 x 1,712.34 um, 1.6:1, 52% utilization
min = 4691530.0
max = 4691550.0
