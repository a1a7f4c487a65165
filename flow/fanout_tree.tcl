# HIGH-FANOUT TREES
# scan_en and the synchronized resets reach thousands of pins. Design repair strings such nets into long
# chains of buffers, so they get a balanced tree here: sinks are grouped by place, at most eight to a
# buffer as the library's fanout limit asks, level by level up to the driver.

set tree_buffer sg13g2_buf_4
set tree_fanout 8
set tree_threshold 200

proc tree_location {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most tree_fanout nodes along a serpentine whose bands hold about one group's share of area.
proc tree_groups {nodes} {
    global tree_fanout
    set xs [lmap node $nodes { lindex $node 1 }]
    set ys [lmap node $nodes { lindex $node 2 }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max(1, int(sqrt(double($width) * $height * $tree_fanout / [llength $nodes])))}]
    set keyed [lmap node $nodes {
        lassign $node iterm x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $node
    }]
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }]
    set groups {}
    for {set first 0} {$first < [llength $ordered]} {incr first $tree_fanout} {
        lappend groups [lrange $ordered $first [expr {$first + $tree_fanout - 1}]]
    }
    return $groups
}

proc build_fanout_tree {net} {
    global block tree_buffer tree_fanout
    set master [[ord::get_db] findMaster $tree_buffer]
    set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set nodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend nodes [list $iterm {*}[tree_location $iterm]]
    }
    set level 0
    set count 0
    while {[llength $nodes] > $tree_fanout} {
        set parents {}
        foreach group [tree_groups $nodes] {
            set name "${base}_tree${level}_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            set x [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 2 }]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $branch
            foreach node $group {
                set iterm [lindex $node 0]
                $iterm disconnect
                $iterm connect $branch
            }
            set input [$buffer findITerm A]
            $input connect $net
            lappend parents [list $input $x $y]
            incr count
        }
        set nodes $parents
        incr level
    }
    puts "fanout tree on [$net getName]: $count buffers in $level levels"
}

set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $sinks] <= $tree_threshold} continue
    if {[llength [lmap iterm $sinks { if {[[$iterm getMTerm] getName] ne "CLK"} continue; set iterm }]]} continue
    lappend tree_nets $net
}
foreach net $tree_nets {
    build_fanout_tree $net
}
