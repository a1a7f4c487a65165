# SCAN CHAINS
# Chains follow the clock domains: the last three shift on lane_a_clk, lane_b_clk and ring_clk, and all
# before them on core_clk (0 to 6 of ten chains at 64 pixels, 0 to 8 of twelve at 80). Flops are ordered
# along a serpentine over the placed core and the core list is cut into equal chains, so that every shift
# path is short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set core_chains {}
for {set chain 0} {$chain < $chain_count - 3} {incr chain} { lappend core_chains $chain }
set chain_domains [list core_clk $core_chains lane_a_clk [expr {$chain_count - 3}] \
                       lane_b_clk [expr {$chain_count - 2}] ring_clk [expr {$chain_count - 1}]]
set band_height 50.0

# The clock port behind a flop's clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} { set clock_input [$inst getFirstInput] }
        set net [$clock_input getNet]
    }
    return ""
}

proc output_net {inst name} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $q connect $net
    }
    return $net
}

# FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend flops $port $inst
}

# A synchronizer's first stage is stitched right ahead of its second, so that no chain ends on it and its
# output reaches no other flop.
proc next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            return [$load getInst]
        }
    }
    error "synchronizer stage [$inst getName] drives no flop"
}

proc serpentine_units {insts} {
    global band_height dbu
    set followers {}
    foreach inst $insts {
        if {[regexp {stage1} [$inst getName]]} {
            set second [next_stage $inst]
            dict set followers $inst $second
        }
    }
    set taken {}
    foreach second [dict values $followers] { dict set taken $second 1 }
    set keyed {}
    foreach inst $insts {
        if {[dict exists $taken $inst]} continue
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        set unit [list $inst]
        if {[dict exists $followers $inst]} { lappend unit [dict get $followers $inst] }
        lappend keyed [list $band $along $unit]
    }
    # lsort is stable, so the outer sort, by band, sets the order and the inner one orders each band.
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# STITCHING
set tie_nets {}
dict for {port chains} $chain_domains {
    if {![dict exists $flops $port]} {
        error "no scan flop is clocked from $port"
    }
    set units [serpentine_units [dict get $flops $port]]
    set total [llength [concat {*}$units]]
    set share [expr {double($total) / [llength $chains]}]
    set count 0
    set chain_units {}
    foreach unit $units {
        set chain [lindex $chains [expr {min([llength $chains] - 1, int($count / $share))}]]
        dict lappend chain_units $chain {*}$unit
        incr count [llength $unit]
    }

    foreach chain $chains {
        set members [dict get $chain_units $chain]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set position 0
        foreach inst $members {
            set data [$inst findITerm SCD]
            if {[$data getNet] ne "NULL"} { $data disconnect }
            $data connect $net
            set net [output_net $inst "scan_chain${chain}_$position"]
            incr position
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            lappend tie_nets $tied
        }
        $scan_out connect $net
        puts [format "scan chain %d on %s: %d flops" $chain $port [llength $members]]
    }
}

# The RTL ties the scan outputs low, and those tie cells now drive nothing.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
