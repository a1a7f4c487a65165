set_thread_count $env(NUM_THREADS)

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_512x32_c2_bm_bist

# LIBERTY BY CORNER
# The SRAM has no fast view at -40 C, so its -55 C view stands in at the fast corner.
set corner_libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]]
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : {slow fast}}]
set modes [expr {[info exists env(MODES)] ? $env(MODES) : {func shift}}]

foreach corner $corners {
    foreach file [dict get $corner_libraries $corner] {
        read_liberty $file
    }
}

# MODES AND SCENES
# One scene for each mode at each corner, so that repair sees both modes' constraints together. The
# constraints are read again once the tree is built, when port budgets move to the mean clock arrival.
proc read_constraints {} {
    global modes
    foreach mode $modes {
        read_sdc -mode $mode constraints/vaduz_hist_$mode.sdc
    }
}

proc define_scenes {} {
    global modes corners corner_libraries
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
        }
    }
}

# Early and late arrival of a rising clock edge at a pin, over rising and falling signals.
proc clock_edge_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} continue
        foreach {value side} [list $rise_early early $fall_early early $rise_late late $fall_late late] {
            if {[string is double -strict $value]} { lappend $side $value }
        }
    }
    if {![llength $early]} { return {} }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Late clock arrivals at the registers and at the SRAM clock pins of a clock.
proc sink_latencies {clock scene} {
    global sram_cell
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set times [clock_edge_arrival $pin $scene $clock]
        if {![llength $times]} continue
        if {[get_property [$pin instance] ref_name] eq $sram_cell} {
            lappend macros [lindex $times 1]
        } else {
            lappend registers [lindex $times 1]
        }
    }
    return [list $registers $macros]
}

# SRAM HOLD TARGET
# Sign-off's extraction reads hold into the SRAM data pins about 0.03 ns thinner than the flow's routes,
# and the release keeps at least 0.05 ns there. The repair stages therefore ask the SRAM clock pins for
# 0.06 ns more hold than the constraints do. This stays in the flow and is never written into a view.
proc sram_hold_target {} {
    global modes
    foreach mode $modes {
        set_mode $mode
        set_clock_uncertainty -hold 0.11 [get_pins -hierarchical {*u_macro/A_CLK *u_macro/B_CLK}]
    }
}

# SCAN ENABLE REPAIR BOUND
# The capture bound on scan_en is 7.0 ns. On release 5.0's 64-pixel layout sign-off's slow extraction read
# this load-bound path 0.51 ns slower than the flow's own, and capture must keep 0.3 ns at sign-off. The
# repair stages therefore aim scan_en at 7.0 - 0.3 - 0.5 = 6.2 ns. This stays in the flow and is never
# written into a view.
proc scan_enable_repair_bound {} {
    global modes
    if {"capture" ni $modes} return
    set_mode capture
    set_max_delay 6.2 -ignore_clock_latency -from [get_ports scan_en]
}
