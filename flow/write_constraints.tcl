set corner $env(CORNER)
set env(CORNERS) {}
source flow/corners.tcl

# LIBERTY OF ONE CORNER
dict set corner_libraries typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                   $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]
set corners [list $corner]
foreach file [dict get $corner_libraries $corner] {
    read_liberty $file
}

# DATABASE AND PARASITICS
read_db $env(DB)
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
}
# The SPEF that the model of this corner was written with: a given one, else the hand-off's extraction.
set spef [expr {[info exists env(SPEF)] && $env(SPEF) ne "" ? $env(SPEF) : "$env(VIEW_DIR)/$env(DESIGN_TOP)_$corner.spef"}]
read_spef -name parasitics $spef
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner] -spef parasitics
}

# CONSTRAINTS OF ONE GRADE
# The port budgets refer to the register nearest the mean clock arrival, which the helper finds on the
# extracted clock trees of this corner. They are read after the parasitics, as sign-off reads them, and
# the written copy names that register, so it needs neither the helper nor this repository. The grade
# names the files and sets the functional core period through CORE_PERIOD_NS.
set grade $env(GRADE)
puts "grade $grade: core period $env(CORE_PERIOD_NS) ns in func"
foreach mode $modes {
    read_sdc -mode $mode constraints/vaduz_hist_$mode.sdc
}
foreach mode $modes {
    write_sdc -mode $mode $env(VIEW_DIR)/${grade}_${mode}_$corner.sdc
}
