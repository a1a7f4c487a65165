source flow/corners.tcl
read_db $env(FLOW_DIR)/6_cts.odb
set ::clock_tree_built 1
read_constraints
sram_hold_target
scan_enable_repair_bound
define_scenes
source $platform/setRC.tcl
source $env(ROUTE_HOOK)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_* sg13g2_dfrbpq_*
              sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd*}

source flow/route_layers.tcl

# GLOBAL ROUTE
# Congestion is accepted here only so that the report and the database are written. The stage fails
# below if any overflow is left.
set congestion_report $env(FLOW_DIR)/reports/groute_congestion.rpt
# The router writes the report only when routes overflow, so an old one must not stand in for it.
file delete -force $congestion_report
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# SLEWS AND TIMING REPAIR
# Slews keep a margin on the global routes, because sign-off's extraction has read a routed net 4% slower
# than the flow, and a 380 um net that placement had left just under the slow library's 2.507 ns came out
# over it. Doing it here leaves the placement and the clock tree as they were.
# Setup is repaired only where the routes miss, since the tree stage already repaired it with margin. Hold
# keeps 0.13 ns, because the detailed routes have read hold about 0.02 ns below these estimates and
# sign-off another 0.03 ns below the flow, against the release's +0.07 ns.
set hold_margin 0.13
global_route -start_incremental
repair_design -slew_margin 20
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < 0.0 || $hold_slack < $hold_margin} {
    if {$setup_slack < 0.0} {
        repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
    }
    if {$hold_slack < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
}
detailed_placement
# The overflow check below judges these routes, not the first ones. The router would otherwise write the
# first routes' markers into the report again.
file delete -force $congestion_report
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

# The incremental route spreads overflow only in a few passes around it, and the hold buffers can leave an
# edge or two over. A full route of the repaired placement then gets the first route's iterations.
if {[file exists $congestion_report]} {
    file delete -force $congestion_report
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -congestion_iterations 100 -allow_congestion -verbose \
        -congestion_report_file $congestion_report
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# Diodes go on the nets that break the ratio on their global routes, with a margin for the detours that
# the detailed router adds.
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose
global_connect

write_db $env(FLOW_DIR)/7_groute.odb
write_guides $env(FLOW_DIR)/7_groute.guide

# OVERFLOW
set overflow 0
if {[file exists $congestion_report]} {
    set stream [open $congestion_report]
    set overflow [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
puts "global route overflow: $overflow congested gcell groups"
if {$overflow > 0} {
    error "global route left $overflow congested gcell groups, see $congestion_report"
}
