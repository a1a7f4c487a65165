source flow/libraries.tcl
read_db $env(START_DB)
source $env(ECO_PLAN)

set block [ord::get_db_block]
set record [open $env(ECO_RECORD) w]
proc note {args} {
    global record
    puts $record [join $args "\t"]
    puts [join $args " "]
}

# The database keeps bus brackets in flat names escaped.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# START
# The spares must come as the release left them: every one held, so that nothing since has used them.
set spare_count 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spare_count
    if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
}
if {$spare_count == 0} { error "the start database has no spare cells" }
if {[llength $loose]} {
    error "[llength $loose] of $spare_count spares in the start database lack dont_touch, first [lindex $loose 0]"
}
note start_spares $spare_count
set cell_count [llength [$block getInsts]]

set touched_nets {}
proc touch {net} {
    global touched_nets
    dict set touched_nets [$net getName] 1
}

# A held net, such as a spare cluster's tie net, is released only for the change itself.
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        if {$held} { $old setDoNotTouch 0 }
        $iterm disconnect
        if {$held} { $old setDoNotTouch 1 }
        touch $old
    }
    if {$net ne "NULL"} {
        set held [$net isDoNotTouch]
        if {$held} { $net setDoNotTouch 0 }
        $iterm connect $net
        if {$held} { $net setDoNotTouch 1 }
        touch $net
    }
}

proc plan_net {kind name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} { error "net $name of the plan ($kind) is not in the database" }
    return $net
}

# NEW NETS
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "new net $name already exists" }
    odb::dbNet_create $block $name
}

# SPARES
# A used spare leaves its cluster's ties, loses dont_touch and takes the plan's nets. Pins the plan does
# not name stay open.
foreach entry $eco_spares {
    lassign $entry name master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare $name is not in the database" }
    if {[[$inst getMaster] getName] ne $master} { error "spare $name is a [[$inst getMaster] getName], not a $master" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] ne "NULL"} { rewire $iterm NULL }
    }
    foreach pin $pins {
        lassign $pin pin_name kind net_name
        rewire [$inst findITerm $pin_name] [plan_net $kind $net_name]
    }
    note used_spare $name $master
}

# MOVED PINS
# The changed register's data pin, and each scan hop that now passes through a new flop.
foreach entry $eco_moves {
    lassign $entry name pin_name kind net_name
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "cell $name of the plan is not in the database" }
    rewire [$inst findITerm $pin_name] [plan_net $kind $net_name]
    note moved_pin $name $pin_name $net_name
}

# RECORD
if {[llength [$block getInsts]] != $cell_count} { error "the edit changed the cell count" }
foreach net [dict keys $touched_nets] { note touched_net $net }
note spares_used [llength $eco_spares]
close $record

write_db $env(FLOW_DIR)/10_eco_edit.odb
