# SPARE CELLS
# Clusters of spare cells, so that a later fix can be made in metal and via masks alone. The stage runs in
# placement after the scan stitch and the tie sharing, so that neither script sees a spare. Each cluster is
# placed FIRM on a lattice over the logic area: the north strip above the macro columns, the spine between
# them and the channel inside each macro pair. Every standard-cell site of these areas lies within
# $spare_radius um (Manhattan) of each cell of a cluster, and the project's spare check measures it on the
# routed design.
#
# A cluster holds two rows of cells: the two scan flops with the cluster's tie cells between them, and the
# gates and buffers. Every input goes to the tie cells (RESET_B high, SCE and CLK low, the others
# alternating between the two, so that neighbouring pins of one net do not draw Metal2 jogs), and every
# output is left open. Gates, buffers, ties and tie nets are dont_touch; the flops stay free until the
# clock tree is built, and the clock tree stage then marks them. The stage writes the table of clusters
# to $env(FLOW_DIR)/spare_clusters.csv.

set spare_radius 200.0
# The lattice is laid for a smaller radius, the design's setting, since a site must reach every cell of a
# cluster and the farthest cell centre lies about 20 um from the cluster's centre. Clusters moved aside
# for the lane capture regions take more of the margin in a taller north strip.
set lattice_radius $env(SPARE_LATTICE_RADIUS)
# Lane capture regions: the lane front ends' capture flops, delay cells and root buffers lie within
# 50 um of the core's top edge and 40 um beside the outermost lane pin.
set capture_depth 50.0
set capture_side 40.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# name, master, row (0: flops and ties, 1: gates and buffers)
set spare_cells {
    {ff_0     sg13g2_sdfrbpq_1 0}
    {tielo    sg13g2_tielo     0}
    {tiehi    sg13g2_tiehi     0}
    {ff_1     sg13g2_sdfrbpq_1 0}
    {aoi22_0  sg13g2_a22oi_1   1}
    {nand2_0  sg13g2_nand2_1   1}
    {nand2_1  sg13g2_nand2_1   1}
    {nor2_0   sg13g2_nor2_1    1}
    {nor2_1   sg13g2_nor2_1    1}
    {aoi21_0  sg13g2_a21oi_1   1}
    {oai21_0  sg13g2_o21ai_1   1}
    {xnor2_0  sg13g2_xnor2_1   1}
    {inv_0    sg13g2_inv_1     1}
    {inv_1    sg13g2_inv_1     1}
    {buf_0    sg13g2_buf_2     1}
    {buf_1    sg13g2_buf_4     1}
    {clkbuf_0 sg13g2_buf_8     1}
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc row_widths {} {
    global spare_cells db
    set widths {0 0}
    foreach cell $spare_cells {
        lassign $cell name master_name row
        set width [[$db findMaster $master_name] getWidth]
        lset widths $row [expr {[lindex $widths $row] + $width}]
    }
    return $widths
}

# GEOMETRY
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set cluster_width [um [tcl::mathfunc::max {*}[row_widths]]]
set cluster_height [expr {2 * $row_height}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[llength $macro_boxes] == 0} { error "spare cells: no macros to lay the logic area around" }

# The extent of the placement rows in a box, from the rows that span it widest, so that a row cut short by
# a macro's halo at the edge of an area is left out.
proc row_extent {x0 y0 x1 y1} {
    global block
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rx0 [expr {max([um [$box xMin]], $x0)}]
        set rx1 [expr {min([um [$box xMax]], $x1)}]
        set ry0 [um [$box yMin]]
        set ry1 [um [$box yMax]]
        set centre [expr {($ry0 + $ry1) / 2.0}]
        if {$rx1 <= $rx0 || $centre <= $y0 || $centre >= $y1} continue
        lappend spans [list $rx0 $ry0 $rx1 $ry1 [expr {$rx1 - $rx0}]]
    }
    if {![llength $spans]} { return {} }
    set widest [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 4 }]]
    set spans [lmap span $spans { if {[lindex $span 4] < $widest - 1.0} continue; set span }]
    return [list [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 0 }]] \
                 [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 1 }]] \
                 [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 2 }]] \
                 [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 3 }]]]
}

