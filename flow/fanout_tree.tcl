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

# Groups of at most tree_fanout nodes, by halving the set across its longer side until each part is small
# enough. Each group then covers a compact patch however densely its unit is packed. Bands of a fixed
# height would give tall, narrow groups in the dense spine.
proc tree_groups {nodes} {
    global tree_fanout
    set count [llength $nodes]
    if {$count <= $tree_fanout} {
        return [list $nodes]
    }
    set xs [lmap node $nodes { lindex $node 1 }]
    set ys [lmap node $nodes { lindex $node 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set ordered [lsort -integer -index $axis $nodes]
    set groups [expr {($count + $tree_fanout - 1) / $tree_fanout}]
    set split [expr {($groups / 2) * $tree_fanout}]
    return [concat [tree_groups [lrange $ordered 0 [expr {$split - 1}]]] [tree_groups [lrange $ordered $split end]]]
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
