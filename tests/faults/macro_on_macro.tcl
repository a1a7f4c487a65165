# deliberate test bug: bank 1's macro is moved onto bank 0's (make check-place-faults)
source flow/libraries.tcl
read_db $env(FLOW_DIR)/5_place.odb

set block [ord::get_db_block]
set fixed [$block findInst {g_bank[0].u_bank.u_sram.u_macro}]
set moved [$block findInst {g_bank[1].u_bank.u_sram.u_macro}]
$moved setPlacementStatus PLACED
$moved setOrient [$fixed getOrient]
$moved setLocation {*}[$fixed getLocation]
$moved setPlacementStatus FIRM

write_db $env(FAULT_DB)
