set env(CORNERS) slow
set env(MODES) func
source flow/corners.tcl
read_db $env(DB)
set ::clock_tree_built 1
set block [ord::get_db_block]

# GRADES
# Each grade's period gets a functional mode of its own, read from the same constraints, so that both
# grades are timed on one extraction.
set grade_periods [expr {[info exists env(GRADE_PERIODS)] ? $env(GRADE_PERIODS) : {8.333 7.5}}]
set grade_scenes {}
foreach period $grade_periods {
    set env(CORE_PERIOD_NS) $period
    set grade_mode func_[string map {. p} $period]
    read_sdc -mode $grade_mode constraints/vaduz_hist_func.sdc
    define_scene ${grade_mode}_slow -mode $grade_mode -liberty [dict get $corner_libraries slow]
    lappend grade_scenes $period ${grade_mode}_slow
}

# CAPTURE
# scan_en is live in capture, and each new flop's SCE joins one of its leaves.
read_sdc -mode capture constraints/vaduz_hist_capture.sdc
define_scene capture_slow -mode capture -liberty [dict get $corner_libraries slow]
source $platform/setRC.tcl

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $env(REPORT)]_slow.spef
write_spef $spef
read_spef $spef

# PLAN TABLE
# Rows name their target in the role: "gate of" a register for a cone gate, the register itself for the
# spare flop that becomes it. A new flop's D on a release net stands for its cone's input like a gate's.
set stream [open $env(ECO_TABLE)]
set header [split [gets $stream] \t]
if {$header ne {instance master cluster role connections}} {
    error "$env(ECO_TABLE) is not a plan table: header $header"
}
set spares_of {}
set flop_of {}
set inputs_of {}
set d_net_of {}
set scan_leaf_of {}
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] instance master cluster role connections
    if {[string match "gate of *" $role]} {
        set target [string range $role 8 end]
        foreach connection [split $connections ,] {
            lassign [split $connection =] pin net
            if {$pin ne "Y"} { dict lappend inputs_of $target $net }
        }
    } else {
        set target $role
        dict set flop_of $target $instance
        foreach connection [split $connections ,] {
            lassign [split $connection =] pin net
            if {$pin eq "D" && [get_nets -quiet $net] ne ""} {
                dict lappend inputs_of $target $net
                dict set d_net_of $target $net
            }
            if {$pin eq "SCE"} { dict set scan_leaf_of $target $net }
        }
    }
    dict lappend spares_of $target $instance
}
close $stream
if {![dict size $spares_of]} { error "$env(ECO_TABLE) names no spare" }

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc center {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { return {} }
    set box [$inst getBBox]
    set unit [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc worst_slack {scene args} {
    set worst {}
    foreach end [find_timing_paths -scenes $scene -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc signed {value} {
    if {$value eq ""} { return "none" }
    return [format %+.3f $value]
}

# WIRE
# The spares of a cone sit in series in front of the target, so the farthest of them sets the new wire.
set wire_per_um [expr {$env(WIRE_PS_PER_UM) / 1000.0}]
set report [open $env(REPORT) w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}
say "eco slack: [dict size $spares_of] targets, slow corner, func at each grade and capture, wire $env(WIRE_PS_PER_UM) ps/um"

set failures {}
set worst_margin {}
foreach target [lsort [dict keys $spares_of]] {
    set released [expr {[llength [center $target]] > 0}]
    if {$released} {
        set kind changed
        set cell $target
    } elseif {[dict exists $flop_of $target]} {
        set kind new
        set cell [dict get $flop_of $target]
    } else {
        lappend failures "$target is neither in the release nor given a spare flop"
        continue
    }
    set here [center $cell]
    if {![llength $here]} {
        lappend failures "$cell of $target is not in the database"
        continue
    }

    set farthest {}
    set distance 0.0
    foreach spare [dict get $spares_of $target] {
        set there [center $spare]
        if {![llength $there]} {
            lappend failures "spare $spare of $target is not in the database"
            continue
        }
        set gap [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
        if {$farthest eq "" || $gap > $distance} {
            set farthest $spare
            set distance $gap
        }
    }
    # A new flop whose D stays on a release net takes a wire from that net's driver.
    if {[dict exists $d_net_of $target]} {
        set driver [get_pins -quiet -of_objects [get_nets [dict get $d_net_of $target]] -filter "direction == output"]
        if {[llength $driver] == 1} {
            set there [center [get_full_name [get_property $driver instance]]]
            set gap [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
            if {$gap > $distance} {
                set farthest [get_full_name $driver]
                set distance $gap
            }
        }
    }
    set wire [expr {$distance * $wire_per_um}]

    # A released register is timed at its data input. A new one has no path yet, so the release nets that
    # its cone reads stand in for its input, and it has no output path to report.
    set into_pins {}
    if {$released} {
        foreach pin_name {D GATE} {
            set pin [get_pins -quiet $cell/$pin_name]
            if {$pin ne ""} { lappend into_pins $pin }
        }
    } elseif {[dict exists $inputs_of $target]} {
        foreach net_name [lsort -unique [dict get $inputs_of $target]] {
            set net [get_nets -quiet $net_name]
            if {$net eq ""} continue
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver ne ""} { lappend into_pins $driver }
        }
    }

    foreach {period scene} $grade_scenes {
        set into {}
        if {$released && [llength $into_pins]} {
            set into [worst_slack $scene -to $into_pins]
        } elseif {[llength $into_pins]} {
            set into [worst_slack $scene -through $into_pins]
        }
        set out new
        if {$released} { set out [signed [worst_slack $scene -from [get_cells $cell]]] }
        if {$into eq ""} {
            set margin ""
            lappend failures "no timed path into $target at $period ns"
        } else {
            set margin [expr {$into - $wire}]
            if {$margin < 0} {
                lappend failures [format "%s margin %+.3f ns at %s ns, %.0f um from %s" $target $margin $period $distance $farthest]
            }
            if {![dict exists $worst_margin $period] || $margin < [dict get $worst_margin $period]} {
                dict set worst_margin $period $margin
            }
        }
        say [format "  %s %s at %s ns: into %s out %s, farthest %s %.1f um, wire %.3f, margin %s ns" \
            $target $kind $period [signed $into] $out \
            $farthest $distance $wire [signed $margin]]
    }

    # SCE LEAF IN CAPTURE
    # The new SCE wire runs from the leaf's driver to the spare flop and slows every path through the leaf,
    # those to clock gates and SRAM idle terms included.
    if {$kind ne "new"} continue
    if {![dict exists $scan_leaf_of $target]} {
        lappend failures "new flop $cell of $target has no SCE leaf in the plan"
        continue
    }
    set leaf_name [dict get $scan_leaf_of $target]
    set leaf [get_nets -quiet $leaf_name]
    if {$leaf eq ""} {
        lappend failures "SCE leaf $leaf_name of $target is not in the database"
        continue
    }
    set driver [get_pins -quiet -of_objects $leaf -filter "direction == output"]
    if {[llength $driver] != 1} {
        lappend failures "SCE leaf $leaf_name of $target has no single driving cell in the database"
        continue
    }
    set there [center [get_full_name [get_property $driver instance]]]
    set leaf_distance [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    set leaf_wire [expr {$leaf_distance * $wire_per_um}]
    set through [worst_slack capture_slow -from [get_ports scan_en] -through $leaf]
    if {$through eq ""} {
        set capture_margin ""
        lappend failures "no capture path from scan_en through SCE leaf $leaf_name of $target"
    } else {
        set capture_margin [expr {$through - $leaf_wire}]
        if {$capture_margin < 0} {
            lappend failures [format "%s SCE leaf %s capture margin %+.3f ns, %.0f um from %s" \
                $target $leaf_name $capture_margin $leaf_distance [get_full_name $driver]]
        }
        if {![dict exists $worst_margin capture] || $capture_margin < [dict get $worst_margin capture]} {
            dict set worst_margin capture $capture_margin
        }
    }
    say [format "  %s new in capture: SCE leaf %s through %s, driver %s %.1f um, wire %.3f, margin %s ns" \
        $target $leaf_name [signed $through] [get_full_name $driver] $leaf_distance $leaf_wire [signed $capture_margin]]
}

foreach failure $failures { say "  $failure" }
set summary [join [lmap {scene margin} $worst_margin {
    format [expr {$scene eq "capture" ? "%+.3f ns in %s" : "%+.3f ns at %s ns"}] $margin $scene
}] ", "]
if {[llength $failures]} {
    say "FAIL eco slack: [lindex $failures 0]"
    close $report
    exit 1
}
say "PASS eco slack: worst margin $summary"
close $report
