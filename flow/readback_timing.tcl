# The session reads only the files named in its environment, so that it runs unchanged in a folder
# that holds copies of the hand-off views and nothing of the repository.
set_thread_count $env(NUM_THREADS)
set view $env(READBACK_VIEW)

# LIBERTY AND DESIGN
foreach file $env(READBACK_LIBERTY) {
    read_liberty $file
}
if {[info exists env(READBACK_DB)] && $env(READBACK_DB) ne ""} {
    read_db $env(READBACK_DB)
} else {
    read_verilog $env(READBACK_VERILOG)
    link_design $env(READBACK_TOP)
}
set ::clock_tree_built 1

# PARASITICS, THEN CONSTRAINTS
# Constraints are read after the parasitics, as sign-off reads them.
set modes [dict keys $env(READBACK_SDC)]
foreach mode $modes {
    set_mode $mode
}
set spef_option {}
if {$env(READBACK_SPEF) ne ""} {
    read_spef -name parasitics $env(READBACK_SPEF)
    set spef_option [list -spef parasitics]
}
foreach mode $modes {
    define_scene $mode -mode $mode -liberty $env(READBACK_LIBERTY) {*}$spef_option
}
dict for {mode file} $env(READBACK_SDC) {
    read_sdc -mode $mode $file
}

set out [open $env(READBACK_OUT) w]
puts $out "readback $view corner $env(READBACK_CORNER)"

# PORT SLACKS
# The worst path of each path group from every input and to every output, in ns. The clock is the
# capture clock of an input and the launch clock of an output.
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return "-" }
    return [get_name $clock]
}

foreach mode $modes {
    set ports {}
    foreach port [all_inputs -no_clocks] { lappend ports [list $port -from endpoint_clock] }
    foreach port [all_outputs] { lappend ports [list $port -to startpoint_clock] }
    foreach entry $ports {
        lassign $entry port direction clock_side
        foreach side {max min} {
            foreach end [find_timing_paths $direction $port -path_delay $side -scenes $mode \
                             -group_path_count 1 -endpoint_path_count 1] {
                set slack [$end slack]
                if {abs($slack) > 1e-3} continue
                puts $out [format "slack %s %s %s %s %s %.4f" $mode [get_full_name $port] $side \
                    [clock_name [get_property $end $clock_side]] [string map {" " _} [$end path_group]] \
                    [expr {$slack * 1e9}]]
            }
        }
    }
}

# CLOCK INSERTION
# Nominal latency from each clock pin, without derates, which the SoC balances against. A timing model
# gives the latency inside it as its clock tree path.
set internal [expr {$view eq "model" ? "-include_internal_latency" : ""}]
foreach mode $modes {
    set_mode $mode
    unset_timing_derate
    foreach clock [all_clocks] {
        with_output_to_variable text [list report_clock_latency -clock $clock -scenes $mode -digits 4 {*}$internal]
        if {![regexp {rise -> rise\s.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
            error "no rise latency of [get_name $clock] in $mode:\n$text"
        }
        puts $out [format "insertion %s %s %.4f %.4f" $mode [get_name $clock] $early $late]
    }
}
close $out
puts "readback written to $env(READBACK_OUT)"
