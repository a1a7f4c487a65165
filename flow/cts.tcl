source flow/corners.tcl
read_db $env(FLOW_DIR)/5_place.odb
read_constraints
define_scenes
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_* sg13g2_dfrbpq_*
              sg13g2_fill_* sg13g2_decap_*}

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# A new buffer at a place given in microns, its output on a new net.
proc add_buffer {master_name name x y} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $buffer setLocation [microns $x] [microns $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    return $buffer
}

proc move_loads {iterms buffer} {
    set net [[$buffer findITerm X] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc pin_centre {bterm} {
    global dbu
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core_lx [expr {[$core xMin] / double($dbu)}]

# CORE CLOCK TRUNK
# buf_16 stages about 240 um apart run from the west pin along the gap between the west macro pairs to
# the middle of the die. There the last stage feeds two taps: one for the registers and clock gates, and
# one for the SRAM clock pins, whose own shallow tree runs them ahead of the registers.
set trunk_cell sg13g2_buf_16
set trunk_pitch 240.0
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
lassign [pin_centre $core_port] pin_x trunk_y
set trunk_end_x [expr {round($die_centre_x / 0.48) * 0.48}]

set sram_loads {}
set register_loads {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_loads $iterm
    } else {
        lappend register_loads $iterm
    }
}

set stage_count [expr {int(ceil(($trunk_end_x - $core_lx) / $trunk_pitch)) + 1}]
set step [expr {($trunk_end_x - $core_lx - 2.0) / ($stage_count - 1)}]
set driver_net $core_net
set trunk {}
for {set stage 0} {$stage < $stage_count} {incr stage} {
    set x [expr {$core_lx + 2.0 + $stage * $step}]
    set buffer [add_buffer $trunk_cell core_clk_trunk_$stage $x [expr {$trunk_y - 1.9}]]
    [$buffer findITerm A] connect $driver_net
    set driver_net [[$buffer findITerm X] getNet]
    lappend trunk $buffer
}

set register_tap [add_buffer $trunk_cell core_clk_tap_registers $trunk_end_x $die_centre_y]
[$register_tap findITerm A] connect $driver_net
move_loads $register_loads $register_tap

set sram_tap [add_buffer sg13g2_buf_8 core_clk_tap_sram $trunk_end_x [expr {$trunk_y + 12.0}]]
[$sram_tap findITerm A] connect $driver_net
move_loads $sram_loads $sram_tap
lappend trunk $register_tap $sram_tap
puts "core clock trunk: [llength $trunk] buffers, $stage_count stages [format %.0f $step] um apart"

# LANE CLOCK ROOTS
# A root buffer under each lane clock pin feeds three leaf buffers for the 21 capture flops, seven flops
# each, and the driver of the rest of the lane domain. The capture branch is kept out of the tree builder,
# so that its levels stay short and even.
#
# Each capture leaf has a delay cell in front of it. The rest of the domain sits behind clock gates and
# arrives near 1.0 ns at the slow corner, and a bare capture branch reached its flops at 0.3 ns, beyond
# the 0.5 ns that sign-off allows port registers from the clock's mean. With the delay cell the capture
# flops come about 0.15 ns before the mean. Every data bit carries the same cell to keep its point.
set capture_delay_cell sg13g2_dlygate4sd3_1
set lane_trees {}
foreach lane {a b} {
    set port [$block findBTerm lane_${lane}_clk]
    set net [$port getNet]
    lassign [pin_centre $port] x y
    set capture {}
    set rest {}
    foreach iterm [$net getITerms] {
        if {[string match "$env(HIER_PREFIX)u_lane_${lane}_capture.capture_word*" [[$iterm getInst] getName]]} {
            lappend capture $iterm
        } else {
            lappend rest $iterm
        }
    }
    if {[llength $capture] != 21} {
        error "lane $lane has [llength $capture] capture flops on its clock pin, not 21"
    }

    set root [add_buffer sg13g2_buf_8 lane_${lane}_clk_root $x [expr {$y - 40.0}]]
    [$root findITerm A] connect $net
    set root_net [[$root findITerm X] getNet]

    set ordered [lsort -real -index 1 [lmap iterm $capture {
        lassign [[$iterm getInst] getLocation] ix iy
        list $iterm [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]
    }]]
    for {set group 0} {$group < 3} {incr group} {
        set members [lrange $ordered [expr {7 * $group}] [expr {7 * $group + 6}]]
        set gx [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / 7.0}]
        set gy [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / 7.0}]
        set delay [add_buffer $capture_delay_cell lane_${lane}_clk_capture_delay_$group $gx [expr {$gy - 11.78}]]
        [$delay findITerm A] connect $root_net
        set leaf [add_buffer sg13g2_buf_4 lane_${lane}_clk_capture_$group $gx [expr {$gy - 8.0}]]
        [$leaf findITerm A] connect [[$delay findITerm X] getNet]
        move_loads [lmap member $members { lindex $member 0 }] $leaf
        lappend trunk $delay $leaf
    }

    set branch [add_buffer sg13g2_buf_8 lane_${lane}_clk_rest $x [expr {$y - 60.0}]]
    [$branch findITerm A] connect $root_net
    move_loads $rest $branch
    lappend trunk $root $branch
    lappend lane_trees [[$branch findITerm X] getNet]
}

