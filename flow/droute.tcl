source flow/corners.tcl
read_db $env(FLOW_DIR)/7_groute.odb
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform/setRC.tcl
source $env(ROUTE_HOOK)
source flow/route_layers.tcl

# DETAILED ROUTE
detailed_route -output_drc $env(FLOW_DIR)/reports/droute_drc.rpt -verbose 1
write_db $env(FLOW_DIR)/8_droute.odb

# FILL
# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b) in the kit's rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTED CHECKS
check_antennas -report_file $env(FLOW_DIR)/reports/droute_antennas.rpt
set violations [detailed_route -check_only]
puts "router violations after fill: $violations"

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $env(FLOW_DIR)/9_final.odb
write_def $env(FLOW_DIR)/9_final.def
write_verilog $env(FLOW_DIR)/9_final.v
