source flow/corners.tcl
read_db $env(FLOW_DIR)/10_eco_edit.odb
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform/setRC.tcl
source $env(ROUTE_HOOK)

set block [ord::get_db_block]
set record [open $env(ECO_RECORD) w]

# PARASITICS
# The release's routed nets keep their extracted values from the release's SPEF at this corner. New nets
# and nets with new pins have no routes yet, so they count only pin loads, which makes their paths fast:
# pessimistic for hold, the check that the new paths are most likely to miss.
read_spef $env(START_SPEF)

# START CELLS
# Only cells that the ECO adds may be sized or removed.
set added {}
set stream [open $env(ECO_EDIT_RECORD)]
foreach line [split [read $stream] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "added_cell"} { dict set added $name 1 }
}
close $stream
set start_cells [lmap inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    $inst getName
}]
set_dont_touch [get_cells $start_cells]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

proc report_scenes {} {
    global modes corners
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            puts [format "  %-11s setup %7.3f ns  hold %7.3f ns" $scene \
                [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
        }
    }
}

puts "before repair:"
report_scenes

# REPAIR
# Hold is repaired in both modes at once, only where an end misses the margin, so that the release's paths
# that meet hold keep their cells. The margin covers the extraction of the new routes, since sign-off read
# hold some 35 ps below the flow's own extraction at the fast corner in the release.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_* sg13g2_dfrbpq_*
              sg13g2_fill_* sg13g2_decap_*}
# DESIGN RULES
# Nets whose new loads take them past the fanout limit (cone inputs such as ring_capture's buffer) are
# buffered here, and so are any slew or load misses of the new nets.
repair_design

if {[sta::worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal {*}$::eco_setup_options
}
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN) {*}$::eco_hold_options

# ENDS OF THE ECO
# Every input of a new or changed register and the scan input behind each new flop.
set ends {}
set stream [open $env(ECO_EDIT_RECORD)]
foreach line [split [read $stream] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "added_register" || $kind eq "changed_register"} {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { lappend ends "$name/[[$iterm getMTerm] getName]" }
        }
        if {$kind eq "added_register"} {
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend ends "[[$iterm getInst] getName]/SCD" }
            }
        }
    }
}
close $stream
set worst_setup {}
set worst_hold {}
foreach end $ends {
    set pin [get_pins $end]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$worst_hold eq {} || $hold < [lindex $worst_hold 1]} { set worst_hold [list $end $hold] }
    if {$worst_setup eq {} || $setup < [lindex $worst_setup 1]} { set worst_setup [list $end $setup] }
}
puts [format "ECO ends: %d, worst hold %.3f ns at %s, worst setup %.3f ns at %s" [llength $ends] \
    [lindex $worst_hold 1] [lindex $worst_hold 0] [lindex $worst_setup 1] [lindex $worst_setup 0]]

puts "after repair:"
report_scenes

# LEGAL PLACES
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $added [$inst getName]]} continue
    if {![dict exists $before [$inst getName]]} {
        puts $record "added_cell\t[$inst getName]\t[[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                puts $record "touched_net\t[[$iterm getNet] getName]"
            }
        }
    }
}
set statuses {}
foreach name $start_cells {
    set inst [$block findInst $name]
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
check_placement -verbose
close $record
write_db $env(FLOW_DIR)/11_eco_repair.odb
