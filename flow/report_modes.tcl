source flow/one_corner.tcl
set parasitics [load_parasitics]

if {[llength $modes] != 1} { error "a session reports one mode, not $modes" }
set mode [lindex $modes 0]
set scene ${mode}_$corner
set_mode $mode
set_scene $scene

# The port budgets take the mean clock arrival when the constraints are read, so they are read again once
# the parasitics are in. Otherwise the budgets count from arrivals without wires.
read_sdc -mode $mode $sdc_dir/vaduz_hist_$mode.sdc

set clocks {core_clk lane_a_clk lane_b_clk ring_clk}
set reset_ports [get_ports {core_rst_n lane_a_rst_n lane_b_rst_n ring_rst_n}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers without parasitics, and those of them that drive a load, which a SPEF from another layout leaves.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unannotated_loaded {}
foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend unannotated_loaded $name
    }
}

proc ns {seconds} { expr {$seconds * 1e9} }

# Worst path to each endpoint among those that the filter keeps, as endpoint -> {slack bounded edge role}.
# A bounded path is a set_max_delay end, and the edge is the capture edge in ns.
proc endpoint_paths {delay args} {
    global scene
    set result {}
    foreach end [find_timing_paths {*}$args -path_delay $delay -scenes $scene \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [ns [$end slack]]
        if {[dict exists $result $pin] && [lindex [dict get $result $pin] 0] <= $slack} continue
        set edge -
        if {![$end is_path_delay] && ![catch {$end target_clk_time} time]} {
            set edge [format %.4f [ns $time]]
        }
        dict set result $pin [list $slack [$end is_path_delay] $edge [$end check_role]]
    }
    return $result
}

proc merge_paths {args} {
    set result {}
    foreach paths $args {
        dict for {pin entry} $paths {
            if {[dict exists $result $pin] && [lindex [dict get $result $pin] 0] <= [lindex $entry 0]} continue
            dict set result $pin $entry
        }
    }
    return $result
}

proc count_bounded {paths flag} {
    set count 0
    dict for {pin entry} $paths {
        if {[lindex $entry 1] == $flag} { incr count }
    }
    return $count
}

# WNS, TNS, violating and timed endpoints of one side of a row, or none where it has no path.
proc side_figures {paths} {
    if {![dict size $paths]} { return {none none none none} }
    set worst inf
    set total 0.0
    set violators 0
    dict for {pin entry} $paths {
        set slack [lindex $entry 0]
        if {$slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr violators
        }
    }
    return [list [format %.3f $worst] [format %.3f $total] $violators [dict size $paths]]
}

set report [open $env(REPORT) w]
puts $report "Timing by path group, $mode mode, $corner corner"
puts $report "database: $env(DB)"
puts $report "parasitics: $parasitics"
puts $report "libraries: [join [library_names] {, }]"
puts $report [string trimright "annotation: $unannotated unannotated drivers, [llength $unannotated_loaded] with loads\
    [join [lrange $unannotated_loaded 0 2] { }]"]
puts $report "timer: recovery_removal_checks $::sta_recovery_removal_checks_enabled preset_clear_arcs\
    $::sta_preset_clear_arcs_enabled crpr $::sta_crpr_enabled"
puts $report ""
puts $report "Slacks are in ns. A clock's row holds the paths launched and captured by that clock, ports included."
puts $report "Crossings, reset pins and the functional scan ports hold their bounded paths."

# PATHS BY ROW
set rows {}
set same_clock {}
foreach clock $clocks {
    set setup [endpoint_paths max -from [get_clocks $clock] -to [get_clocks $clock]]
    set hold [endpoint_paths min -from [get_clocks $clock] -to [get_clocks $clock]]
    dict set rows $clock [list $setup $hold]
    dict set same_clock $clock [list $setup $hold]
}

set crossing_pairs {}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        dict set crossing_pairs "$launch $capture" [list \
            [endpoint_paths max -from [get_clocks $launch] -to [get_clocks $capture]] \
            [endpoint_paths min -from [get_clocks $launch] -to [get_clocks $capture]]]
    }
}
set crossing_setup [merge_paths {*}[lmap {pair sides} $crossing_pairs { lindex $sides 0 }]]
set crossing_hold [merge_paths {*}[lmap {pair sides} $crossing_pairs { lindex $sides 1 }]]
dict set rows crossings [list $crossing_setup $crossing_hold]

