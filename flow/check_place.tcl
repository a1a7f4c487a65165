source flow/libraries.tcl
read_db $env(CHECK_DB)

set mode $env(MODE)
set report [open $env(REPORT) w]
set failures {}

proc record {check passed detail} {
    global mode report failures
    set line [format "%-6s %-22s %s  %s" $mode $check [expr {$passed ? "PASS" : "FAIL"}] $detail]
    puts $report $line
    puts $line
    if {!$passed} {
        lappend failures $check
    }
}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning printed while the constraints are read counts as a failure, because the reader only warns
# when a pattern matches no object and then drops that part of the command.
utl::teeStringBegin
set read_failed [catch {read_sdc $env(SDC_FILE)} read_error]
set read_text [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^.*WARNING.*$} $read_text]
if {$read_failed} {
    record constraints_read 0 "the constraints stop with an error: $read_error"
} else {
    record constraints_read [expr {[llength $sdc_warnings] == 0}] \
        "[llength $sdc_warnings] warnings while reading [file tail $env(SDC_FILE)]"
}
foreach warning $sdc_warnings {
    puts $report "    $warning"
}

source $platform/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_text [utl::teeStringEnd]
set listed 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> listed
puts $report $setup_text

# An endpoint that the timer lists only because an asynchronous input reaches it with no input delay still
# counts as constrained when every such input bounds it by set_max_delay. Any other listed endpoint fails.
set endpoints [lmap line [split $setup_text "\n"] {
    expr {[regexp {^  (\S+)$} $line -> pin] ? $pin : [continue]}
}]
if {[llength $endpoints] != $listed} {
    record unconstrained 0 "$listed endpoints listed but [llength $endpoints] names read from the report"
} else {
    set unbounded {}
    foreach endpoint $endpoints {
        # scan_en is held at 0 in functional mode, which turns off the scan data input's checks
        if {$mode eq "func" && [string match */SCD $endpoint]} continue
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} {
            set pin [get_ports -quiet $endpoint]
        }
        set starts [expr {$pin eq "" ? {} : [get_fanin -to $pin -startpoints_only -flat]}]
        if {[llength $starts] == 0} {
            lappend unbounded "$endpoint, whose fan-in could not be traced"
        }
        foreach start $starts {
            set bounded 0
            set port [get_ports -quiet [get_full_name $start]]
            if {$port ne ""} {
                utl::teeStringBegin
                report_checks -from $port -to $pin -path_delay max -format end
                set path [utl::teeStringEnd]
                set bounded [regexp {\((MET|VIOLATED)\)} $path]
            }
            if {!$bounded} {
                lappend unbounded "$endpoint from [get_full_name $start]"
            }
        }
    }
    foreach entry $unbounded {
        puts $report "    unbounded: $entry"
    }
    record unconstrained [expr {[llength $unbounded] == 0}] \
        "$listed endpoints without a check of their own, [llength $unbounded] paths to them not bounded"
}
report_checks -unconstrained -path_delay max -group_path_count 1 -format end >> $env(REPORT)

# LAYOUT CHECKS
# They do not depend on the mode, so only the session of the main mode runs them.
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]

    set placement_failed [catch {check_placement -verbose} placement_error]
    record cell_placement [expr {!$placement_failed}] [expr {$placement_failed ? $placement_error : "legal"}]

    # Macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set macro_faults {}
    foreach macro $macros {
        set box [$macro getBBox]
        set name [string map {\\ {}} [$macro getName]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend macro_faults "$name lies outside the core"
        }
        foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$corner % $grid != 0} {
                lappend macro_faults "$name is off the manufacturing grid at $corner"
                break
            }
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend macro_faults "$name is not fixed ([$macro getPlacementStatus])"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                set first_name [string map {\\ {}} [[lindex $macros $i] getName]]
                set second_name [string map {\\ {}} [[lindex $macros $j] getName]]
                lappend macro_faults "$first_name overlaps $second_name"
            }
        }
    }
    record macro_placement [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
        "[llength $macros] macros, [llength $macro_faults] faults"
    foreach fault $macro_faults {
        puts $report "    $fault"
    }

    # Supply pins
    set supply_nets {POWER VDD GROUND VSS}
    set supply_faults {}
    set supply_pins 0
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {![dict exists $supply_nets $type]} {
                continue
            }
            incr supply_pins
            set net [$pin getNet]
            if {$net eq "NULL"} {
                lappend supply_faults "[$inst getName]/[[$pin getMTerm] getName] is not connected"
            } elseif {[$net getName] ne [dict get $supply_nets $type] || [$net getSigType] ne $type} {
                lappend supply_faults "[$inst getName]/[[$pin getMTerm] getName] is on [$net getName]"
            }
        }
    }
    record supply_pins [expr {$supply_pins > 0 && [llength $supply_faults] == 0}] \
        "$supply_pins supply pins, [llength $supply_faults] not on VDD or VSS"
    foreach fault [lrange $supply_faults 0 49] {
        puts $report "    $fault"
    }

    foreach net {VDD VSS} {
        set grid_failed [catch {check_power_grid -net $net} grid_error]
        record "power_grid_$net" [expr {!$grid_failed}] [expr {$grid_failed ? $grid_error : "every shape connected"}]
    }
}

# RESULT
close $report
if {[llength $failures] > 0} {
    puts "PLACEMENT CHECK FAILED in mode $mode: [join $failures {, }]"
    exit 1
}
puts "placement check passed in mode $mode"
