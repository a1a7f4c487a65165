source flow/libraries.tcl
read_db $env(FLOW_DIR)/3_scan.odb

# SUPPLY NETS
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes are the block's supply pins, where the SoC's TopMetal2 straps land. TopMetal2 is the SoC's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
# The stacks from TopMetal1 down to the rails stand at every row. Kept to four cuts across, minimum-width
# metal and on the tracks, they leave most of the Metal2 to Metal5 tracks under each stripe to the router.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4 -min_width_layers {Metal2 Metal3 Metal4 Metal5} \
    -ongrid {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The macros bring their supplies up as upright Metal4 pins. Metal5 stripes cross them at a pitch short
# enough that each pin group (VDD! at the pin edge, VDDARRAY! beyond it) meets a stripe of its net.
define_pdn_grid -name sram -macro -cells $sram_cell
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(FLOW_DIR)/4_pdn.odb