# LANE DATA DELAY
# Each data bit gets the capture branch's delay cell, then a short delay cell at its capture flop.
# Without the short one the data lead the clock by about 0.19 ns at the slow corner, at the edge of the
# design point; with it the point sits near zero at both corners. Both cells are the same on every bit.
set lane_delay_cell sg13g2_dlygate4sd1_1
foreach lane {a b} {
    for {set bit 0} {$bit < 21} {incr bit} {
        set data [get_pins "$env(HIER_PREFIX)u_lane_${lane}_capture.capture_word\\\[$bit\\\]\$_DFF_PP0_/D"]
        set flop [$block findInst "$env(HIER_PREFIX)u_lane_${lane}_capture.capture_word\\\[$bit\\\]\$_DFF_PP0_"]
        lassign [$flop getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set match [insert_buffer -buffer_cell $capture_delay_cell -load_pins [list $data] -location [list $x [expr {$y - 7.56}]] \
                       -buffer_name lane_${lane}_data_match_$bit -net_name lane_${lane}_data_match_$bit]
        set delay [insert_buffer -buffer_cell $lane_delay_cell -load_pins [list $data] -location [list $x [expr {$y - 3.78}]] \
                       -buffer_name lane_${lane}_data_delay_$bit -net_name lane_${lane}_data_delay_$bit]
        lappend trunk [$block findInst [get_full_name $match]] [$block findInst [get_full_name $delay]]
    }
}

# READOUT GATES
# The four gates on readout_active are open in every readout cycle, so their trees cost power for three
# quarters of the workload. The tree builder placed all four beside their common enable and reached flops
# 300 um away through three levels of buf_16. Each gate moves to the middle of its flops instead, and drives
# one buffer beside it (two where there are more than eight leaves), which drives leaf buffers of about eight
# flops each. A leaf is sized by its own spread, because its load is mostly wire. The peak finder's window
# gate, open for at most 33 of each pixel's 65 beats, gets the same tree.
# So do the other gates that are open through most of a readout or of binning: the window table's read
# gates, the gather's pair and group gates and the stream output gate. The tree builder's eight buf_16
# behind read port A took 6.7 uW a flop in a readout, against 1.6 to 2.0 uW for the hand-built trees.
# A gather pair's flops can spread over 700 um, and a buf_4 leaf across 719 um gave a clock pin slew of
# 149.7 ps against the 150 ps limit, so a leaf that spreads over 300 um is a buf_8.
proc place_of {iterm} {
    global dbu
    lassign [[$iterm getInst] getLocation] x y
    return [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centre {members} {
    set count [llength $members]
    return [list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}] \
                 [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]]
}

proc spread {members} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Splits members into the given number of groups of near equal size by halving along the wider side.
proc bisect {members groups} {
    if {$groups <= 1} {
        return [list $members]
    }
    lassign [spread $members] width height
    set ordered [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
    set first [expr {$groups / 2}]
    set cut [expr {round([llength $ordered] * double($first) / $groups)}]
    return [concat [bisect [lrange $ordered 0 [expr {$cut - 1}]] $first] \
                   [bisect [lrange $ordered $cut end] [expr {$groups - $first}]]]
}

set leaf_flops 8
set readout_gates {}
set hand_trees {
    readout_issue    u_readout.u_issue_gate
    readout_spine    u_readout.u_spine_gate
    readout_sort     u_readout.u_sort_gate
    readout_peak     u_readout.u_peak_gate
    readout_window   u_readout.u_window_gate
    readout_pair     u_readout.g_pair*.u_gate
    readout_group    u_readout.g_group*.u_gate
    table_read_a     u_window_table.u_read_a_gate
    table_read_b     u_window_table.u_read_b_gate
    stream_output    u_stream_out.u_output_gate
}
set hand_gates {}
foreach {label pattern} $hand_trees {
    set found [lsort [lmap inst [$block getInsts] {
        if {![string match "$env(HIER_PREFIX)${pattern}.u_gate" [$inst getName]]} continue
        $inst getName
    }]]
    if {$found eq ""} {
        error "no gate $pattern in the netlist"
    }
    set index 0
    foreach name $found {
        set group [expr {[llength $found] > 1 ? "${label}_$index" : $label}]
        lappend hand_gates $group $name
        incr index
    }
}
foreach {group name} $hand_gates {
    set gate [$block findInst $name]
    set path $name
    lappend readout_gates $gate
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] { if {[$iterm isOutputSignal]} continue; place_of $iterm }]
    lassign [centre $sinks] gx gy
    $gate setLocation [microns $gx] [microns $gy]

    set leaves {}
    set index 0
    foreach members [bisect $sinks [expr {int(ceil([llength $sinks] / double($leaf_flops)))}]] {
        lassign [centre $members] lx ly
        lassign [spread $members] width height
        set cell [expr {$width + $height > 300.0 ? "sg13g2_buf_8" : $width + $height > 80.0 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
        set leaf [add_buffer $cell clkbuf_${group}_leaf_$index $lx $ly]
        move_loads [lmap member $members { lindex $member 0 }] $leaf
        lappend leaves [list [$leaf findITerm A] $lx $ly]
        lappend trunk $leaf
        incr index
    }

    set index 0
    foreach members [bisect $leaves [expr {int(ceil([llength $leaves] / 8.0))}]] {
        set middle [add_buffer sg13g2_buf_8 clkbuf_${group}_$index [expr {$gx + 4.0 + 6.0 * $index}] $gy]
        [$middle findITerm A] connect $gated_net
        foreach member $members {
            [lindex $member 0] connect [[$middle findITerm X] getNet]
        }
        lappend trunk $middle
        incr index
    }
    puts "gate $path: [llength $sinks] flops, [llength $leaves] leaves, $index buffers beside the gate at [format %.0f,%.0f $gx $gy]"
}

# LEGAL PLACES FOR THE HAND-BUILT TREE
detailed_placement
foreach buffer $trunk {
    $buffer setPlacementStatus FIRM
    set_dont_touch [$buffer getName]
}

# NETS FOR THE TREE BUILDER
# Below the taps and root branches, and behind every clock gate, the tree builder makes the tree.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]] && $inst ni $::readout_gates} {
            lappend found [[$inst findITerm GCLK] getNet]
        }
    }
    return $found
}

