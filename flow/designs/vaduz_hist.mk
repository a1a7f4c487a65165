# 64-PIXEL BLOCK
# One layout, signed off as vaduz_hist at 120 MHz and as vaduz_hist_133 at 133 MHz, and built against the
# faster grade's core period.
DESIGN_TOP := vaduz_hist
BUILD_DIR := build
FLOW_CORE_PERIOD_NS := 7.5
SIGNOFF_LEVELS := vaduz_hist vaduz_hist_133
GRADES := vaduz_hist:8.333 vaduz_hist_133:7.5

# SIZE
# Pixels, scan chains in all and chains on core_clk
PIXELS := 64
SCAN_CHAINS := 10
CORE_CHAINS := 7

# THREADS
# Pinned for every stage and sign-off run of this design
DESIGN_THREADS := 8

# OUTLINE
# Whole sites and rows of the core, fixed at RTL freeze
CORE_SITES := 5062
CORE_ROWS := 396

# MACROS AND CLOCK TREE
# The SRAM clock lead window serves the read path at 7.5 ns. With the readout's gated trees the register
# tree came out about 0.04 ns faster at the banks than at the register mean, and the read path fell under
# +0.25 ns at 7.5 ns even with the lead at the window's top. Each bank's U stage therefore takes its clock
# one buf_2 later, and the lead aims lower in the window, because the U stage then sets the latest register
# arrival and the core skew counts the SRAM pins. Below 0.40 ns the chain needs a third buffer, which
# sign-off has read 0.03 ns further under the estimate, out of the window.
SRAM_COUNT := 8
SRAM_LEAD_MIN := 0.35
SRAM_LEAD_MAX := 0.45
SRAM_LEAD_AIM := 0.40
READ_CAPTURE_DELAY_CELL := sg13g2_buf_2

# SPARE CELLS
# The committed table of the placement stage's spare clusters
SPARE_TABLE := doc/spare_clusters.csv
SPARE_LATTICE_RADIUS := 178.0

# NAMES
# No wrapper: hierarchical names in the netlist start at the design's own top
WRAPPER_RTL :=
HIER_PREFIX :=

# SIGN-OFF
# Own checks beyond make checks, the views, the abstract against release 1.1's and the base layers of
# release 7.3
RELEASE_ABSTRACT := doc/abstracts/vaduz_hist_release11.lef
BASE_LAYERS_TABLE := doc/masks/release74_base_layers.tsv
OWN_CHECKS_EXTRA := check-faults lockstep lockstep-faults assertion-faults spare-eco-faults eco-slack-faults eco-leaf-faults \
                    power-breakdown power-phases power-faults
SIGNOFF_VIEWS := handoff abstract base-layers
PIN_TABLE := doc/pins.rst
POWER_SOURCES := signoff/power_sources.toml
LATENCY_PERIODS := 8.333 7.5

# POWER LIMITS
# Level:binning:readout:whole in mW, the windows of power-phases and sign-off's figure of the whole workload
POWER_LIMITS := vaduz_hist:22.5:16.0:15.54 vaduz_hist_133:22.8:17.2:16.69

# ASSERTION FAULTS
# Cases of patch:run:file:assertion: the window hold taken a cycle late, a bank's first gate stuck open, the
# decision gate closed while stage 5 holds a pixel, port A of a bank enabled while idle (mutant 1, which
# sign-off's mutant runs cannot see, because they ignore assertions), and a pair let onto three kept
# entries, so that a queue holds five. Each of the readout's four gates on readout_active, its window gate and
# its bin gate held open changes only power, and its assertion fails in the first idle cycle after reset. A status
# source's answer-hold gate held open lets its count wrap, and its assertion fails when the count first
# reaches zero.
ASSERTION_FAULTS := hold_taken_late.patch:windows:rtl/vh_readout.sv:hold_taken \
                    gate_stuck_open.patch:workload:rtl/vh_bank.sv:a_d_gate \
                    decision_gate_early_close.patch:workload:rtl/vh_readout.sv:a_decision_gate \
                    port_a_stuck_open.patch:workload:rtl/vh_bank.sv:a_port_a_idle \
                    queue_holds_five.patch:conflicts:tb/vh_bench_bind.sv:a_queue_bound \
                    issue_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_issue_gate \
                    spine_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_spine_gate \
                    sort_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_sort_gate \
                    peak_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_peak_gate \
                    window_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_window_gate \
                    bin_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_bin_gate \
                    hold_gate_stuck_open.patch:workload:rtl/vh_cdc_status.sv:a_hold_gate