set reset_setup [endpoint_paths max -from $reset_ports]
set reset_hold [endpoint_paths min -from $reset_ports]
dict set rows reset_pins [list $reset_setup $reset_hold]

# The scan ports are clocked in shift, where their paths belong to the clock rows.
set scan_in_setup [endpoint_paths max -from $scan_inputs]
set scan_out_setup [endpoint_paths max -to $scan_outputs]
set scan_in_hold [endpoint_paths min -from $scan_inputs]
set scan_out_hold [endpoint_paths min -to $scan_outputs]
if {$mode eq "func"} {
    dict set rows scan_ports [list [merge_paths $scan_in_setup $scan_out_setup] [merge_paths $scan_in_hold $scan_out_hold]]
} else {
    dict set rows scan_ports {{} {}}
}

set all_setup [endpoint_paths max]
set all_hold [endpoint_paths min]

puts $report ""
puts $report [format "%-12s %9s %10s %6s %6s %9s %10s %6s %6s" group setup_wns setup_tns viol ends hold_wns hold_tns viol ends]
dict for {row sides} $rows {
    puts $report [format "%-12s %9s %10s %6s %6s %9s %10s %6s %6s" $row \
        {*}[side_figures [lindex $sides 0]] {*}[side_figures [lindex $sides 1]]]
}
puts $report [format "%-12s %9s %10s %6s %6s %9s %10s %6s %6s" all \
    {*}[side_figures $all_setup] {*}[side_figures $all_hold]]

# ENDPOINTS IN NO ROW
set classified {}
dict for {row sides} $rows {
    foreach side $sides {
        foreach pin [dict keys $side] { dict set classified $pin 1 }
    }
}
set unclassified {}
foreach pin [concat [dict keys $all_setup] [dict keys $all_hold]] {
    if {![dict exists $classified $pin]} { dict set unclassified $pin 1 }
}
set timed [dict size [merge_paths $all_setup $all_hold]]
puts $report ""
puts $report "coverage timed $timed classified [dict size $classified] unclassified [dict size $unclassified]"
foreach pin [lrange [dict keys $unclassified] 0 19] {
    puts $report "unclassified $pin"
}

# SAME-CLOCK PATHS AT THE PERIOD
# Setup must be checked against the next edge and hold against the launching one, with no bound, and
# every endpoint must have both checks.
puts $report ""
foreach clock $clocks {
    lassign [dict get $same_clock $clock] setup hold
    set period [get_property [get_clocks $clock] period]
    set off_period 0
    set recovery {}
    set removal {}
    dict for {pin entry} $setup {
        lassign $entry slack bounded edge role
        if {!$bounded && ($edge eq "-" || abs($edge - $period) > 0.0005)} { incr off_period }
        if {$role eq "recovery"} { lappend recovery $slack }
    }
    dict for {pin entry} $hold {
        lassign $entry slack bounded edge role
        if {!$bounded && ($edge eq "-" || abs($edge) > 0.0005)} { incr off_period }
        if {$role eq "removal"} { lappend removal $slack }
    }
    set async_checks {}
    foreach slacks [list $recovery $removal] {
        lappend async_checks [llength $slacks] \
            [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    set setup_only [llength [lmap pin [dict keys $setup] { if {[dict exists $hold $pin]} continue; set pin }]]
    set hold_only [llength [lmap pin [dict keys $hold] { if {[dict exists $setup $pin]} continue; set pin }]]
    puts $report [format "same_clock %s period %.3f setup_ends %d hold_ends %d bounded %d off_period %d setup_only %d\
        hold_only %d recovery %d worst %s removal %d worst %s" $clock $period [dict size $setup] [dict size $hold] \
        [expr {[count_bounded $setup 1] + [count_bounded $hold 1]}] $off_period $setup_only $hold_only {*}$async_checks]
}

# RESET PINS
# A register reset through a synchronizer needs recovery and removal checks against its own clock. Pins
# reached only from a reset port are bounded, which is right for the synchronizers themselves and for
# every register in shift, where the pins bypass the synchronizers.
set clocked_recovery {}
set clocked_removal {}
foreach clock $clocks {
    lassign [dict get $same_clock $clock] setup hold
    dict for {pin entry} $setup {
        if {[lindex $entry 3] eq "recovery" && ![lindex $entry 1]} { dict set clocked_recovery $pin 1 }
    }
    dict for {pin entry} $hold {
        if {[lindex $entry 3] eq "removal" && ![lindex $entry 1]} { dict set clocked_removal $pin 1 }
    }
}
# A spare flop's reset pin sits on its cluster's tie-high cell and has no path to check.
proc tied_pin {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} { return 1 }
    }
    return 0
}

