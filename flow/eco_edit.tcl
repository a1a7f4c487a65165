source flow/libraries.tcl
read_db $env(START_DB)
source $env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set leaf_reach [expr {40 * $dbu}]
set max_chain 800
set core_chains {0 1 2 3 4 5 6}
set chain_of_clock {core_clk core ring_clk 9}

set record [open $env(ECO_RECORD) w]
proc note {args} {
    global record
    puts $record [join $args "\t"]
    puts [join $args " "]
}

# START CELLS
# Every cell of the release keeps its place. The fill goes now and is placed again after routing.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set touched_nets {}
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

proc eco_name {name} {
    return "eco1_[string trim $name _]"
}

# The database keeps bus brackets in flat names escaped, as the release's registers have them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc input_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# REGISTERS
# New registers become scan flops under their RTL names, and their outputs take the register's name.
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name kind master data trees
    if {$kind eq "new"} {
        set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
        set q_net [odb::dbNet_create $block [db_name [regsub {\$.*$} $name ""]]]
        [$inst findITerm Q] connect $q_net
        lappend new_registers $inst
        note added_register [$inst getName] $master
    } else {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { error "register $name of the plan is not in the release" }
        note changed_register [$inst getName] $master
    }
}

# CONE NETS
# A plan reference is a register output, an input port, or a net of the copied cones.
proc plan_net {reference} {
    global block
    lassign [split $reference :] kind name
    set name [join [lrange [split $reference :] 1 end] :]
    switch $kind {
        net {
            set net [$block findNet [eco_name $name]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [eco_name $name]] }
            return $net
        }
        reg {
            set inst [$block findInst [db_name [regsub {/Q$} $name ""]]]
            if {$inst eq "NULL"} { error "no register for $reference" }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} { error "register output of $reference is open" }
            return $net
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        default { error "plan reference $reference is not handled" }
    }
}

set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
    foreach pin $pins {
        lassign $pin pin_name reference
        set net [plan_net $reference]
        [$inst findITerm $pin_name] connect $net
        touch $net
    }
    lappend new_cells $inst
}
note cone_cells [llength $new_cells]

# DATA INPUTS
# The old data net of a changed register loses its load, and the gates that then drive nothing go below.
set orphans {}
foreach entry $eco_registers {
    lassign $entry name kind master data trees
    set inst [$block findInst [db_name $name]]
    foreach pin $data {
        lassign $pin pin_name reference
        set iterm [$inst findITerm $pin_name]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            touch $old
            lappend orphans $old
        }
        set net [plan_net $reference]
        $iterm connect $net
        touch $net
    }
}

# DEAD GATES
set removed {}
set work [lmap net $orphans { $net getName }]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [input_count $net] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [input_count [$iterm getNet]] > 0} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    note removed_cell [$inst getName] [$master getName]
    lappend removed [$inst getName]
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue; $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach out $outputs {
        if {![llength [$out getITerms]] && ![llength [$out getBTerms]]} { odb::dbNet_destroy $out }
    }
    foreach input $inputs {
        touch [$block findNet $input]
        lappend work $input
    }
}