set ring_net [[$block findBTerm ring_clk] getNet]
set gated_trees {}
foreach net [list [[$register_tap findITerm X] getNet] {*}$lane_trees $ring_net] {
    lappend gated_trees {*}[gated_nets $net]
}
set root_trees [list [[$register_tap findITerm X] getNet] [[$sram_tap findITerm X] getNet] $ring_net {*}$lane_trees]

# CLOCK TREES
# Trees behind the clock gates come first, so that the trees above them see each gate's own insertion
# delay and drive the gates early enough to balance them against the ungated registers.
set tree_options {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8}
clock_tree_synthesis -clk_nets [lmap net $gated_trees { $net getName }] {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $root_trees { $net getName }] {*}$tree_options -max_skew 0.2

# FANOUT OF THE BUILT TREES
# The tree builder can hang more than the kit's fanout limit of 8 on a branch net (ten leaves on lane B's
# branch in one layout). The loads of such a net are split by place, and the far half moves behind a copy
# of the driving buffer.
set max_clock_fanout 8
set trunk_names [lmap buffer $trunk { $buffer getName }]
foreach net [$block getNets] {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $max_clock_fanout} continue
    if {![string match clkbuf_* [$driver getName]] && [$driver getName] ni $trunk_names} continue
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} continue
    set ordered [lsort -real -index 1 [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] ix iy
        list $iterm [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]
    }]]
    set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set mx [expr {[tcl::mathop::+ {*}[lmap member $moved { lindex $member 1 }]] / [llength $moved]}]
    set my [expr {[tcl::mathop::+ {*}[lmap member $moved { lindex $member 2 }]] / [llength $moved]}]
    set name [$driver getName]_split
    set buffer [insert_buffer -buffer_cell $master -load_pins [lmap member $moved { get_pins [[lindex $member 0] getName] }] \
                    -location [list $mx $my] -buffer_name $name -net_name $name]
    puts "clock net [$net getName]: [llength $loads] loads, [llength $moved] moved behind [get_full_name $buffer]"
}

