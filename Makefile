# VADUZ-HIST BUILD
NUM_THREADS ?= 8

include tools/tools.mk

LAYOUT_VIEWER ?= openroad

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
STAMP_DIR := build/stamps

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SDC_FUNC := constraints/vaduz_hist_func.sdc
SDC_SHIFT := constraints/vaduz_hist_shift.sdc
NETLIST := $(SYNTH_DIR)/vaduz_hist.v

export NUM_THREADS RTL_FILES SYNTH_DIR FLOW_DIR NETLIST SDC_FUNC SDC_SHIFT

# STAGE KEYS
# Each stage is keyed by a hash of its own inputs and the key of the stage before it, so a stage is redone
# exactly when the content of something upstream changes, whatever the file dates say.
key = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha256sum))

SYNTH_KEY := $(call key,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) tools/tools.mk)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/libraries.tcl flow/floorplan.tcl)
SCAN_KEY := $(call key,$(FLOORPLAN_KEY),flow/scan_swap.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),flow/pdn.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),flow/place.tcl flow/scan_stitch.tcl flow/tie_share.tcl flow/fanout_tree.tcl $(SDC_FILES))
PLACE_REPORT_KEY := $(call key,$(PLACE_KEY),flow/report_timing.tcl flow/report_summary.tcl flow/picture.tcl)

SYNTH_STAMP := $(STAMP_DIR)/synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY)
SCAN_STAMP := $(STAMP_DIR)/scan.$(SCAN_KEY)
PDN_STAMP := $(STAMP_DIR)/pdn.$(PDN_KEY)
PLACE_STAMP := $(STAMP_DIR)/place.$(PLACE_KEY)
PLACE_REPORT_STAMP := $(STAMP_DIR)/place_report.$(PLACE_REPORT_KEY)

.PHONY: synth floorplan scan pdn place versions clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
scan: $(SCAN_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP) $(PLACE_REPORT_STAMP)

# SYNTHESIS
$(SYNTH_STAMP):
	rm -f $(STAMP_DIR)/synth.*
	mkdir -p $(SYNTH_DIR) $(FLOW_DIR)/reports $(STAMP_DIR)
	SDC_FILE=$(SDC_FUNC) $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	STAGE=synth REPORT=$(FLOW_DIR)/reports/synth_cells.rpt $(LAYOUT) flow/report_summary.tcl > $(SYNTH_DIR)/cells.log 2>&1
	cat $(FLOW_DIR)/reports/synth_cells.rpt
	touch $@

# LAYOUT STAGES
define layout_stage
	rm -f $(STAMP_DIR)/$(1).*
	$(LAYOUT) flow/$(2).tcl > $(FLOW_DIR)/$(3).log 2>&1 || (tail -20 $(FLOW_DIR)/$(3).log; exit 1)
	touch $@
endef

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	$(call layout_stage,floorplan,floorplan,2_floorplan)

$(SCAN_STAMP): $(FLOORPLAN_STAMP)
	$(call layout_stage,scan,scan_swap,3_scan)

$(PDN_STAMP): $(SCAN_STAMP)
	$(call layout_stage,pdn,pdn,4_pdn)

$(PLACE_STAMP): $(PDN_STAMP)
	$(call layout_stage,place,place,5_place)

# PLACED REPORTS AND PICTURE
$(PLACE_REPORT_STAMP): $(PLACE_STAMP)
	rm -f $(STAMP_DIR)/place_report.*
	for mode in func shift; do \
	    STAGE=5_place MODE=$$mode SDC_FILE=constraints/vaduz_hist_$$mode.sdc REPORT=$(FLOW_DIR)/reports/place_$$mode.rpt \
	        $(LAYOUT) flow/report_timing.tcl > $(FLOW_DIR)/report_place_$$mode.log 2>&1 || exit 1; \
	done
	STAGE=5_place REPORT=$(FLOW_DIR)/reports/place_cells.rpt $(LAYOUT) flow/report_summary.tcl > $(FLOW_DIR)/report_place_cells.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/5_place.def PICTURE=$(FLOW_DIR)/place.png \
	    $(LAYOUT_VIEWER) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	test -s $(FLOW_DIR)/place.png
	cat $(FLOW_DIR)/reports/place_cells.rpt
	head -n 1 $(FLOW_DIR)/reports/place_func.rpt $(FLOW_DIR)/reports/place_shift.rpt
	touch $@

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR)

