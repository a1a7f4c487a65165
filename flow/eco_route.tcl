source flow/libraries.tcl
read_db $env(FLOW_DIR)/10_eco_edit.odb
source $env(ROUTE_HOOK)
source flow/route_layers.tcl

set block [ord::get_db_block]

# NETS TO ROUTE AGAIN
# Only nets that gained or lost a pin lose their wires. Every cell, the fill among them, stays where it is.
set touched {}
set stream [open $env(ECO_EDIT_RECORD)]
foreach line [split [read $stream] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "touched_net"} { dict set touched $name 1 }
}
close $stream

set placements {}
foreach inst [$block getInsts] {
    dict set placements [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# GLOBAL ROUTE
set congestion_report $env(FLOW_DIR)/reports/eco_groute_congestion.rpt
file delete -force $congestion_report
global_route -start_incremental
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "touched net $name is gone" }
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

# PLACES KEPT
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placements $name]} { error "routing added cell $name" }
    if {[dict get $placements $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        error "routing moved or changed cell $name"
    }
}
if {[llength [$block getInsts]] != [dict size $placements]} { error "routing removed cells" }

# ROUTED CHECKS
# A net that breaks the antenna rule stops the stage with an error. It is not mended with a diode, since a
# diode is a new cell, and no reroute on a higher layer is tried.
set antenna_nets [check_antennas -report_file $env(FLOW_DIR)/reports/eco_antennas.rpt]
puts "antenna nets: $antenna_nets"
if {$antenna_nets > 0} { error "the ECO's routing breaks the antenna rule on $antenna_nets nets" }
set violations [detailed_route -check_only]
puts "router violations: $violations"

write_db $env(FLOW_DIR)/9_final.odb
write_def $env(FLOW_DIR)/9_final.def
write_verilog $env(FLOW_DIR)/9_final.v
