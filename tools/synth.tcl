set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $env(SYNTH_DIR)
set top $env(DESIGN_TOP)

set_thread_count $env(NUM_THREADS)

# LIBRARIES
# Cells first, since the first Liberty sets the units. The technology LEF gives wire loads from the layers.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Scan twins come in after the floorplan, so only plain flops are mapped. The set-and-reset scan flop stays
# free, because it is the kit's only flop with an asynchronous set. Clock gates are instantiated only.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their source names and polarity, and constant or equal ones stay, so that sign-off's
# register matching and the equivalence check see every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n lane_a_rst_n lane_b_rst_n ring_rst_n}

# DESIGN
read_rtl -top $top {*}$env(RTL_FILES)
link_design $top
read_sdc -read_dir [file dirname $env(SDC_FILE)] -read_dir /opt/signoff $env(SDC_FILE)

# BUILD
synthesize -stages $out/stages

write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results > $out/results.rpt
