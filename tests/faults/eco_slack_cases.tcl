# deliberate test bug: synthetic plan tables for the ECO slack stage (make eco-slack-faults). A spare inverter
# in front of the D input of a register with ample slack, from its nearest cluster, and of the worst core_clk
# endpoint at the fastest grade, from a cluster about FAR_UM away.
set env(CORNERS) slow
set env(MODES) func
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

# SPARE INVERTERS BY DISTANCE
set inverters {}
set stream [open $env(SPARE_TABLE)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match cluster,* $line]} continue
    set cluster [lindex [split $line ,] 0]
    lappend inverters [list $cluster spare_${cluster}_inv_0]
}
close $stream

proc spare_at {name distance} {
    global inverters
    set here [center $name]
    set best {}
    foreach entry $inverters {
        lassign $entry cluster inverter
        set there [center $inverter]
        set gap [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
        if {$best eq "" || abs($gap - $distance) < abs([lindex $best 2] - $distance)} {
            set best [list $cluster $inverter $gap]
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
