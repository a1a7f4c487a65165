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
# The SRAM clock lead window serves the read path at 7.5 ns, and the tree stage aims above its middle
# because the routed lead comes out lower than the placement estimate.
SRAM_COUNT := 8
SRAM_LEAD_MIN := 0.35
SRAM_LEAD_MAX := 0.45
SRAM_LEAD_AIM := 0.44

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
# release 4.0
RELEASE_ABSTRACT := doc/abstracts/vaduz_hist_release11.lef
BASE_LAYERS_TABLE := doc/masks/release40_base_layers.tsv
OWN_CHECKS_EXTRA := check-faults lockstep lockstep-faults assertion-faults spare-eco-faults eco-slack-faults power-breakdown \
                    power-phases power-faults
SIGNOFF_VIEWS := handoff abstract base-layers
PIN_TABLE := doc/pins.rst
POWER_SOURCES := signoff/power_sources.toml
LATENCY_PERIODS := 8.333 7.5
