# deliberate test bug: bank 3's B_CLK is taken off the SRAM tap and put on the second trunk stage (make handoff-faults)
read_db $env(DB)

set block [ord::get_db_block]
set macro [$block findInst "$env(HIER_PREFIX)g_bank\[3\].u_bank.u_sram.u_macro"]
set trunk [$block findInst core_clk_trunk_1]
if {$macro eq "NULL" || $trunk eq "NULL"} { error "bank 3's macro or the trunk stage is missing" }
set clock_pin [$macro findITerm B_CLK]
$clock_pin disconnect
$clock_pin connect [[$trunk findITerm X] getNet]
puts "B_CLK of [$macro getName] now hangs on [[[$trunk findITerm X] getNet] getName]"

write_db $env(FAULT_DB)
