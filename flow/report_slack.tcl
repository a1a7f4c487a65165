source flow/corners.tcl
read_db $env(FLOW_DIR)/$env(STAGE).odb
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform/setRC.tcl

# PARASITICS
# Placed stages are estimated from placement, globally routed ones from their routes. A routed design is
# extracted with the platform's rules, at the corner of the session.
switch $env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $env(FLOW_DIR)/$env(STAGE)_[join $corners _].spef
        read_spef $env(FLOW_DIR)/$env(STAGE)_[join $corners _].spef
    }
}

set report [open $env(REPORT) w]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        puts $report [format "scene %-11s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
}

# SCAN ENABLE IN CAPTURE
# The capture figure above is mostly set by scan paths, so the paths from scan_en get a line of their own.
if {"capture" in $modes} {
    foreach corner $corners {
        set slack {}
        foreach path [find_timing_paths -scenes capture_$corner -path_delay max -from [get_ports scan_en]] {
            set slack [get_property $path slack]
        }
        if {$slack eq ""} { error "no timed path from scan_en at the $corner corner" }
        puts $report [format "scene capture_%s from scan_en: setup WNS %7.3f ns" $corner $slack]
    }
}
close $report

# PATHS
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        report_checks -scenes $scene -path_delay max -group_path_count 1 -format end >> $env(REPORT)
        report_checks -scenes $scene -path_delay min -group_path_count 1 -format end >> $env(REPORT)
        report_checks -scenes $scene -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $env(REPORT)
        report_checks -scenes $scene -path_delay min -group_path_count 2 -digits 3 >> $env(REPORT)
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $env(REPORT)

# CAPTURE SETUP FLOOR
# The routed stage must leave capture the margin that sign-off's slower extraction takes away.
if {[info exists env(CAPTURE_SETUP_FLOOR)] && "capture" in $modes} {
    foreach corner $corners {
        if {$corner ni $env(CAPTURE_FLOOR_CORNERS)} continue
        set slack [sta::worst_slack -max -scene capture_$corner]
        set verdict [expr {$slack >= $env(CAPTURE_SETUP_FLOOR) ? "PASS" : "FAIL"}]
        set line [format "%s capture setup at the %s corner: WNS %.3f ns, floor %.3f ns" $verdict $corner $slack $env(CAPTURE_SETUP_FLOOR)]
        set stream [open $env(REPORT) a]
        puts $stream $line
        close $stream
        puts $line
        if {$verdict eq "FAIL"} { error $line }
    }
}
