set env(MODES) func
source flow/one_corner.tcl

# PARASITICS
set spef $env(VIEW_DIR)/$env(DESIGN_TOP)_$corner.spef
file delete $spef
set parasitics [load_parasitics $spef]
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    file copy $env(SPEF) $spef
}
puts "parasitics at the $corner corner: $parasitics"

# TIMING MODEL
# The model is written in functional mode from constraints without a driving cell, because the
# model would otherwise count the driver's delay into every arc.
regexp {sg13g2_stdcell_(\S+)\.lib} [lindex [library_names] 0] -> condition
set library $env(VIEW_DIR)/$env(DESIGN_TOP)_$condition.lib
write_timing_model -scene func_$corner -library_name $env(DESIGN_TOP)_$condition $library

set notes [open $env(VIEW_DIR)/$env(DESIGN_TOP)_$corner.notes w]
puts $notes "corner: $corner"
puts $notes "database: $env(DB)"
puts $notes "libraries: [join [library_names] {, }]"
puts $notes "parasitics: $parasitics"
puts $notes "liberty: [file tail $library]"
close $notes