# FIRST PLACES
# Each new cell starts at the mean of the cells it connects to, over a few rounds so that places reach
# cells that connect only to other new cells.
set movable [concat $new_registers $new_cells]
set places {}
proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst} { lappend result $peer }
        }
    }
    return $result
}
for {set round 0} {$round < 20} {incr round} {
    set next {}
    foreach inst $movable {
        set xs {}
        set ys {}
        foreach peer [neighbours $inst] {
            set name [$peer getName]
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] x y
            } elseif {[dict exists $start_cells $name]} {
                lassign [center $peer] x y
            } else continue
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set next [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                             [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
    set places $next
}
foreach inst $movable {
    if {![dict exists $places [$inst getName]]} { error "no place for [$inst getName]" }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# TREES
# A new sink goes on the nearest leaf of its tree that has room under the fanout limit. When none is
# within reach, a new leaf buffer of a near leaf's type is hung on that leaf's parent net if the parent
# has room. A reset or scan enable leaf that is full gets a buffer in front of its sink nearest the new
# flop, and that buffer takes the new sink too. Clock leaves are never split, so their skew stays.
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc tree_leaves {root pin_name} {
    set leaves {}
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend work [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq $pin_name} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

set new_leaf_count 0
proc new_leaf_buffer {master parent place pin_name} {
    global block new_leaf_count new_cells
    set name "eco1_leaf_${pin_name}_$new_leaf_count"
    incr new_leaf_count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    lassign $place x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch $parent
    lappend new_cells $buffer
    note new_leaf_buffer $name [$master getName] $pin_name [$parent getName]
    return $net
}

proc attach {inst pin_name partner_name} {
    global block max_fanout leaf_reach
    set partner [$block findInst [db_name $partner_name]]
    set root [tree_root [[$partner findITerm $pin_name] getNet]]
    set place [center $inst]
    set ranked {}
    foreach leaf [tree_leaves $root $pin_name] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lappend ranked [list $leaf [distance $place [center [$driver getInst]]]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set net "NULL"
    foreach entry $ranked {
        lassign $entry leaf gap
        if {$gap > $leaf_reach} break
        if {[input_count $leaf] < $max_fanout} {
            set net $leaf
            break
        }
    }
    if {$net eq "NULL"} {
        foreach entry $ranked {
            lassign $entry leaf gap
            if {$gap > 3 * $leaf_reach} break
            set driver [[$leaf getFirstOutput] getInst]
            set parent [[$driver findITerm A] getNet]
            if {[input_count $parent] < $max_fanout} {
                set net [new_leaf_buffer [$driver getMaster] $parent $place $pin_name]
                break
            }
        }
    }
    if {$net eq "NULL" && $pin_name ne "CLK" && [llength $ranked]} {
        set leaf [lindex [lindex $ranked 0] 0]
        set driver [[$leaf getFirstOutput] getInst]
        set moved {}
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne $pin_name} continue
            set gap [distance $place [center [$iterm getInst]]]
            if {![llength $moved] || $gap < [lindex $moved 1]} { set moved [list $iterm $gap] }
        }
        set net [new_leaf_buffer [$driver getMaster] $leaf $place $pin_name]
        set iterm [lindex $moved 0]
        $iterm disconnect
        $iterm connect $net
        note moved_sink [[$iterm getInst] getName] $pin_name [$leaf getName] [$net getName]
    }
    if {$net eq "NULL"} { error "no room on the $pin_name tree of [$root getName] near [$inst getName]" }
    [$inst findITerm $pin_name] connect $net
    touch $net
    note added_sink [$inst getName] $pin_name [$net getName]
}

set scan_root [[$block findBTerm scan_en] getNet]
foreach entry $eco_registers {
    lassign $entry name kind master data trees
    if {$kind ne "new"} continue
    set inst [$block findInst [db_name $name]]
    foreach tree $trees {
        lassign $tree pin_name partner
        attach $inst $pin_name $partner
    }
    attach $inst SCE [lindex [lindex $trees 0] 1]
}

# LEGAL PLACES
# Start cells are locked while the new ones are legalized into free sites, and get their status back.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus [dict get $start_cells [$inst getName]] }
}

# SCAN CHAINS
# Chains are traced from their inputs through the hold buffers to each scan data pin. A new flop goes into
# the hop where it adds the least wire, never after a synchronizer's first stage, with the core flops spread
# over the two core chains nearest them. The hop's hold buffers stay in front of the new flop.
proc scan_successor {net} {
    set work [list $net]
    while {[llength $work]} {
        set current [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend work [[$inst findITerm X] getNet]
            }
        }
    }
    return "NULL"
}

proc trace_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
        set scan_input [scan_successor $net]
        if {$scan_input eq "NULL"} break
        set inst [$scan_input getInst]
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    return $members
}