# PROJECT CHECKS
# Targets that sign-off does not measure. Each check prints one PASS or FAIL line with its figure and
# exits non-zero on a miss or when it cannot run. check-faults runs each check on its deliberate bad
# input in tests/faults and passes only when every one of them fails.
CHECK_DIR := build/checks
CHECK_OUT ?= $(CHECK_DIR)
CHECK_THREADS := 4
CHECK_RTL ?= rtl
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CLOCK_GATE_MODEL := tb/cells/sg13g2_slgcp_1.sv
LATENCY_SEEDS := 1 2 3 4 5 6 7 8
RESET_X_SEEDS := 1 2 3

.PHONY: checks check-latency check-reset-x check-faults

checks: check-latency check-reset-x

check-latency:
	rm -rf $(CHECK_OUT)/latency
	mkdir -p $(CHECK_OUT)/latency
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module latency_tb -j $(CHECK_THREADS) \
	    --Mdir $(CHECK_OUT)/latency/obj -o latency_tb $(CHECK_RTL)/*.sv $(CLOCK_GATE_MODEL) $(SRAM_MODELS) \
	    tests/latency/latency_tb.sv > $(CHECK_OUT)/latency/build.log 2>&1 || (tail -20 $(CHECK_OUT)/latency/build.log; exit 1)
	python3 scripts/check_latency.py --binary $(CHECK_OUT)/latency/obj/latency_tb --seeds $(LATENCY_SEEDS) \
	    --jobs $(CHECK_THREADS) --log-dir $(CHECK_OUT)/latency/logs

check-reset-x:
	rm -rf $(CHECK_OUT)/reset_x
	mkdir -p $(CHECK_OUT)/reset_x
	ls $(CHECK_RTL)/*.sv > $(CHECK_OUT)/reset_x/files.f
	printf '%s\n' $(CLOCK_GATE_MODEL) $(SRAM_MODELS) tests/reset_x/reset_x_tb.sv >> $(CHECK_OUT)/reset_x/files.f
	for seed in $(RESET_X_SEEDS); do \
	    $(call SIMULATE,$(CHECK_OUT)/reset_x/files.f,reset_x_tb,$$seed,+report=$(CHECK_OUT)/reset_x/seed$$seed.rpt) \
	        > $(CHECK_OUT)/reset_x/seed$$seed.log 2>&1; \
	    echo $$? > $(CHECK_OUT)/reset_x/seed$$seed.status; \
	done
	python3 scripts/check_reset_x.py $(foreach seed,$(RESET_X_SEEDS),$(CHECK_OUT)/reset_x/seed$(seed).rpt)

# FAULTS
# A patched copy of the RTL, or a bad layout made from the good one, goes to build/checks/faults.
expect_failure = if $(MAKE) --no-print-directory $(1); then echo "FAIL faults: $(2) passed on its deliberate bad input"; exit 1; \
                 else echo "fault seen: $(2) failed on its deliberate bad input"; fi
patched_rtl = rm -rf $(CHECK_DIR)/faults/$(1) && mkdir -p $(CHECK_DIR)/faults/$(1) && cp -r rtl $(CHECK_DIR)/faults/$(1)/ && \
              patch -s -p1 -d $(CHECK_DIR)/faults/$(1) < tests/faults/$(2)

check-faults:
	$(call patched_rtl,latency,latency_slow_pointer.patch)
	$(call expect_failure,check-latency CHECK_RTL=$(CHECK_DIR)/faults/latency/rtl CHECK_OUT=$(CHECK_DIR)/faults/latency,check-latency)
	$(call patched_rtl,reset_x,reset_x_busy_unreset.patch)
	$(call expect_failure,check-reset-x CHECK_RTL=$(CHECK_DIR)/faults/reset_x/rtl CHECK_OUT=$(CHECK_DIR)/faults/reset_x,check-reset-x)