set reset_pins [lmap pin [all_registers -async_pins] { get_full_name $pin }]
set counts [dict create clocked 0 port_bounded 0 tied 0 not_at_period 0]
set port_bounded {}
set not_at_period {}
foreach pin $reset_pins {
    if {[tied_pin $pin]} {
        dict incr counts tied
    } elseif {[dict exists $clocked_recovery $pin] && [dict exists $clocked_removal $pin]} {
        dict incr counts clocked
    } elseif {![dict exists $clocked_recovery $pin] && ![dict exists $clocked_removal $pin]
              && [dict exists $reset_setup $pin] && [lindex [dict get $reset_setup $pin] 1]} {
        dict incr counts port_bounded
        lappend port_bounded $pin
    } else {
        dict incr counts not_at_period
        lappend not_at_period $pin
    }
}
puts $report ""
puts $report "reset_pins total [llength $reset_pins] clocked [dict get $counts clocked] port_bounded\
    [dict get $counts port_bounded] tied [dict get $counts tied] not_at_period [dict get $counts not_at_period]"
if {[llength $port_bounded] <= 64} {
    foreach pin $port_bounded { puts $report "port_bounded $pin" }
}
foreach pin [lrange $not_at_period 0 19] {
    puts $report "not_at_period $pin"
}

# EXCEPTIONS
# A bound covers the endpoints of the paths that it times. A false hold path covers the endpoints that
# the same paths reach, and no hold path may be left under it.
proc exception_line {kind from to setup hold} {
    set bounded [count_bounded $setup 1]
    if {$kind eq "max_delay"} {
        return [format "exception max_delay %s %s ends %s unbounded %d" $from $to \
            [expr {$bounded ? $bounded : "none"}] [count_bounded $setup 0]]
    }
    return [format "exception false_hold %s %s ends %s hold_left %d" $from $to \
        [expr {$bounded ? $bounded : "none"}] [dict size $hold]]
}

set excepted_setup {}
set excepted_hold {}
puts $report ""
foreach {from to setup hold} [list scan_in - $scan_in_setup {} - scan_out $scan_out_setup {}] {
    puts $report [exception_line max_delay $from $to $setup $hold]
    dict for {pin entry} $setup { if {[lindex $entry 1]} { dict set excepted_setup $pin 1 } }
}
puts $report [exception_line max_delay reset_pins - $reset_setup $reset_hold]
puts $report [exception_line false_hold reset_pins - $reset_setup $reset_hold]
dict for {pin entry} $reset_setup {
    if {[lindex $entry 1]} {
        dict set excepted_setup $pin 1
        dict set excepted_hold $pin 1
    }
}
dict for {pair sides} $crossing_pairs {
    lassign $sides setup hold
    puts $report [exception_line max_delay {*}$pair $setup $hold]
    puts $report [exception_line false_hold {*}$pair $setup $hold]
    dict for {pin entry} $setup {
        if {[lindex $entry 1]} {
            dict set excepted_setup $pin 1
            dict set excepted_hold $pin 1
        }
    }
}
puts $report "tally setup_excepted [dict size $excepted_setup] hold_excepted [dict size $excepted_hold] timed $timed"

# WORST PATHS
# Stages are a cell's arc with the wire it drives, and the startpoint's stage counts from its clock pin.
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return - }
    return [get_name $clock]
}