proc splice {chain_members position inst} {
    # inst goes between members position-1 and position; position 0 is right after the scan input
    set successor [lindex $chain_members $position]
    set scan_input [$successor findITerm SCD]
    set hop [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $hop
    $scan_input connect [[$inst findITerm Q] getNet]
    touch $hop
    touch [[$inst findITerm Q] getNet]
}

set chains {}
foreach chain [concat $core_chains 9] {
    dict set chains $chain [trace_chain $chain]
    note chain_before $chain [llength [dict get $chains $chain]]
}

proc hop_cost {members position inst} {
    set place [center $inst]
    set next [center [lindex $members $position]]
    if {$position == 0} { return [distance $place $next] }
    set previous [center [lindex $members [expr {$position - 1}]]]
    return [expr {[distance $previous $place] + [distance $place $next] - [distance $previous $next]}]
}

proc best_hop {members inst} {
    set best {}
    for {set position 0} {$position < [llength $members]} {incr position} {
        if {$position > 0 && [regexp {stage1} [[lindex $members [expr {$position - 1}]] getName]]} continue
        set cost [hop_cost $members $position $inst]
        if {![llength $best] || $cost < [lindex $best 1]} { set best [list $position $cost] }
    }
    return $best
}

set core_new {}
set ring_new {}
foreach inst $new_registers {
    set clock [[tree_root [[$inst findITerm CLK] getNet]] getBTerms]
    set port [[lindex $clock 0] getName]
    if {$port eq "core_clk"} { lappend core_new $inst } elseif {$port eq "ring_clk"} { lappend ring_new $inst } else {
        error "new flop [$inst getName] is clocked from $port, which has no chain rule"
    }
}

# The two core chains nearest the new core flops, by the sum of each flop's nearest member.
set chain_gaps {}
foreach chain $core_chains {
    set total 0
    foreach inst $core_new {
        set place [center $inst]
        set gap {}
        foreach member [dict get $chains $chain] {
            set d [distance $place [center $member]]
            if {$gap eq {} || $d < $gap} { set gap $d }
        }
        incr total $gap
    }
    lappend chain_gaps [list $chain $total]
}
set nearest_chains [lmap entry [lrange [lsort -integer -index 1 $chain_gaps] 0 1] { lindex $entry 0 }]
set share [expr {([llength $core_new] + 1) / 2}]
set taken {}
foreach chain $nearest_chains { dict set taken $chain 0 }
foreach inst $core_new {
    set choice {}
    foreach chain $nearest_chains {
        set members [dict get $chains $chain]
        if {[dict get $taken $chain] >= $share || [llength $members] >= $max_chain} continue
        set hop [best_hop $members $inst]
        if {![llength $choice] || [lindex $hop 1] < [lindex $choice 2]} { set choice [list $chain {*}$hop] }
    }
    if {![llength $choice]} { error "no core chain has room for [$inst getName]" }
    lassign $choice chain position cost
    set members [dict get $chains $chain]
    splice $members $position $inst
    dict set chains $chain [linsert $members $position $inst]
    dict incr taken $chain
    note scan_splice [$inst getName] $chain $position [expr {$cost / 1000.0}]
}
foreach inst $ring_new {
    set members [dict get $chains 9]
    lassign [best_hop $members $inst] position cost
    splice $members $position $inst
    dict set chains 9 [linsert $members $position $inst]
    note scan_splice [$inst getName] 9 $position [expr {$cost / 1000.0}]
}
foreach chain [concat $core_chains 9] {
    set traced [llength [trace_chain $chain]]
    if {$traced != [llength [dict get $chains $chain]]} {
        error "chain $chain traces $traced flops after stitching, [llength [dict get $chains $chain]] expected"
    }
    note chain_after $chain $traced
}

# RECORD
foreach net [dict keys $touched_nets] { note touched_net $net }
foreach inst [concat $new_registers $new_cells] { note added_cell [$inst getName] [[$inst getMaster] getName] }
note cells_added [expr {[llength $new_registers] + [llength $new_cells]}]
note cells_removed [llength $removed]
close $record

check_placement -verbose
write_db $env(FLOW_DIR)/10_eco_edit.odb
