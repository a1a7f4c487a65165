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
PLACE_KEY := $(call key,$(PDN_KEY),flow/place.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl $(SDC_FILES))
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
