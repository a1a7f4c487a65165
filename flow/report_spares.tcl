read_db $env(DB)
set block [ord::get_db_block]

# SPARE CELLS
# The DEF carries no dont_touch, so the spare check reads the flag from this table.
set names {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend names [$inst getName] }
}
if {![llength $names]} { error "spare report: [$block getName] holds no spare_* instance" }

set report [open $env(OUT) w]
puts $report "instance,master,status,dont_touch"
foreach name [lsort $names] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    puts $report [format "%s,%s,%s,%d" $name $master [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
close $report
puts "spare report: [llength $names] instances written to $env(OUT)"
