if {$env(STAGE) eq "synth"} {
    set read_lefs 1
    source flow/libraries.tcl
    read_verilog $env(NETLIST)
    link_design $env(DESIGN_TOP)
} else {
    read_db $env(FLOW_DIR)/$env(STAGE).odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS BY KIND
set kinds {macro flop clock_gate buffer inverter tie logic}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    # fill and decap cells occupy rows but hold no logic, so they stay out of the counts
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        incr fill_count
        continue
    }
    switch -glob $name {
        RM_IHPSG13_*              { set kind macro }
        sg13g2_*df*               { set kind flop }
        sg13g2_*lgcp*             { set kind clock_gate }
        sg13g2_buf_* -
        sg13g2_dlygate*           { set kind buffer }
        sg13g2_inv_*              { set kind inverter }
        sg13g2_tie*               { set kind tie }
        default                   { set kind logic }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set report [open $env(REPORT) w]
puts $report "stage $env(STAGE)"
set cells 0
set cell_area 0.0
foreach kind $kinds {
    puts $report [format "  %-10s %7d cells %12.1f um2" $kind $count($kind) $area($kind)]
    if {$kind ne "macro"} {
        incr cells $count($kind)
        set cell_area [expr {$cell_area + $area($kind)}]
    }
}
puts $report [format "  standard cells %d (%d without buffers and inverters), %.1f um2" \
    $cells [expr {$cells - $count(buffer) - $count(inverter)}] $cell_area]
if {$fill_count > 0} {
    puts $report "  fill cells $fill_count, not counted"
}

# OUTLINE AND UTILIZATION
if {$env(STAGE) ne "synth"} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set core_width [expr {[$core dx] / double($dbu)}]
    set core_height [expr {[$core dy] / double($dbu)}]
    puts $report [format "  die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um" \
        $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
    puts $report [format "  utilization %.1f%% (cells and macros over the core)" \
        [expr {100.0 * ($cell_area + $area(macro)) / ($core_width * $core_height)}]]
}
close $report