# Column macros stand flush with the core's west or east edge, and any other macro stands in the spine.
set columns_top [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]
set west_boxes [lmap box $macro_boxes { if {[lindex $box 0] > $core_lx + 1.0} continue; set box }]
set east_boxes [lmap box $macro_boxes { if {[lindex $box 2] < $core_ux - 1.0} continue; set box }]
set spine_boxes [lmap box $macro_boxes { if {$box in $west_boxes || $box in $east_boxes} continue; set box }]
set west_right [tcl::mathfunc::max {*}[lmap box $west_boxes { lindex $box 2 }]]
set east_left [tcl::mathfunc::min {*}[lmap box $east_boxes { lindex $box 0 }]]

# Areas: name, box. Channels are the rows between the two macros of a pair; the two rows between pair
# backs belong to the clock trunk and are no area. A pair in the spine splits it into the part above the
# pair and one part beside it on each side.
set areas {}
set box [row_extent $core_lx $columns_top $core_ux $core_uy]
lappend areas [list north $box]
# Rows stop 5 um short of the macros, as the floorplan cuts them.
set row_halo 5.0
if {![llength $spine_boxes]} {
    set box [row_extent [expr {$west_right + $row_halo}] $core_ly [expr {$east_left - $row_halo}] $columns_top]
    lappend areas [list spine $box]
} else {
    set spine_top [tcl::mathfunc::max {*}[lmap box $spine_boxes { lindex $box 3 }]]
    set pair_left [tcl::mathfunc::min {*}[lmap box $spine_boxes { lindex $box 0 }]]
    set pair_right [tcl::mathfunc::max {*}[lmap box $spine_boxes { lindex $box 2 }]]
    set box [row_extent [expr {$west_right + $row_halo}] $spine_top [expr {$east_left - $row_halo}] $columns_top]
    lappend areas [list spine $box]
    set box [row_extent [expr {$west_right + $row_halo}] $core_ly [expr {$pair_left - $row_halo}] $spine_top]
    lappend areas [list spine_west $box]
    set box [row_extent [expr {$pair_right + $row_halo}] $core_ly [expr {$east_left - $row_halo}] $spine_top]
    lappend areas [list spine_east $box]
}
set channel_count 0
foreach lower [lsort -real -index 1 [lsort -real -index 0 $macro_boxes]] {
    set above {}
    foreach other $macro_boxes {
        if {[lindex $other 0] == [lindex $lower 0] && [lindex $other 1] > [lindex $lower 3]} { lappend above $other }
    }
    if {![llength $above]} continue
    set upper [lindex [lsort -real -index 1 $above] 0]
    if {[lindex $upper 1] - [lindex $lower 3] > 40.0} {
        set box [row_extent [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
        if {$box eq {}} continue
        lappend areas [list "channel$channel_count" $box]
        incr channel_count
    }
}

# Keep-outs: the lane capture regions under the north pins, and the band of the core clock trunk, which
# runs from the west pin along the gap between the west pairs into the spine.
set keepouts {}
foreach lane {a b} {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {![string match "lane_${lane}_*" [$bterm getName]] || [string match "*_rst_n" [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
    }
    if {![llength $xs]} { error "spare cells: no pins of lane $lane" }
    lappend keepouts [list "lane_${lane}_capture" [expr {[tcl::mathfunc::min {*}$xs] - $capture_side}] \
        [expr {$core_uy - $capture_depth}] [expr {[tcl::mathfunc::max {*}$xs] + $capture_side}] $core_uy]
}
set clock_pin [$block findBTerm core_clk]
set clock_y [um [[$clock_pin getBBox] yMin]]
lappend keepouts [list core_clk_trunk $core_lx [expr {$clock_y - 20.0}] [expr {($core_lx + $core_ux) / 2 + 20.0}] [expr {$clock_y + 20.0}]]

proc overlapping_keepout {x0 y0 x1 y1} {
    global keepouts
    foreach keepout $keepouts {
        lassign $keepout name kx0 ky0 kx1 ky1
        if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} { return $keepout }
    }
    return {}
}

# LATTICE
# Rows of centres from the bottom edge of an area to its top edge, no more than the radius apart, and in
# each row centres from the left edge to the right edge, alternate rows on the midpoints. A point between
# two rows a distance dy apart, with centres s apart, is then within (s/2 + dy)/2 of one. An area lower
# than the radius takes one row, with centres s apart where s/2 plus half its height is the radius.
proc lattice {x0 y0 x1 y1 radius} {
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set points {}
    if {$height <= $radius} {
        set pitch [expr {2.0 * ($radius - $height / 2.0)}]
        set count [expr {max(1, int(ceil($width / $pitch)))}]
        set step [expr {$width / $count}]
        for {set i 0} {$i < $count} {incr i} {
            lappend points [list [expr {$x0 + ($i + 0.5) * $step}] [expr {($y0 + $y1) / 2.0}]]
        }
        return $points
    }
    set rows [expr {int(ceil($height / $radius)) + 1}]
    set dy [expr {$height / ($rows - 1)}]
    set pitch [expr {2.0 * (2.0 * $radius - $dy)}]
    set count [expr {int(ceil($width / $pitch)) + 1}]
    set step [expr {$width / ($count - 1)}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$y0 + $row * $dy}]
        if {$row % 2 == 0} {
            for {set i 0} {$i < $count} {incr i} { lappend points [list [expr {$x0 + $i * $step}] $y] }
        } else {
            for {set i 0} {$i < $count - 1} {incr i} { lappend points [list [expr {$x0 + ($i + 0.5) * $step}] $y] }
        }
    }
    return $points
}

# A cluster's lower left corner: inside its area, on the site grid and on a row boundary.
proc snap_origin {x y box} {
    global cluster_width cluster_height site_width row_height core_lx core_ly
    lassign $box ax0 ay0 ax1 ay1
    set x [expr {min(max($x, $ax0), $ax1 - $cluster_width)}]
    set y [expr {min(max($y, $ay0), $ay1 - $cluster_height)}]
    set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    if {$x < $ax0 - 1e-6} { set x [expr {$x + $site_width}] }
    if {$x + $cluster_width > $ax1 + 1e-6} { set x [expr {$x - $site_width}] }
    set y [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
    if {$y + $cluster_height > $ay1 + 1e-6} { set y [expr {$y - $row_height}] }
    if {$y < $ay0 - 1e-6} { set y [expr {$y + $row_height}] }
    return [list $x $y]
}

# The clusters for a lattice centre. One that would touch a lane capture region is replaced by two at its
# height, one on each side of the region, and one that would touch the trunk band moves just above or
# below it, to the nearer side unless its area ends there.
proc cluster_origins {cx cy box} {
    global cluster_width cluster_height site_width row_height
    lassign [snap_origin [expr {$cx - $cluster_width / 2.0}] [expr {$cy - $cluster_height / 2.0}] $box] x y
    set keepout [overlapping_keepout $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
    if {$keepout eq {}} { return [list [list $x $y]] }
    lassign $keepout name kx0 ky0 kx1 ky1
    set above [list $x [expr {$ky1 + $row_height / 2}]]
    set below [list $x [expr {$ky0 - $cluster_height - $row_height / 2}]]
    if {[string match lane_* $name]} {
        set candidates [list [list [list [expr {$kx0 - $cluster_width - $site_width}] $y]] \
                             [list [list [expr {$kx1 + $site_width}] $y]]]
    } elseif {$cy >= ($ky0 + $ky1) / 2} {
        set candidates [list [list $above $below]]
    } else {
        set candidates [list [list $below $above]]
    }
    set origins {}
    foreach choices $candidates {
        set origin {}
        foreach choice $choices {
            lassign [snap_origin {*}$choice $box] x y
            if {[overlapping_keepout $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]] eq {}} {
                set origin [list $x $y]
                break
            }
        }
        if {$origin eq {}} {
            error [format "spare cells: no room for a cluster near (%.1f, %.1f)" $cx $cy]
        }
        lappend origins $origin
    }
    return $origins
}

proc row_at {x y} {
    global block dbu
    set px [expr {round($x * $dbu) + 1}]
    set py [expr {round($y * $dbu) + 1}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} { return $row }
    }
    return NULL
}

# CLUSTERS
set origins {}
foreach area $areas {
    lassign $area area_name box
    lassign $box ax0 ay0 ax1 ay1
    foreach point [lattice $ax0 $ay0 $ax1 $ay1 $lattice_radius] {
        lassign $point cx cy
        foreach candidate [cluster_origins $cx $cy $box] {
            lassign $candidate x y
            # A place that another area's lattice already holds, as where the spine meets the north
            # strip, is not laid twice.
            set taken 0
            foreach origin $origins {
                lassign $origin other_area ox oy
                if {abs($ox - $x) + abs($oy - $y) < $cluster_width} { set taken 1 ; break }
            }
            if {!$taken} { lappend origins [list $area_name $x $y] }
        }
    }
}

set tie_high_pins {RESET_B}
set tie_low_pins {CLK SCE}
set table [open $env(FLOW_DIR)/spare_clusters.csv w]
puts $table "# Spare cell clusters of $env(DESIGN_TOP), written by flow/spares.tcl in the placement stage (make place)."
puts $table "# Coordinates in um: the cluster's lower left corner and upper right corner. Cells are named spare_<cluster>_<cell>."
puts $table "cluster,area,x0,y0,x1,y1,cells"
set cluster_index 0
set spare_total 0
foreach origin [lsort -index 0 [lsort -real -index 2 [lsort -real -index 1 $origins]]] {
    lassign $origin area_name x y
    set cluster [format "c%02d" $cluster_index]
    set offsets {0 0}
    set insts {}
    foreach cell $spare_cells {
        lassign $cell cell_name master_name row
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare cells: no master $master_name" }
        set cx [expr {$x + [um [lindex $offsets $row]]}]
        set cy [expr {$y + $row * $row_height}]
        set placement_row [row_at $cx $cy]
        if {$placement_row eq "NULL"} { error [format "spare cells: no row under %s at (%.2f, %.2f)" $cluster $cx $cy] }
        set inst [odb::dbInst_create $block $master "spare_${cluster}_${cell_name}"]
        $inst setOrient [$placement_row getOrient]
        $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $inst setPlacementStatus FIRM
        lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
        lappend insts $inst
    }
    set high_net [odb::dbNet_create $block "spare_${cluster}_tie_high"]
    set low_net [odb::dbNet_create $block "spare_${cluster}_tie_low"]
    [[$block findInst "spare_${cluster}_tiehi"] findITerm L_HI] connect $high_net
    [[$block findInst "spare_${cluster}_tielo"] findITerm L_LO] connect $low_net
    set free_pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in $tie_high_pins} {
                $iterm connect $high_net
            } elseif {$pin in $tie_low_pins} {
                $iterm connect $low_net
            } else {
                lappend free_pins $iterm
            }
        }
    }
    # Free inputs alternate between the two tie nets in their order along the rows.
    set index 0
    foreach entry $free_pins {
        $entry connect [expr {$index % 2 ? $high_net : $low_net}]
        incr index
    }
    foreach inst $insts {
        if {![string match "*_ff_*" [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    set x1 [expr {$x + $cluster_width}]
    set y1 [expr {$y + $cluster_height}]
    puts $table [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%s" $cluster $area_name $x $y $x1 $y1 \
        [join [lmap inst $insts { format "%s:%s" [$inst getName] [[$inst getMaster] getName] }] " "]]
    incr cluster_index
    incr spare_total [llength $insts]
}
close $table
puts [format "spare cells: %d clusters, %d cells, lattice radius %.0f um, areas %s" $cluster_index $spare_total \
    $lattice_radius [join [lmap area $areas { lindex $area 0 }] " "]]
