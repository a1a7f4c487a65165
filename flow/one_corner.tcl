# LIBERTY OF ONE CORNER
# A session loads exactly one corner. With two corners loaded the timer mixes their delays on the
# forwarded lane clocks, and a written timing model takes the slow clock-to-output at every corner.
set corner $env(CORNER)
set env(CORNERS) {}
source flow/corners.tcl
dict set corner_libraries typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                   $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]
if {![dict exists $corner_libraries $corner]} {
    error "corner $corner is not one of [dict keys $corner_libraries]"
}
set corners [list $corner]
foreach file [dict get $corner_libraries $corner] {
    read_liberty $file
}

# DATABASE AND CONSTRAINTS
read_db $env(DB)
set ::clock_tree_built 1
set sdc_dir [expr {[info exists env(SDC_DIR)] ? $env(SDC_DIR) : "constraints"}]
foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/vaduz_hist_$mode.sdc
}
define_scenes
source $platform/setRC.tcl

# PARASITICS
# A SPEF wins when one is given. A routed database is extracted with the platform's rules, and one that
# is not yet routed falls back on placement estimates, which every report names in its header. A SPEF
# is written only from an extraction.
proc routed_net_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr count }
    }
    return $count
}

proc load_parasitics {{spef_out ""}} {
    global env platform
    set rules $platform/rcx_patterns.rules
    if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
        read_spef $env(SPEF)
        return "read from $env(SPEF)"
    }
    set routed [routed_net_count]
    if {!$routed} {
        estimate_parasitics -placement
        return "placement estimates (the database is not routed)"
    }
    if {$spef_out eq ""} {
        extract_parasitics -for_timing -ext_model_file $rules
        return "extracted from $routed routed nets with [file tail $rules]"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef_out
    read_spef $spef_out
    return "extracted from $routed routed nets with [file tail $rules], written to $spef_out"
}

proc library_names {} {
    global corner_libraries corner
    return [lmap file [dict get $corner_libraries $corner] { file tail $file }]
}
