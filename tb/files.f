rtl/vh_sync2.sv
rtl/vh_reset_sync.sv
rtl/vh_clock_gate.sv
rtl/vh_cdc_gray.sv
rtl/vh_cdc_config.sv
rtl/vh_cdc_status.sv
rtl/vh_ring.sv
rtl/vh_lane_capture.sv
rtl/vh_link_checker.sv
rtl/vh_lane_fifo.sv
rtl/vh_window_table.sv
rtl/vh_dispatch.sv
rtl/vh_bank_queue.sv
rtl/vh_bank_sram.sv
rtl/vh_bank.sv
rtl/vh_frame_ctrl.sv
rtl/vh_readout.sv
rtl/vh_stream_out.sv
rtl/vaduz_hist.sv
tb/cells/sg13g2_slgcp_1.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/vaduz_hist_tb.sv
tb/vh_bench_bind.sv
