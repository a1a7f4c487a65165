# deliberate test bug: bank 5's macro is moved 1 nm west, off the 5 nm manufacturing grid (make check-place-faults)
source flow/libraries.tcl
read_db $env(FLOW_DIR)/5_place.odb

set block [ord::get_db_block]
set moved [$block findInst {g_bank[5].u_bank.u_sram.u_macro}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 1}] $y
$moved setPlacementStatus FIRM

write_db $env(FAULT_DB)
