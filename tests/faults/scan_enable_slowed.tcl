# Every node of the scan_en fanout tree becomes a delay cell, as if repair had left the tree untimed, and
# the upper levels move to the die's corner.
source flow/libraries.tcl
read_db $env(DB)
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set die [[ord::get_db_block] getDieArea]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_en_tree* [$inst getName]]} continue
    $inst setDoNotTouch 0
    $inst swapMaster $delay_cell
    if {![string match scan_en_tree0_* [$inst getName]]} {
        $inst setLocation [$die xMin] [$die yMin]
    }
    incr count
}
if {!$count} { error "no scan_en tree node in $env(DB)" }
puts "scan_en tree nodes made delay cells: $count"
write_db $env(OUT)/9_final.odb
