source flow/one_corner.tcl
set parasitics [load_parasitics]

set report [open $env(REPORT) w]
puts $report "Core clock tree at the $corner corner"
puts $report "database: $env(DB)"
puts $report "parasitics: $parasitics"
puts $report "libraries: [join [library_names] {, }]"
puts $report ""
puts $report "Arrivals are the late arrival of the rising core_clk edge at each sink, in ns from the clock pin."
puts $report "Sinks are the register and SRAM clock pins. Clock gates pass the clock on and are not sinks."

# SINKS ON THE CLOCK NETWORK
# The network is walked from the pin through every clock gate, so that a sink which the timer does not
# count as a core_clk register is still found.
set network {}
set sources [list [get_ports core_clk]]
while {[llength $sources]} {
    set next {}
    foreach pin [get_fanout -from $sources -endpoints_only] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match *lgcp* $cell]} {
            lappend next [get_pins [get_full_name [$pin instance]]/GCLK]
        } else {
            dict set network [get_full_name $pin] $cell
        }
    }
    set sources $next
}

# SINKS BY SCENE
foreach mode $modes {
    set scene ${mode}_$corner
    set cells {}
    set registers {}
    set macros {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match *lgcp* $cell]} continue
        set times [clock_edge_arrival $pin $scene core_clk]
        if {![llength $times]} { error "[get_full_name $pin] has no arrival of the core_clk edge in $scene" }
        dict incr cells $cell
        set entry [list [lindex $times 1] [get_full_name $pin]]
        if {$cell eq $sram_cell} {
            lappend macros $entry
        } else {
            lappend registers $entry
        }
    }

    set counted [lsort [lmap entry [concat $registers $macros] { lindex $entry 1 }]]
    set uncounted [lmap pin [lsort [dict keys $network]] {
        if {[lsearch -sorted $counted $pin] >= 0} continue
        set pin
    }]

    puts $report ""
    puts $report "scene $scene"
    puts $report [format "network %d pins, %d not counted as sinks" [dict size $network] [llength $uncounted]]
    foreach pin $uncounted {
        puts $report [format "uncounted %-48s %s" $pin [dict get $network $pin]]
    }
    dict for {cell count} $cells {
        puts $report [format "cell %-36s %6d" $cell $count]
    }
    foreach entry [lsort -index 1 $macros] {
        lassign $entry time name
        puts $report [format "sram %-48s %8.3f" $name $time]
    }
    set all [lsort -real -index 0 [concat $registers $macros]]
    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] latest latest_pin
    set register_mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 0 }]] / [llength $registers]}]
    puts $report [format "earliest %-48s %8.3f" $earliest_pin $earliest]
    puts $report [format "latest   %-48s %8.3f" $latest_pin $latest]
    puts $report [format "register mean %8.3f over %d registers" $register_mean [llength $registers]]
}
close $report
puts "clock tree report written to $env(REPORT)"