# READ DATA CAPTURE
# The SRAM read into each bank's U stage lives on the SRAM clock lead, which is held to the design's window
# on the mean of all registers. Where the design names a cell, each U stage gate takes its clock through one
# more buffer of that cell, so the read gains the buffer's delay without moving the lead. That puts the U
# stage at the top of the register tree, and the core skew, which counts the SRAM pins, then needs the lead
# lower in its window. The U stage's paths into port B pay the delay, and they have room.
if {$env(READ_CAPTURE_DELAY_CELL) ne ""} {
    foreach gate [$block getInsts] {
        if {![string match "$env(HIER_PREFIX)g_bank*.u_bank.u_u_gate.u_gate" [$gate getName]]} continue
        lassign [$gate getLocation] x y
        set name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]_capture_delay
        set buffer [insert_buffer -buffer_cell $env(READ_CAPTURE_DELAY_CELL) -load_pins [list [get_pins "[$gate getName]/CLK"]] \
                        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]] -buffer_name $name -net_name $name]
        set_dont_touch [list [get_full_name $buffer]]
        puts "read capture delay [get_full_name $buffer] before [$gate getName]"
    }
}

# Spare flops are left free until here, because a dont_touch flop stops the tree builder.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

write_db $env(FLOW_DIR)/6_1_tree.odb

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_constraints
sram_hold_target
scan_enable_repair_bound
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The SRAM tree is shallower than the register tree, so it runs further ahead than the design's lead
# window (0.35 to 0.45 ns for the 64-pixel layout's read path at 7.5 ns). The core skew counts the SRAM
# pins, so a lead much above 0.5 ns breaks its limit. Buffers in front of the tap take up the rest. A
# buffer moves the lead by about 0.1 ns, so the chain is then sized, or cut by its last buffer, for the
# lead nearest the target at the slow corner. Sign-off has read the routed lead 0.003 to 0.04 ns under this
# placement estimate, so the target sits above the middle of the window.
set lead_target $env(SRAM_LEAD_AIM)
set lead_cell sg13g2_buf_2
set trim_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc sram_lead {} {
    estimate_parasitics -placement
    lassign [sink_latencies core_clk func_slow] registers macros
    return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - [tcl::mathfunc::max {*}$macros]}]
}

set lead [sram_lead]
set lead_buffers {}
set lead_before $lead
puts [format "SRAM clock lead %.3f ns after 0 buffers" $lead]
while {$lead > $lead_target && [llength $lead_buffers] < 6} {
    set location [list [expr {[lindex [$sram_tap getLocation] 0] / double($dbu)}] \
                       [expr {[lindex [$sram_tap getLocation] 1] / double($dbu) - 3.78}]]
    unset_dont_touch [$sram_tap getName]
    set buffer [insert_buffer -buffer_cell $lead_cell -load_pins [list [get_pins [$sram_tap getName]/A]] \
                    -location $location -buffer_name core_clk_sram_lead -net_name core_clk_sram_lead]
    set_dont_touch [list [$sram_tap getName] [get_full_name $buffer]]
    lappend lead_buffers [$block findInst [get_full_name $buffer]]
    set lead_before $lead
    set lead [sram_lead]
    puts [format "SRAM clock lead %.3f ns after %d buffers" $lead [llength $lead_buffers]]
}

