source flow/one_corner.tcl
set parasitics [load_parasitics]

proc ns {seconds} { expr {$seconds * 1e9} }

# Setup or hold check from the port to the flop, as a list of slack, library margin, clock
# reconvergence credit, capture clock arrival and required time, in ns.
proc capture_check {port data scene delay} {
    set ends [find_timing_paths -from $port -to $data -path_delay $delay -scene $scene]
    if {[llength $ends] != 1} { error "[get_full_name $port]: [llength $ends] $delay paths to [get_full_name $data]" }
    set end [lindex $ends 0]
    return [list [ns [$end slack]] [ns [$end margin]] [ns [$end check_crpr]] [ns [$end target_clk_arrival]] \
                 [ns [$end data_required_time]]]
}

set report [open $env(REPORT) w]
puts $report "Lane capture at the $corner corner"
puts $report "database: $env(DB)"
puts $report "parasitics: $parasitics"
puts $report "libraries: [join [library_names] {, }]"
puts $report ""
puts $report "Delays are in ns and start at the pins, after the SoC's driver. The point is pin-to-D less pin-to-CK,"
puts $report "early with early and late with late. Setup and hold are what the capture flop needs at the pins"
puts $report "against the rising edge of the lane clock at its pin, without clock uncertainty. Slack is the"
puts $report "timer's, with the specification's input delays and uncertainties. What is left is the valid time at the"
puts $report "pins, [format %.2f $env(LANE_VALID)] ns either side of the edge, less uncertainty and what the flop needs."

# EVERY BIT
set summary {}
set header [format "%-4s %-5s %3s %-16s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %-44s" \
    lane mode bit port D_early D_late CK_early CK_late pt_early pt_late setup hold slk_setup slk_hold flop]
foreach lane {a b} {
    set clock lane_${lane}_clk
    foreach mode $modes {
        set scene ${mode}_$corner
        puts $report "\n$header"
        set unc_setup {}
        set unc_hold {}
        set points {}
        set setups {}
        set holds {}
        lassign [clock_edge_arrival [get_ports $clock] $scene $clock] clock_pin_early clock_pin_late
        for {set bit 0} {$bit < 21} {incr bit} {
            set port [get_ports "lane_${lane}_data\[$bit\]"]
            set flops {}
            foreach data [get_fanout -from $port -endpoints_only] {
                if {[get_full_name $data] eq "$env(HIER_PREFIX)u_lane_${lane}_capture.capture_word\[$bit\]\$_DFF_PP0_/D"} {
                    lappend flops $data
                }
            }
            if {[llength $flops] != 1} { error "[get_full_name $port] reaches [llength $flops] capture flops for its bit" }
            set data [lindex $flops 0]
            set flop [file dirname [get_full_name $data]]
            set clock_pin [get_pins $flop/CLK]

            lassign [clock_edge_arrival $port $scene $clock] port_early port_late
            lassign [clock_edge_arrival $data $scene $clock] data_early data_late
            lassign [clock_edge_arrival $clock_pin $scene $clock] ck_early ck_late
            set d_early [expr {$data_early - $port_early}]
            set d_late [expr {$data_late - $port_late}]
            set c_early [expr {$ck_early - $clock_pin_early}]
            set c_late [expr {$ck_late - $clock_pin_late}]

            lassign [capture_check $port $data $scene max] setup_slack setup_margin setup_crpr setup_clock setup_required
            lassign [capture_check $port $data $scene min] hold_slack hold_margin hold_crpr hold_clock hold_required
            set setup [expr {$setup_margin + $d_late - $c_early - $setup_crpr}]
            set hold [expr {$hold_margin + $c_late - $d_early - $hold_crpr}]
            lappend unc_setup [expr {$setup_clock - $setup_margin + $setup_crpr - $setup_required}]
            lappend unc_hold [expr {$hold_required - $hold_clock - $hold_margin + $hold_crpr}]
            lappend points [list [expr {$d_early - $c_early}] $bit] [list [expr {$d_late - $c_late}] $bit]
            lappend setups [list $setup $bit]
            lappend holds [list $hold $bit]

            puts $report [format "%-4s %-5s %3d %-16s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %-44s" \
                $lane $mode $bit [get_full_name $port] $d_early $d_late $c_early $c_late \
                [expr {$d_early - $c_early}] [expr {$d_late - $c_late}] $setup $hold $setup_slack $hold_slack $flop]
        }
        set unc_setup [tcl::mathfunc::max {*}$unc_setup]
        set unc_hold [tcl::mathfunc::max {*}$unc_hold]
        puts $report [format "uncertainty %s %s setup %.3f hold %.3f" $clock $mode $unc_setup $unc_hold]

        set points [lsort -real -index 0 $points]
        lassign [lindex $points 0] low low_bit
        lassign [lindex $points end] high high_bit
        lassign [lindex [lsort -real -index 0 $setups] end] setup setup_bit
        lassign [lindex [lsort -real -index 0 $holds] end] hold hold_bit
        lappend summary [format "%-4s %-5s %7.3f %+9.3f %3d %+9.3f %3d %7.3f %3d %7.3f %3d %10.3f %9.3f" \
            $lane $mode [expr {$high - $low}] $low $low_bit $high $high_bit $setup $setup_bit $hold $hold_bit \
            [expr {$env(LANE_VALID) - $unc_setup - $setup}] [expr {$env(LANE_VALID) - $unc_hold - $hold}]]
    }
}

# SUMMARY BY LANE AND MODE
# Each point counts early and late. What is left at the pins is the valid time less uncertainty and
# the worst bit's setup or hold.
puts $report "\nSummary by lane and mode"
puts $report [format "%-4s %-5s %7s %9s %3s %9s %3s %7s %3s %7s %3s %10s %9s" \
    lane mode spread pt_low bit pt_high bit setup bit hold bit setup_left hold_left]
foreach line $summary {
    puts $report $line
}
close $report
puts "lane skew report written to $env(REPORT)"