proc path_excerpt {report side delay} {
    global scene
    set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts $report "worst $side none"
        return
    }
    set end [lindex $ends 0]
    set start_pin [get_property $end startpoint]
    set start [get_full_name $start_pin]
    set launch_clock [clock_name [get_property $end startpoint_clock]]
    set capture_clock [clock_name [get_property $end endpoint_clock]]

    # A port launches at its own arrival, a register or macro at its clock pin, which follows the
    # startpoint on the path.
    set launch -
    set points [get_property $end points]
    if {[llength [get_ports -quiet $start]]} {
        set launch [format %.3f [get_property [lindex $points 0] arrival]]
    } elseif {$launch_clock ne "-"} {
        set pins [[$end path] pins]
        set clock_pin [lindex $pins [expr {[lsearch -exact [lmap pin $pins { get_full_name $pin }] $start] + 1}]]
        if {$clock_pin ne "" && [$clock_pin instance] eq [$start_pin instance]} {
            set times [clock_edge_arrival $clock_pin $scene $launch_clock]
            if {[llength $times]} {
                set launch [format %.3f [expr {$delay eq "max" ? [lindex $times 1] : [lindex $times 0]}]]
            }
        }
    }
    set capture_edge -
    set capture -
    if {![$end is_path_delay] && ![catch {$end target_clk_time} time]} {
        set capture_edge [format %.3f [ns $time]]
        set capture [format %.3f [ns [$end target_clk_arrival]]]
    }

    puts $report [format "worst %s slack %.3f group %s role %s bounded %d" $side [ns [$end slack]] \
        [$end path_group_name] [$end check_role] [$end is_path_delay]]
    puts $report "start $start clock $launch_clock launch_arrival $launch"
    puts $report "end [get_full_name [get_property $end endpoint]] clock $capture_clock capture_edge $capture_edge capture_arrival $capture"
    puts $report [format "data arrival %.3f required %.3f" [ns [$end data_arrival_time]] [ns [$end data_required_time]]]

    set stages {}
    set previous [expr {$launch eq "-" ? 0.0 : $launch}]
    for {set i 0} {$i < [llength $points]} {incr i} {
        set pin [get_property [lindex $points $i] pin]
        set arrival [get_property [lindex $points $i] arrival]
        if {$i > 0 && [get_property $pin direction] ne "output"} {
            set previous $arrival
            continue
        }
        set wire 0.0
        if {$i + 1 < [llength $points]} {
            set wire [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] - $arrival}]
        }
        if {[catch {$pin instance} instance] || $instance eq "NULL" || [get_full_name $instance] eq ""} {
            set name "port [get_full_name $pin]"
            set cell port
        } else {
            set name [get_full_name $instance]
            set cell [get_property $instance ref_name]
        }
        lappend stages [list [expr {$arrival - $previous + $wire}] $name $cell]
        set previous $arrival
    }
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
        lassign $stage stage_delay name cell
        puts $report [format "stage %.3f %s %s" [expr {max(0.0, $stage_delay)}] $name $cell]
    }
}

puts $report ""
path_excerpt $report setup max
puts $report ""
path_excerpt $report hold min

# RESET CLEAR ARCS
# The timer leaves the clear-to-output arcs of registers out by default. With them on, a reset port's
# bound reaches through the synchronizers into every register, and the clocked release times through the
# clear arcs of the registers it resets. Both are shown for the record, and the setting is then restored.
set reset_names {}
foreach pin $reset_pins { dict set reset_names $pin 1 }
set clear_arcs $::sta_preset_clear_arcs_enabled
set ::sta_preset_clear_arcs_enabled 1
set clear_reset [endpoint_paths max -from $reset_ports]
set worst {}
foreach clock $clocks {
    foreach end [find_timing_paths -path_delay max -scenes $scene -from [get_clocks $clock] -to [get_clocks $clock] \
                     -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        set slack [ns [$end slack]]
        if {[llength $worst] && [lindex $worst 0] <= $slack} continue
        set through -
        foreach pin [lreverse [[$end path] pins]] {
            if {[dict exists $reset_names [get_full_name $pin]]} {
                set through [get_full_name $pin]
                break
            }
        }
        set worst [list $slack $clock [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]] $through]
    }
}
set ::sta_preset_clear_arcs_enabled $clear_arcs
puts $report ""
puts $report [format "clear_arcs reset_bounded_ends %d worst_same_clock %.3f %s" [count_bounded $clear_reset 1] \
    [lindex $worst 0] [lindex $worst 1]]
puts $report "clear_arcs_path start [lindex $worst 2] end [lindex $worst 3] through [lindex $worst 4]"

puts $report ""
puts $report "end of report"
close $report
puts "timing by mode report written to $env(REPORT)"
