source flow/libraries.tcl
read_db $env(FLOW_DIR)/11_eco_repair.odb
source $env(ROUTE_HOOK)
source flow/route_layers.tcl

set block [ord::get_db_block]

# NETS TO ROUTE AGAIN
# Every net that gained or lost a pin in the edit or the repair loses its wires. The rest of the release's
# routing stays, and the router changes it only where it must make room.
set touched {}
foreach record [list $env(ECO_EDIT_RECORD) $env(ECO_REPAIR_RECORD)] {
    set stream [open $record]
    foreach line [split [read $stream] \n] {
        lassign [split $line \t] kind name
        if {$kind eq "touched_net"} { dict set touched $name 1 }
    }
    close $stream
}

# GLOBAL ROUTE
set congestion_report $env(FLOW_DIR)/reports/eco_groute_congestion.rpt
file delete -force $congestion_report
global_route -start_incremental
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "wires removed from $destroyed of [dict size $touched] touched nets"
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    set stream [open $congestion_report]
    set overflow [regexp -all -line {^violation type} [read $stream]]
    close $stream
    if {$overflow > 0} { error "the ECO's global route left $overflow congested gcell groups" }
}

# DETAILED ROUTE
detailed_route -output_drc $env(FLOW_DIR)/reports/eco_droute_drc.rpt -verbose 1

# ANTENNAS
# Diodes go next to the gates of a net that breaks the ratio, and the router then joins them.
set antenna_nets [check_antennas -report_file $env(FLOW_DIR)/reports/eco_antennas_first.rpt]
if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_placement
    detailed_route -output_drc $env(FLOW_DIR)/reports/eco_droute_antenna_drc.rpt -verbose 1
}
write_db $env(FLOW_DIR)/12_eco_route.odb

# FILL AND SUPPLIES
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTED CHECKS
check_antennas -report_file $env(FLOW_DIR)/reports/eco_droute_antennas.rpt
set violations [detailed_route -check_only]
puts "router violations after fill: $violations"

write_db $env(FLOW_DIR)/9_final.odb
write_def $env(FLOW_DIR)/9_final.def
write_verilog $env(FLOW_DIR)/9_final.v
