source flow/corners.tcl
read_db $env(FLOW_DIR)/$env(STAGE).odb
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform/setRC.tcl
if {[info exists env(SPEF)]} {
    read_spef $env(SPEF)
} elseif {$env(STAGE) in {6_cts 6_1_tree}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

proc summary {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $count $low $high [expr {[tcl::mathop::+ {*}$values] / $count}]]
}

set report [open $env(REPORT) w]
set scenes [lmap mode $modes { lmap corner $corners { list $mode $corner } }]

# INSERTION AND SKEW BY CLOCK
# Figures use the late arrival. The SRAM clock pins are part of the core figures and are listed apart.
puts $report "Clock insertion and skew (late arrival at the sink clock pins, ns)"
puts $report [format "%-12s %-11s %6s %8s %8s %8s %8s" clock scene sinks min max mean skew]
foreach scene [concat {*}$scenes] {
    lassign $scene mode corner
    set name ${mode}_$corner
    foreach clock {core_clk lane_a_clk lane_b_clk ring_clk} {
        lassign [sink_latencies $clock $name] registers macros
        lassign [summary [concat $registers $macros]] count low high mean
        puts $report [format "%-12s %-11s %6d %8.3f %8.3f %8.3f %8.3f" $clock $name $count $low $high $mean [expr {$high - $low}]]
        if {[llength $macros]} {
            lassign [summary $registers] count low high register_mean
            puts $report [format "%-12s %-11s %6d %8.3f %8.3f %8.3f %8.3f" registers $name $count $low $high \
                $register_mean [expr {$high - $low}]]
            lassign [summary $macros] count low high mean
            puts $report [format "%-12s %-11s %6d %8.3f %8.3f %8.3f   lead %.3f ns ahead of the register mean %.3f" \
                SRAM $name $count $low $high $mean [expr {$register_mean - $high}] $register_mean]
        }
    }
}

# LANE CAPTURE
# The design point of each data bit is its pin-to-D delay less the pin-to-CK delay of its capture flop,
# early with early and late with late. The spread runs over all bits and both readings.
puts $report "\nLane capture (pin-to-D less pin-to-CK, ns)"
puts $report [format "%-5s %-11s %8s %8s %8s %8s %10s" lane scene least greatest spread "CK min" "CK max"]
foreach lane {a b} {
    set clock lane_${lane}_clk
    set input_early 1.75
    set input_late 8.25
    foreach scene [concat {*}$scenes] {
        lassign $scene mode corner
        set name ${mode}_$corner
        set early {}
        set late {}
        set clocks {}
        foreach port [get_ports "lane_${lane}_data\[*\]"] {
            set flop ""
            foreach data [get_fanout -from $port -endpoints_only] {
                if {[string match "$env(HIER_PREFIX)u_lane_${lane}_capture.capture_word*/D" [get_full_name $data]]} { set flop $data }
            }
            if {$flop eq ""} { error "[get_full_name $port] reaches no capture flop" }
            set clock_pin [get_pins [file dirname [get_full_name $flop]]/CLK]
            lassign [clock_edge_arrival $flop $name $clock] data_early data_late
            lassign [clock_edge_arrival $clock_pin $name $clock] clock_early clock_late
            lappend early [expr {$data_early - $input_early - $clock_early}]
            lappend late [expr {$data_late - $input_late - $clock_late}]
            lappend clocks $clock_late
        }
        set low [tcl::mathfunc::min {*}$early {*}$late]
        set high [tcl::mathfunc::max {*}$early {*}$late]
        puts $report [format "%-5s %-11s %8.3f %8.3f %8.3f %8.3f %10.3f" $lane $name $low $high [expr {$high - $low}] \
            [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks]]
    }
}
close $report
