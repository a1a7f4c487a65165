set_thread_count $env(NUM_THREADS)

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_512x32_c2_bm_bist

# LIBERTY AT THE SLOW CORNER
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib

# LEF, FOR STAGES THAT START FROM THE NETLIST
if {[info exists read_lefs] && $read_lefs} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/${sram_cell}.lef
}
