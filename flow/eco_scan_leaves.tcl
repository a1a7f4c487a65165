set env(CORNERS) slow
set env(MODES) capture
source flow/corners.tcl
read_db $env(DB)
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform/setRC.tcl

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $env(TABLE)]_slow.spef
write_spef $spef
read_spef $spef

# SCAN ENABLE LEAVES
# A leaf is a net that feeds an SCE pin from scan_en. Its slack is that of the worst capture path through
# it, which also covers a clock gate or SRAM idle term on the same net. The spares' SCE ties have no path
# from scan_en and are left out.
set leaves {}
foreach pin [get_pins -hierarchical */SCE] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set leaves [get_full_name $net] $net }
}

set rows {}
foreach name [lsort [dict keys $leaves]] {
    set paths [find_timing_paths -scenes capture_slow -path_delay max -from [get_ports scan_en] \
        -through [dict get $leaves $name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    lappend rows [list $name $slack]
}
if {![llength $rows]} { error "no net with an SCE load has a capture path from scan_en" }

set stream [open $env(TABLE) w]
puts $stream "net\tcapture_slack_ns"
foreach row $rows {
    puts $stream [format "%s\t%.3f" {*}$row]
}
close $stream

set worst [lindex [lsort -real -index 1 $rows] 0]
puts [format "scan enable leaves: %d of %d SCE nets, worst capture slack %+.3f ns on %s" \
    [llength $rows] [dict size $leaves] [lindex $worst 1] [lindex $worst 0]]
