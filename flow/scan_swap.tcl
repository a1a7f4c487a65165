source flow/libraries.tcl
read_db $env(FLOW_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Each flop becomes its scan twin with the same connections, and its scan enable joins scan_en. Scan data
# inputs stay open until the chains are stitched by location after global placement. This runs before the
# power grid, as the kit's scan swap needs.
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
               sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set native 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twin $master_name]} {
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] "${name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[string match sg13g2_sdf* $master_name]} {
        set enable [$inst findITerm SCE]
        if {[$enable getNet] ne "NULL"} { $enable disconnect }
        $enable connect $scan_enable
        incr native
    }
}
puts "scan swap: $swapped flops replaced by their scan twins, $native scan flops from synthesis"

write_db $env(FLOW_DIR)/3_scan.odb
