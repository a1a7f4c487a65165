source flow/one_corner.tcl
set parasitics [load_parasitics]

# SETUP ENDPOINTS UNDER THE THRESHOLD
# One line for each endpoint in func mode whose worst setup slack is under SLACK_MAX, with its worst
# path's startpoint and the endpoint cell's place in um.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scene func_$corner
set paths [find_timing_paths -scenes $scene -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $env(SLACK_MAX) -sort_by_slack]

set report [open $env(REPORT) w]
puts $report "# setup endpoints under $env(SLACK_MAX) ns, scene $scene, core period [get_property [get_clocks core_clk] period] ns"
puts $report "# database: $env(DB)"
puts $report "# parasitics: $parasitics"
puts $report "slack_ns\tendpoint\tstartpoint\tx_um\ty_um"
foreach path $paths {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set x {}
    set y {}
    if {[get_property $end_pin is_port]} {
        set end_name [get_full_name $end_pin]
    } else {
        set end_name [get_full_name $end_pin]
        set inst [$block findInst [get_full_name [$end_pin instance]]]
        lassign [$inst getLocation] x y
        set x [format %.1f [expr {$x / double($dbu)}]]
        set y [format %.1f [expr {$y / double($dbu)}]]
    }
    set start_name [expr {[get_property $start_pin is_port] ? [get_full_name $start_pin] : [get_full_name [$start_pin instance]]}]
    puts $report [format "%.4f\t%s\t%s\t%s\t%s" [get_property $path slack] $end_name $start_name $x $y]
}
puts $report "# end, [llength $paths] endpoints"
close $report
