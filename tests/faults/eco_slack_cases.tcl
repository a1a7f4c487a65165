# deliberate test bug: synthetic plan tables for the ECO slack stage (make eco-slack-faults). A spare inverter
# in front of the D input of a register with ample slack, from its nearest cluster, and of the worst core_clk
# endpoint at the fastest grade, from a cluster about FAR_UM away. A new spare flop beside the ample register
# on a scan_en leaf with ample capture slack, and one whose SCE leaf has the least capture slack, placed so
# that the wire from the leaf's driver costs 0.25 ns more than that slack.
set env(CORNERS) slow
set env(MODES) {func capture}
set env(CORE_PERIOD_NS) [lindex $env(GRADE_PERIODS) end]
source flow/corners.tcl
read_db $env(DB)
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(OUT)/cases_slow.spef
read_spef $env(OUT)/cases_slow.spef
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc register_of {end} {
    return [get_full_name [get_property [get_property $end endpoint] instance]]
}

proc center {name} {
    global block unit
    set box [[$block findInst [string map {[ \\[ ] \\]} $name]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc worst_from {name} {
    set ends [find_timing_paths -scenes func_slow -path_delay max -from [get_cells $name] -group_path_count 1]
    return [tcl::mathfunc::min 1e9 {*}[lmap end $ends {get_property $end slack}]]
}

# SPARES BY DISTANCE
set inverters {}
set flops {}
set stream [open $env(SPARE_TABLE)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match cluster,* $line]} continue
    set cluster [lindex [split $line ,] 0]
    lappend inverters [list $cluster spare_${cluster}_inv_0]
    lappend flops [list $cluster spare_${cluster}_ff_0]
}
close $stream

proc spare_at {name distance {spares inverters}} {
    upvar #0 $spares entries
    set here [center $name]
    set best {}
    foreach entry $entries {
        lassign $entry cluster instance
        set there [center $instance]
        set gap [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
        if {$best eq "" || abs($gap - $distance) < abs([lindex $best 2] - $distance)} {
            set best [list $cluster $instance $gap]
        }
    }
    return $best
}

proc write_case {file register spare} {
    lassign $spare cluster inverter
    set d_net [get_full_name [get_nets -of_objects [get_pins $register/D]]]
    set stream [open $file w]
    puts $stream "instance\tmaster\tcluster\trole\tconnections"
    puts $stream "$inverter\tsg13g2_inv_1\t$cluster\tgate of $register\tA=$d_net,Y=eco_slack_${inverter}_Y"
    close $stream
    puts "[file tail $file]: $inverter of $cluster at [format %.1f [lindex $spare 2]] um gates $register/D"
}

# TIGHT
set worst [find_timing_paths -scenes func_slow -path_delay max -path_group core_clk -group_path_count 1]
set tight [register_of $worst]
write_case $env(OUT)/tight.tsv $tight [spare_at $tight $env(FAR_UM)]

# AMPLE
# The first core_clk register, in endpoint order, with at least AMPLE_NS of slack on both sides.
set ample {}
foreach end [find_timing_paths -scenes func_slow -path_delay max -path_group core_clk -slack_min $env(AMPLE_NS) \
        -group_path_count 200 -endpoint_path_count 1] {
    set name [register_of $end]
    if {[get_pins -quiet $name/D] eq "" || [worst_from $name] < $env(AMPLE_NS)} continue
    set ample $name
    break
}
if {$ample eq ""} { error "no core_clk register has $env(AMPLE_NS) ns on both sides" }
write_case $env(OUT)/ample.tsv $ample [spare_at $ample 0]

# SCAN ENABLE LEAVES
# Nets that feed an SCE pin from scan_en, with the worst capture slack through each and its driver.
set leaves {}
foreach pin [get_pins -hierarchical */SCE] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $leaves [get_full_name $net]]} continue
    set paths [find_timing_paths -scenes capture_slow -path_delay max -from [get_ports scan_en] -through $net \
        -group_path_count 1 -endpoint_path_count 1]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $paths] || [llength $driver] != 1} continue
    dict set leaves [get_full_name $net] [list [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property $driver instance]]]
}
if {![dict size $leaves]} { error "no net with an SCE load has a capture path from scan_en" }

proc gap {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc write_flop {file register spare leaf} {
    global leaves
    lassign $spare cluster flop
    set d_net [get_full_name [get_nets -of_objects [get_pins $register/D]]]
    lassign [dict get $leaves $leaf] slack driver
    set stream [open $file a]
    puts $stream "$flop\tsg13g2_sdfrbpq_1\t$cluster\teco_slack_new_flop\tD=$d_net,Q=eco_slack_${flop}_Q,SCE=$leaf"
    close $stream
    puts [format "%s: new flop %s of %s on SCE leaf %s (capture slack %+.3f ns), %.1f um from its driver %s" \
        [file tail $file] $flop $cluster $leaf $slack [gap [center $driver] [center $flop]] $driver]
}

# AMPLE CAPTURE
# The flop nearest the ample register joins the nearest leaf with AMPLE_NS of capture slack.
set flop [spare_at $ample 0 flops]
set near {}
dict for {leaf entry} $leaves {
    lassign $entry slack driver
    if {$slack < $env(AMPLE_NS)} continue
    set distance [gap [center $driver] [center [lindex $flop 1]]]
    if {$near eq "" || $distance < [lindex $near 1]} { set near [list $leaf $distance] }
}
if {$near eq ""} { error "no scan enable leaf has $env(AMPLE_NS) ns of capture slack" }
write_flop $env(OUT)/ample.tsv $ample $flop [lindex $near 0]

# TIGHT CAPTURE
set worst_leaf [lindex [lsort -real -index 1 [lmap {leaf entry} $leaves {list $leaf [lindex $entry 0]}]] 0]
lassign $worst_leaf leaf slack
set far [expr {max(0.0, ($slack + 0.25) * 1000.0 / $env(WIRE_PS_PER_UM))}]
set stream [open $env(OUT)/capture_tight.tsv w]
puts $stream "instance\tmaster\tcluster\trole\tconnections"
close $stream
set spare [spare_at [lindex [dict get $leaves $leaf] 1] $far flops]
write_flop $env(OUT)/capture_tight.tsv $ample $spare $leaf

# Where every leaf has more capture slack than the die's longest wire can take, as on release 7.0's
# layout, the case keeps the farthest spare and prices its wire so that it costs 0.25 ns more than the slack.
set rate $env(WIRE_PS_PER_UM)
set reach [lindex $spare 2]
if {$reach * $rate < ($slack + 0.25) * 1000.0} {
    set rate [expr {($slack + 0.25) * 1000.0 / $reach}]
    puts [format "capture_tight.tsv: the farthest spare is %.1f um away, so the case prices wire at %.3f ps/um" $reach $rate]
}
set stream [open $env(OUT)/capture_tight.wire w]
puts $stream [format %.4f $rate]
close $stream
