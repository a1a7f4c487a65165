# deliberate test bug: a copy of the release database in which one spare has lost dont_touch (make eco-faults)
read_db $env(DB)
set inst [[ord::get_db_block] findInst spare_c30_nand2_0]
$inst setDoNotTouch 0
write_db $env(FAULT_DB)
