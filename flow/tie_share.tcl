# TIE CELLS
# A tie cell drives up to eight nearby constant pins (the SRAMs' BIST, byte-mask and port A data pins), so
# that no buffer tree carries a constant and no pin gets a tie cell of its own. Repair would split them
# again, one to a pin, so they are kept from it.

set tie_fanout 8

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tie_loads [dict create]
set tie_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    lappend tie_cells $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set key [list [$master getName] [[$load getInst] getName]]
            dict lappend tie_loads $key [list $load {*}[pin_location $load]]
        }
    }
}

# old ties and their nets go; one tie a group takes their place
foreach inst $tie_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

set tie_count 0
dict for {key loads} $tie_loads {
    lassign $key master_name load_inst
    set master [[ord::get_db] findMaster $master_name]
    set output [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    # Neighbouring pins go to different tie cells. Two pins of one net that lie 0.25 um apart draw the
    # router into a Metal2 jog between them, which leaves a notch under the M2.b spacing.
    set ordered [lsort -integer -index 1 $loads]
    set groups {}
    for {set first 0} {$first < [llength $ordered]} {incr first [expr {2 * $tie_fanout}]} {
        set chunk [lrange $ordered $first [expr {$first + 2 * $tie_fanout - 1}]]
        set even {}
        set odd {}
        for {set index 0} {$index < [llength $chunk]} {incr index} {
            if {$index % 2 == 0} {
                lappend even [lindex $chunk $index]
            } else {
                lappend odd [lindex $chunk $index]
            }
        }
        foreach half [list $even $odd] {
            if {[llength $half] > 0} {
                lappend groups $half
            }
        }
    }
    foreach group $groups {
        set name "tie_${tie_count}"
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $output] connect $net
        foreach load $group {
            [lindex $load 0] connect $net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr tie_count
    }
}
puts "tie cells: $tie_count for [llength $tie_cells] before"
