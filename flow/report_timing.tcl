source flow/libraries.tcl
read_db $env(FLOW_DIR)/$env(STAGE).odb
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $env(REPORT)

# SUMMARY
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set total_setup [sta::total_negative_slack -max]
set total_hold [sta::total_negative_slack -min]
set summary [open $report w]
puts $summary [format "mode %s  setup WNS %.3f ns TNS %.3f ns  hold WNS %.3f ns TNS %.3f ns" \
    $env(MODE) $worst_setup $total_setup $worst_hold $total_hold]
if {$env(MODE) eq "capture"} {
    set slack {}
    foreach path [find_timing_paths -path_delay max -from [get_ports scan_en]] {
        set slack [get_property $path slack]
    }
    if {$slack eq ""} { error "no timed path from scan_en" }
    puts $summary [format "mode capture from scan_en: setup WNS %.3f ns" $slack]
}
close $summary

# PATHS
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