# The chain's buffers then take sizes of their own, every mix of the trim cells in turn, with the chain
# as built and without its last buffer, because one size for all moves the lead in steps of up to 0.07 ns
# and a buffer more or less by 0.1 ns, against a window 0.1 ns wide.
proc size_mixes {count cells} {
    if {$count == 0} {
        return [list {}]
    }
    set mixes {}
    foreach index [lsort -integer -unique [lmap cell $cells { lsearch $cells $cell }]] {
        foreach rest [size_mixes [expr {$count - 1}] [lrange $cells $index end]] {
            lappend mixes [concat [list [lindex $cells $index]] $rest]
        }
    }
    return $mixes
}

proc sram_lead_with {buffers cells} {
    global db
    foreach buffer $buffers cell $cells { $buffer swapMaster [$db findMaster $cell] }
    return [sram_lead]
}

proc cut_last_lead_buffer {} {
    global lead_buffers sram_tap
    set last [lindex $lead_buffers end]
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm X] getNet]
    $sram_tap setDoNotTouch 0
    [$sram_tap findITerm A] connect $input_net
    $sram_tap setDoNotTouch 1
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    set lead_buffers [lrange $lead_buffers 0 end-1]
}

if {[llength $lead_buffers]} {
    foreach buffer $lead_buffers { $buffer setDoNotTouch 0 }
    set best_error inf
    foreach cells [size_mixes [llength $lead_buffers] $trim_cells] {
        set lead [sram_lead_with $lead_buffers $cells]
        puts [format "SRAM clock lead %.3f ns with buffers of %s" $lead [join $cells {, }]]
        if {abs($lead - $lead_target) < $best_error} {
            set best_cells $cells
            set best_error [expr {abs($lead - $lead_target)}]
        }
    }
    set full_cells $best_cells
    set full_error $best_error
    cut_last_lead_buffer
    set best_error inf
    foreach cells [size_mixes [llength $lead_buffers] $trim_cells] {
        set lead [sram_lead_with $lead_buffers $cells]
        puts [format "SRAM clock lead %.3f ns with buffers of %s" $lead [join $cells {, }]]
        if {abs($lead - $lead_target) < $best_error} {
            set best_cells $cells
            set best_error [expr {abs($lead - $lead_target)}]
        }
    }
    if {$full_error < $best_error} {
        # The whole chain came nearer: its last buffer goes back in front of the tap.
        set location [list [expr {[lindex [$sram_tap getLocation] 0] / double($dbu)}] \
                           [expr {[lindex [$sram_tap getLocation] 1] / double($dbu) - 3.78}]]
        unset_dont_touch [$sram_tap getName]
        set buffer [insert_buffer -buffer_cell $lead_cell -load_pins [list [get_pins [$sram_tap getName]/A]] \
                        -location $location -buffer_name core_clk_sram_lead -net_name core_clk_sram_lead]
        set_dont_touch [list [$sram_tap getName]]
        lappend lead_buffers [$block findInst [get_full_name $buffer]]
        set best_cells $full_cells
    }
    set lead [sram_lead_with $lead_buffers $best_cells]
    foreach buffer $lead_buffers { $buffer setDoNotTouch 1 }
    puts [format "SRAM clock lead %.3f ns with buffers of %s" $lead [join $best_cells {, }]]
}

# SMALL TREES
# A clock net that a port or a clock gate drives straight into registers gets a buffer of its own.
set unbuffered {}
foreach pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        set cell [get_property [get_property [lindex $drivers 0] instance] ref_name]
        if {![string match *lgcp* $cell]} continue
    } elseif {![llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    lappend unbuffered [get_full_name $net]
}
foreach name [lsort -unique $unbuffered] {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
                    -buffer_name [regsub -all {[^A-Za-z0-9_]} $name _]_clkbuf \
                    -net_name [regsub -all {[^A-Za-z0-9_]} $name _]_clkbuf]
    puts "small clock tree on $name: buffer [get_full_name $buffer]"
}
estimate_parasitics -placement

# TIMING REPAIR
# Setup repair runs only where setup misses its margin, because with slack in hand it removes and rebuilds
# thousands of buffers for area. Hold is repaired at every scene, and keeps the 0.1 ns that hold into the
# SRAMs needs.
set setup_margin 0.1
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin 0.1

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $env(FLOW_DIR)/6_cts.odb
write_def $env(FLOW_DIR)/6_cts.def
