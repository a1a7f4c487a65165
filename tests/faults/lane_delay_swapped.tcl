# deliberate test bug: lane A bit 5 gets a longer delay cell than the other bits (make handoff-faults)
read_db $env(DB)

set block [ord::get_db_block]
set flop [$block findInst "$env(HIER_PREFIX)u_lane_a_capture.capture_word\[5\]\$_DFF_PP0_"]
set delay ""
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set delay [$iterm getInst] }
}
if {$delay eq "" || ![string match sg13g2_dlygate* [[$delay getMaster] getName]]} {
    error "lane A bit 5 has no delay cell in front of its capture flop"
}
$delay setDoNotTouch 0
$delay swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "[$delay getName] is now sg13g2_dlygate4sd3_1"

write_db $env(FAULT_DB)
