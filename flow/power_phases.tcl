# LAYOUT
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_def $env(DEF)

# NETLIST FOR THE GATE-LEVEL RUN
if {[info exists env(POWER_NETLIST)]} {
    write_verilog $env(POWER_NETLIST)
    exit
}

# TYPICAL CORNER
# The clocks are taken out after the constraints are read, so that clock pins too take their activity
# from the dump and the tree's slews come from its cells and wires instead of the ideal clock's.
set_thread_count $env(NUM_THREADS)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib
read_sdc constraints/vaduz_hist_func.sdc
delete_clock [all_clocks]
# The tree stage's estimate has no extraction yet and takes placement parasitics, when asked by name.
if {[info exists env(PARASITICS)] && $env(PARASITICS) eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $env(SPEF)
}

set_cmd_units -time ns
set pins_of_net {}
foreach net [get_nets *] {
    dict set pins_of_net [string map {\\ {}} [get_full_name $net]] [get_pins -quiet -of_objects $net]
}
set input_ports [get_ports -quiet * -filter "direction == input"]
set instances [get_cells *]
set scene [sta::cmd_scene]

# POWER BY WINDOW
# Every pin of a net takes the net's activity from the dump. An input port is set as well, because the
# timer starts propagation there.
set results [open $env(POWER_OUT)/pins.txt w]
foreach window {whole binning readout} {
    array unset net_activity
    source $env(POWER_OUT)/activity_$window.tcl

    set missing {}
    dict for {name pins} $pins_of_net {
        if {![info exists net_activity($name)]} {
            lappend missing $name
            continue
        }
        lassign $net_activity($name) density duty
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
    }
    foreach port $input_ports {
        set name [get_full_name $port]
        if {[info exists net_activity($name)]} {
            lassign $net_activity($name) density duty
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
    if {[llength $missing]} {
        puts "window $window: [llength $missing] nets not in the dump, first [lrange $missing 0 4]"
    }

    # Pins left at the timer's default activity are counted, and the report fails on any. Supply nets
    # are not in the dump. The timer takes no activity on the nets that an SRAM drives and derives it
    # from the macro, so their pins are counted apart.
    set count 0
    set annotated 0
    set refused 0
    set left {}
    foreach inst $instances {
        foreach pin [get_pins -quiet -of_objects $inst] {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net] || $net eq "NULL"} continue
            set db_net [[ord::get_db_block] findNet [string map {\\ {}} [get_full_name $net]]]
            if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} continue
            incr count
            if {[lindex [get_property $pin activity] 2] eq "user"} {
                incr annotated
            } elseif {[llength [lsearch -all -inline [get_property [get_cells -of_objects \
                          [get_pins -of_objects $net -filter "direction == output"]] ref_name] RM_IHPSG13_*]]} {
                incr refused
            } elseif {[llength $left] < 5} {
                lappend left "[get_full_name $pin] [get_property $pin activity]"
            }
        }
    }
    foreach pin $left { puts "window $window: no activity from the dump at $pin" }
    puts $results "PINS $window $annotated $refused $count"

    report_power -digits 6 > $env(POWER_OUT)/power_$window.rpt
    flush $results

    # POWER BY INSTANCE
    # The same columns as sign-off's power table, so that the breakdown reads either.
    set table [open $env(POWER_OUT)/instances_$window.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $instances {
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
    }
    close $table
}
close $results
