# 80-PIXEL DERIVATIVE
# The same design at 80 pixels behind its own top, signed off at 120 MHz alone.
DESIGN_TOP := vaduz_hist_80
BUILD_DIR := build/vaduz_hist_80
FLOW_CORE_PERIOD_NS := 8.333
SIGNOFF_LEVELS := vaduz_hist_80
GRADES := vaduz_hist_80:8.333

# SIZE
# Pixels, scan chains in all and chains on core_clk
PIXELS := 80
SCAN_CHAINS := 12
CORE_CHAINS := 9

# THREADS
# Pinned for every stage and sign-off run of this design, one less than the 64-pixel block's, so that
# both layouts run side by side on 15 cores
DESIGN_THREADS := 7

# OUTLINE
# Fixed at the derivative's RTL freeze: the routed cells of run pass80 (819,067 um2) and the ten macros
# (1,506,501 um2) fill the nearest to 52% of this core that whole sites and rows give in a 1.6:1 die
CORE_SITES := 5604
CORE_ROWS := 439

# MACROS AND CLOCK TREE
# At 120 MHz alone the SRAM read has room, so the lead stays low to keep the core skew, which counts the
# SRAM pins, inside its limit over the larger die.
SRAM_COUNT := 10
SRAM_LEAD_MIN := 0.2
SRAM_LEAD_MAX := 0.35
SRAM_LEAD_AIM := 0.30
READ_CAPTURE_DELAY_CELL :=

# SPARE CELLS
# The committed table of the placement stage's spare clusters
SPARE_TABLE := doc/spare_clusters_80.csv
SPARE_LATTICE_RADIUS := 170.0

# NAMES
# The wrapper, which the bench adds to the block's sources, and its instance of the 64-pixel top module,
# which heads every hierarchical name
WRAPPER_RTL := rtl/vaduz_hist_80.sv
HIER_PREFIX := u_core.

# SIGN-OFF
# Own checks beyond make checks. The faults of checks that read no layout are seen on the 64-pixel block,
# apart from the assertion faults, which have cases of this size. The power faults follow power-phases,
# whose activity they take. The views with their read-back faults, the abstract against release 5.0's and
# the base layers of release 7.3.
OWN_CHECKS_EXTRA := spine-faults assertion-faults power-breakdown power-phases power-faults
SIGNOFF_VIEWS := handoff abstract base-layers
RELEASE_ABSTRACT := doc/abstracts/vaduz_hist_80_release50.lef
BASE_LAYERS_TABLE := doc/masks/vaduz_hist_80_release74_base_layers.tsv
PIN_TABLE := doc/pins_80.rst
POWER_SOURCES := signoff/power_sources_80.toml
LATENCY_PERIODS := 8.333

# POWER LIMITS
# Level:binning:readout:whole in mW, the windows of power-phases and sign-off's figure of the whole workload
POWER_LIMITS := vaduz_hist_80:23.0:16.4:16.04

# ASSERTION FAULTS
# Cases of patch:run:file:assertion at this size: a pair let onto three kept entries, so that a queue holds
# five, port A of a bank enabled while idle (mutant 109), the window table's port A gate held open (mutant
# 16), each of the readout's four gates on readout_active held open, its window gate and its bin gate held open, and a status
# source's answer-hold gate held open. Only power shows all but the first and the last, whose count wraps.
ASSERTION_FAULTS := queue_holds_five.patch:conflicts:tb/vh_bench_bind.sv:a_queue_bound \
                    port_a_stuck_open.patch:workload:rtl/vh_bank.sv:a_port_a_idle \
                    table_gate_stuck_open.patch:workload:tb/vh_bench_bind.sv:a_read_a_gate \
                    issue_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_issue_gate \
                    spine_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_spine_gate \
                    sort_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_sort_gate \
                    peak_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_peak_gate \
                    window_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_window_gate \
                    bin_gate_stuck_open.patch:workload:rtl/vh_readout.sv:a_bin_gate \
                    hold_gate_stuck_open.patch:workload:rtl/vh_cdc_status.sv:a_hold_gate
