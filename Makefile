# VADUZ-HIST BUILD
include tools/tools.mk

LAYOUT_VIEWER ?= openroad

# DESIGN
# The 64-pixel block by default; DESIGN=vaduz_hist_80 builds and checks the 80-pixel derivative in a build
# folder of its own. The settings file keys every stage.
DESIGN ?= vaduz_hist
DESIGN_SETTINGS := flow/designs/$(DESIGN).mk
include $(DESIGN_SETTINGS)

# THREADS
# Each design's pinned thread count (DESIGN_THREADS: 8 for the 64-pixel block, 7 for the derivative),
# so that both layouts run side by side on the machine's 15 cores. The derivative's routed DEF at 7
# threads equals the one at 8.
NUM_THREADS ?= $(DESIGN_THREADS)
export DESIGN_TOP CORE_SITES CORE_ROWS SRAM_COUNT SRAM_LEAD_AIM READ_CAPTURE_DELAY_CELL HIER_PREFIX SPARE_LATTICE_RADIUS

SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow
STAMP_DIR := $(BUILD_DIR)/stamps

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SDC_FUNC := constraints/vaduz_hist_func.sdc
SDC_SHIFT := constraints/vaduz_hist_shift.sdc
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

export NUM_THREADS RTL_FILES SYNTH_DIR FLOW_DIR NETLIST SDC_FUNC SDC_SHIFT

# GRADE
# The 64-pixel layout serves both grades. It is built and repaired against the 133 MHz grade's core period,
# which the constraints read from CORE_PERIOD_NS, and signed off at 120 MHz as well.
export CORE_PERIOD_NS ?= $(FLOW_CORE_PERIOD_NS)

# STAGE KEYS
# Each stage is keyed by a hash of its own inputs and the key of the stage before it, so a stage is redone
# exactly when the content of something upstream changes, whatever the file dates say.
key = $(firstword $(shell (echo '$(1)'; cat $(2)) | sha256sum))

SYNTH_KEY := $(call key,synth$(CORE_PERIOD_NS),$(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) tools/tools.mk $(DESIGN_SETTINGS))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),flow/libraries.tcl flow/floorplan.tcl)
SCAN_KEY := $(call key,$(FLOORPLAN_KEY),flow/scan_swap.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),flow/pdn.tcl)
PLACE_KEY := $(call key,$(PDN_KEY),flow/place.tcl flow/route_layers.tcl flow/scan_stitch.tcl flow/tie_share.tcl flow/spares.tcl flow/fanout_tree.tcl $(SDC_FILES))
PLACE_REPORT_KEY := $(call key,$(PLACE_KEY)$(FLOW_MODES),flow/report_timing.tcl flow/report_summary.tcl flow/picture.tcl)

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
# Every stage from the clock tree on times the three modes together, so that repair sees the capture bound
# on scan_en as well as the functional and shift paths.
FLOW_MODES := func shift capture

define layout_stage
	rm -f $(STAMP_DIR)/$(1).*
	MODES="$(FLOW_MODES)" $(LAYOUT) flow/$(2).tcl > $(FLOW_DIR)/$(3).log 2>&1 || (tail -20 $(FLOW_DIR)/$(3).log; exit 1)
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
	for mode in $(FLOW_MODES); do \
	    STAGE=5_place MODE=$$mode SDC_FILE=constraints/vaduz_hist_$$mode.sdc REPORT=$(FLOW_DIR)/reports/place_$$mode.rpt \
	        $(LAYOUT) flow/report_timing.tcl > $(FLOW_DIR)/report_place_$$mode.log 2>&1 || exit 1; \
	done
	STAGE=5_place REPORT=$(FLOW_DIR)/reports/place_cells.rpt $(LAYOUT) flow/report_summary.tcl > $(FLOW_DIR)/report_place_cells.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/5_place.def PICTURE=$(FLOW_DIR)/place.png \
	    $(LAYOUT_VIEWER) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	test -s $(FLOW_DIR)/place.png
	cat $(FLOW_DIR)/reports/place_cells.rpt
	head -n 2 $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/reports/place_$(mode).rpt)
	touch $@

# SPARE CELL TABLE
# The committed table of spare clusters is the placement stage's own, copied after a new placement
# (make place spare-table). check-spares holds it to the layout.

.PHONY: spare-table
spare-table:
	cp $(FLOW_DIR)/spare_clusters.csv $(SPARE_TABLE)

# CLOCK TREES
CTS_KEY := $(call key,$(PLACE_KEY)$(FLOW_MODES),flow/corners.tcl flow/cts.tcl $(SDC_FILES))
CTS_REPORT_KEY := $(call key,$(CTS_KEY),flow/report_clocks.tcl flow/report_slack.tcl)
CTS_STAMP := $(STAMP_DIR)/cts.$(CTS_KEY)
CTS_REPORT_STAMP := $(STAMP_DIR)/cts_report.$(CTS_REPORT_KEY)

.PHONY: cts
cts: $(CTS_STAMP) $(CTS_REPORT_STAMP)

$(CTS_STAMP): $(PLACE_STAMP)
	$(call layout_stage,cts,cts,6_cts)

$(CTS_REPORT_STAMP): $(CTS_STAMP)
	rm -f $(STAMP_DIR)/cts_report.*
	STAGE=6_cts REPORT=$(FLOW_DIR)/reports/cts_clocks.rpt \
	    $(LAYOUT) flow/report_clocks.tcl > $(FLOW_DIR)/report_cts_clocks.log 2>&1
	MODES="$(FLOW_MODES)" STAGE=6_cts PARASITICS=placement REPORT=$(FLOW_DIR)/reports/cts_slack.rpt \
	    $(LAYOUT) flow/report_slack.tcl > $(FLOW_DIR)/report_cts_slack.log 2>&1
	cat $(FLOW_DIR)/reports/cts_clocks.rpt
	head -n 8 $(FLOW_DIR)/reports/cts_slack.rpt
	touch $@

# ROUTING
include tools/route.mk

ROUTE_CORNERS := slow fast
GROUTE_KEY := $(call key,$(CTS_KEY),flow/route_layers.tcl flow/groute.tcl $(ROUTE_HOOK))
ROUTE_KEY := $(call key,$(GROUTE_KEY),flow/droute.tcl)
ROUTE_REPORT_KEY := $(call key,$(ROUTE_KEY),flow/report_slack.tcl flow/report_clocks.tcl flow/picture.tcl)
GDS_KEY := $(call key,$(ROUTE_KEY),flow/gds.py flow/spare_picture.py)
GROUTE_STAMP := $(STAMP_DIR)/groute.$(GROUTE_KEY)
ROUTE_STAMP := $(STAMP_DIR)/route.$(ROUTE_KEY)
ROUTE_REPORT_STAMP := $(STAMP_DIR)/route_report.$(ROUTE_REPORT_KEY)
GDS_STAMP := $(STAMP_DIR)/gds.$(GDS_KEY)

.PHONY: groute route gds
groute: $(GROUTE_STAMP)
route: $(ROUTE_STAMP) $(ROUTE_REPORT_STAMP)
gds: $(GDS_STAMP)

$(GROUTE_STAMP): $(CTS_STAMP)
	$(call layout_stage,groute,groute,7_groute)

$(ROUTE_STAMP): $(GROUTE_STAMP)
	$(call layout_stage,route,droute,8_droute)

# Timing is extracted and reported one corner a session, as sign-off does. Capture must keep 0.3 ns at the
# slow corner on these routes, the margin that sign-off asks of it.
ROUTE_CAPTURE_FLOOR := 0.3

$(ROUTE_REPORT_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMP_DIR)/route_report.*
	for corner in $(ROUTE_CORNERS); do \
	    MODES="$(FLOW_MODES)" CAPTURE_SETUP_FLOOR=$(ROUTE_CAPTURE_FLOOR) CAPTURE_FLOOR_CORNERS=slow \
	    STAGE=9_final PARASITICS=extracted CORNERS=$$corner REPORT=$(FLOW_DIR)/reports/route_slack_$$corner.rpt \
	        $(LAYOUT) flow/report_slack.tcl > $(FLOW_DIR)/report_route_slack_$$corner.log 2>&1 || exit 1; \
	    STAGE=9_final CORNERS=$$corner SPEF=$(FLOW_DIR)/9_final_$$corner.spef REPORT=$(FLOW_DIR)/reports/route_clocks_$$corner.rpt \
	        $(LAYOUT) flow/report_clocks.tcl > $(FLOW_DIR)/report_route_clocks_$$corner.log 2>&1 || exit 1; \
	done
	STAGE=9_final REPORT=$(FLOW_DIR)/reports/route_cells.rpt $(LAYOUT) flow/report_summary.tcl > $(FLOW_DIR)/report_route_cells.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/9_final.def PICTURE=$(FLOW_DIR)/route.png \
	    $(LAYOUT_VIEWER) -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture_route.log 2>&1
	test -s $(FLOW_DIR)/route.png
	cat $(FLOW_DIR)/reports/route_cells.rpt
	head -n 5 $(FLOW_DIR)/reports/route_slack_*.rpt
	grep -hE "^(PASS|FAIL) capture|from scan_en" $(FLOW_DIR)/reports/route_slack_*.rpt
	touch $@

# CAPTURE FLOOR FAULT
# The routed stage's capture floor must fail on a copy of the routed design whose scan_en tree is made of
# delay cells. The larger cells overlap the old wires, so the copy is timed on placement estimates.
CAPTURE_FLOOR_FAULT_DIR = $(CHECK_DIR)/capture_floor_fault

.PHONY: capture-floor-fault
capture-floor-fault:
	rm -rf $(CAPTURE_FLOOR_FAULT_DIR)
	mkdir -p $(CAPTURE_FLOOR_FAULT_DIR)
	DB=$(FLOW_DIR)/9_final.odb OUT=$(CAPTURE_FLOOR_FAULT_DIR) $(LAYOUT) tests/faults/scan_enable_slowed.tcl \
	    > $(CAPTURE_FLOOR_FAULT_DIR)/edit.log 2>&1 || (tail -n 5 $(CAPTURE_FLOOR_FAULT_DIR)/edit.log; exit 1)
	if MODES="$(FLOW_MODES)" CAPTURE_SETUP_FLOOR=$(ROUTE_CAPTURE_FLOOR) CAPTURE_FLOOR_CORNERS=slow FLOW_DIR=$(CAPTURE_FLOOR_FAULT_DIR) \
	    STAGE=9_final PARASITICS=placement CORNERS=slow REPORT=$(CAPTURE_FLOOR_FAULT_DIR)/route_slack_slow.rpt \
	    $(LAYOUT) flow/report_slack.tcl > $(CAPTURE_FLOOR_FAULT_DIR)/report.log 2>&1; then \
	    echo "FAIL faults: scan_enable_slowed passed the capture floor"; exit 1; \
	fi
	grep -q '^FAIL capture setup at the slow corner' $(CAPTURE_FLOOR_FAULT_DIR)/route_slack_slow.rpt || \
	    { tail -n 5 $(CAPTURE_FLOOR_FAULT_DIR)/report.log; echo "FAIL faults: scan_enable_slowed failed without naming the floor"; exit 1; }
	grep -h '^FAIL capture\|from scan_en' $(CAPTURE_FLOOR_FAULT_DIR)/route_slack_slow.rpt
	echo "fault seen: scan_enable_slowed"

# GDS
$(GDS_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMP_DIR)/gds.*
	FLOW_DIR=$(FLOW_DIR) $(PYTHON_EXE) flow/gds.py > $(FLOW_DIR)/10_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/10_gds.log; exit 1)
	tail -n 1 $(FLOW_DIR)/10_gds.log
	FLOW_DIR=$(FLOW_DIR) PICTURE=$(FLOW_DIR)/spares.png QT_QPA_PLATFORM=offscreen \
	    $(PYTHON_EXE) flow/spare_picture.py > $(FLOW_DIR)/spare_picture.log 2>&1 || (tail -5 $(FLOW_DIR)/spare_picture.log; exit 1)
	touch $@

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR)

# PROJECT CHECKS
# Targets that sign-off does not measure. Each check prints one PASS or FAIL line with its figure and
# exits non-zero on a miss or when it cannot run. check-faults runs each check on its deliberate bad
# input in tests/faults and passes only when every one of them fails for that fault.
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_OUT ?= $(CHECK_DIR)
CHECK_THREADS := 4
CHECK_RTL ?= rtl
PLACED_DEF ?= $(FLOW_DIR)/5_place.def
PLACED_NETLIST ?= $(FLOW_DIR)/5_place.v
SPARE_DEF ?= $(if $(wildcard $(FLOW_DIR)/9_final.def),$(FLOW_DIR)/9_final.def,$(PLACED_DEF))
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v
CLOCK_GATE_MODEL := tb/cells/sg13g2_slgcp_1.sv
# The four-state reset run takes a copy of the gate model that also counts unknown enables.
RESET_X_GATE_MODEL := tests/reset_x/sg13g2_slgcp_1_watch.sv
LATENCY_SEEDS := 1 2 3 4 5 6 7 8
LATENCY_TB ?= tests/latency/latency_tb.sv
RESET_X_SEEDS := 1 2 3
CDC_RACE_SEEDS := 1 2 3 4 5 6 7 8
CDC_RACE_RTL := vh_reset_sync.sv vh_clock_gate.sv vh_cdc_gray.sv vh_cdc_config.sv vh_lane_fifo.sv vh_ring.sv vh_cdc_status.sv
CDC_RACE_BENCH := tests/cdc_race/vh_sync2_race.sv tests/cdc_race/race_capture.sv tests/cdc_race/fifo_race.sv \
                  tests/cdc_race/status_race.sv tests/cdc_race/cdc_race_tb.sv
CDC_RACE_DEFINES ?=
CDC_RACE_ARGS ?=
# The own harnesses build the design's top and reach its core through the wrapper's instance.
HARNESS_DEFINES := +define+BENCH_PIXELS=$(PIXELS) +define+BENCH_TOP=$(DESIGN_TOP) +define+BENCH_SCAN_CHAINS=$(SCAN_CHAINS) \
                   +define+BENCH_CORE=dut$(if $(HIER_PREFIX),.$(HIER_PREFIX:.=))
LATENCY_DESIGN := $(if $(filter-out vaduz_hist,$(DESIGN_TOP)),--design $(DESIGN_TOP))
FLOORPLAN_ARGS := --banks $(SRAM_COUNT) --core-chains $(CORE_CHAINS) --hier-prefix=$(HIER_PREFIX)

.PHONY: checks check-latency check-reset-x check-cdc-race check-utilization check-floorplan check-scan check-spares check-faults

checks: check-latency check-reset-x check-cdc-race check-utilization check-floorplan check-scan check-spares check-spares-dont-touch

check-latency:
	rm -rf $(CHECK_OUT)/latency
	mkdir -p $(CHECK_OUT)/latency
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module latency_tb $(HARNESS_DEFINES) -j $(CHECK_THREADS) \
	    --Mdir $(CHECK_OUT)/latency/obj -o latency_tb $(CHECK_RTL)/*.sv $(CLOCK_GATE_MODEL) $(SRAM_MODELS) \
	    $(LATENCY_TB) > $(CHECK_OUT)/latency/build.log 2>&1 || (tail -20 $(CHECK_OUT)/latency/build.log; exit 1)
	status=0; \
	for period in $(LATENCY_PERIODS); do \
	    python3 scripts/check_latency.py --binary $(CHECK_OUT)/latency/obj/latency_tb --seeds $(LATENCY_SEEDS) \
	        --period-ns $$period --pixels $(PIXELS) $(LATENCY_DESIGN) --jobs $(CHECK_THREADS) \
	        --log-dir $(CHECK_OUT)/latency/logs_$$period || status=1; \
	done; \
	exit $$status

check-reset-x:
	rm -rf $(CHECK_OUT)/reset_x
	mkdir -p $(CHECK_OUT)/reset_x
	printf '%s\n' $(HARNESS_DEFINES) > $(CHECK_OUT)/reset_x/files.f
	ls $(CHECK_RTL)/*.sv >> $(CHECK_OUT)/reset_x/files.f
	printf '%s\n' $(RESET_X_GATE_MODEL) $(SRAM_MODELS) tests/reset_x/reset_x_tb.sv >> $(CHECK_OUT)/reset_x/files.f
	for seed in $(RESET_X_SEEDS); do \
	    $(call SIMULATE,$(CHECK_OUT)/reset_x/files.f,reset_x_tb,$$seed,+report=$(CHECK_OUT)/reset_x/seed$$seed.rpt) \
	        > $(CHECK_OUT)/reset_x/seed$$seed.log 2>&1; \
	    echo $$? > $(CHECK_OUT)/reset_x/seed$$seed.status; \
	done
	python3 scripts/check_reset_x.py $(foreach seed,$(RESET_X_SEEDS),$(CHECK_OUT)/reset_x/seed$(seed).rpt)

# The FIFO, configuration and status crossings run with a synchronizer model that resolves a recent change a
# cycle late at random and gives the reset routes one more flop than the data crossings. Flops that sample
# another domain's register take each bit at its own arrival time, which a clear also has.
check-cdc-race:
	rm -rf $(CHECK_OUT)/cdc_race
	mkdir -p $(CHECK_OUT)/cdc_race
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module cdc_race_tb -j $(CHECK_THREADS) $(CDC_RACE_DEFINES) \
	    --Mdir $(CHECK_OUT)/cdc_race/obj -o cdc_race_tb $(addprefix $(CHECK_RTL)/,$(CDC_RACE_RTL)) $(CLOCK_GATE_MODEL) \
	    $(CDC_RACE_BENCH) > $(CHECK_OUT)/cdc_race/build.log 2>&1 || (tail -20 $(CHECK_OUT)/cdc_race/build.log; exit 1)
	python3 scripts/check_cdc_race.py --binary $(CHECK_OUT)/cdc_race/obj/cdc_race_tb --seeds $(CDC_RACE_SEEDS) \
	    --jobs $(CHECK_THREADS) --log-dir $(CHECK_OUT)/cdc_race/logs $(CDC_RACE_ARGS)

# Release 7.0's crossings cleared the shadow, the FIFO entries, the read pointer and the status snapshot at once
# on a reset. This run passes only when the race checks find each of those faults in them, and it is not one
# of the checks.
CDC_RACE_RELEASE70 := 7570a99
CDC_RACE_RELEASE70_OUT := $(CHECK_OUT)/cdc_race_release70
CDC_RACE_RELEASE70_ROUTES := u_core_ready_sync u_read_closed_sync u_lane_ready_sync u_ring_rst_core_sync u_ring_rst_lane_sync
CDC_RACE_RELEASE70_FAULTS := config_defaults config_mixed fifo_torn fifo_overflow status_cleared

.PHONY: check-cdc-race-release70
check-cdc-race-release70:
	rm -rf $(CDC_RACE_RELEASE70_OUT)
	mkdir -p $(CDC_RACE_RELEASE70_OUT)/rtl
	for file in $(CDC_RACE_RTL); do \
	    git show $(CDC_RACE_RELEASE70):rtl/$$file > $(CDC_RACE_RELEASE70_OUT)/rtl/$$file || exit 1; \
	done
	$(MAKE) --no-print-directory check-cdc-race CHECK_RTL=$(CDC_RACE_RELEASE70_OUT)/rtl CHECK_OUT=$(CDC_RACE_RELEASE70_OUT) \
	    CDC_RACE_DEFINES=+define+CDC_RACE_RELEASE70 \
	    CDC_RACE_ARGS="--reset-routes $(CDC_RACE_RELEASE70_ROUTES) --expect-faults $(CDC_RACE_RELEASE70_FAULTS)"

check-utilization:
	python3 scripts/check_utilization.py --def $(PLACED_DEF)

# The placed pins give the design's committed pin table line for line (the hand-off read-back holds the
# abstract LEF to it in the same way, and its fault swaps two pins).
.PHONY: check-pins
check-pins:
	python3 scripts/pin_table.py $(PLACED_DEF) --check $(PIN_TABLE)

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --flow-dir flow $(FLOORPLAN_ARGS)

# The chains are traced in the placed DEF, and the netlist written from the same database must shift
# through each of them in exactly its traced length.
check-scan:
	rm -rf $(CHECK_OUT)/scan
	mkdir -p $(CHECK_OUT)/scan
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --groups scan --chains-out $(CHECK_OUT)/scan/chains.json $(FLOORPLAN_ARGS)
	printf '%s\n' $(HARNESS_DEFINES) $(PLACED_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) tests/scan/scan_shift_tb.sv > $(CHECK_OUT)/scan/files.f
	$(call SIMULATE,$(CHECK_OUT)/scan/files.f,scan_shift_tb,1,+report=$(CHECK_OUT)/scan/shift.rpt) \
	    > $(CHECK_OUT)/scan/shift.log 2>&1; echo $$? > $(CHECK_OUT)/scan/shift.status
	python3 scripts/check_scan.py --report $(CHECK_OUT)/scan/shift.rpt --status $(CHECK_OUT)/scan/shift.status \
	    --chains $(CHECK_OUT)/scan/chains.json --scan-chains $(SCAN_CHAINS)

# The spares are checked on the routed design when there is one, and on the placed design otherwise.
check-spares:
	python3 scripts/check_spares.py --def $(SPARE_DEF) --table $(SPARE_TABLE)

# FAULTS
# A patched copy of the RTL, or a bad copy of the placed design, goes to build/checks/faults. Each check
# must fail, and its output must name the fault.
FAULT_DIR := $(CHECK_DIR)/faults
expect_failure = $(MAKE) --no-print-directory $(1) > $(FAULT_DIR)/$(2).log 2>&1; status=$$?; \
                 grep -E '^(  |PASS|FAIL)' $(FAULT_DIR)/$(2).log; \
                 if [ $$status -eq 0 ]; then echo "FAIL faults: $(2) passed on its deliberate bad input"; exit 1; fi; \
                 if ! grep -q -- '$(3)' $(FAULT_DIR)/$(2).log; then echo "FAIL faults: $(2) failed without naming the fault"; exit 1; fi; \
                 echo "fault seen: $(2)"
patched_rtl = rm -rf $(FAULT_DIR)/$(1) && mkdir -p $(FAULT_DIR)/$(1) && cp -r rtl $(FAULT_DIR)/$(1)/ && \
              patch -s -p1 -d $(FAULT_DIR)/$(1) < tests/faults/$(2)

check-faults:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	$(call patched_rtl,latency,latency_slow_pointer.patch)
	$(call expect_failure,check-latency CHECK_RTL=$(FAULT_DIR)/latency/rtl CHECK_OUT=$(FAULT_DIR)/latency,latency,exceeds the limit)
	mkdir -p $(FAULT_DIR)/latency_period/tests && cp -r tests/latency $(FAULT_DIR)/latency_period/tests/ && \
	    patch -s -p1 -d $(FAULT_DIR)/latency_period < tests/faults/latency_period_ignored.patch
	$(call expect_failure,check-latency LATENCY_TB=$(FAULT_DIR)/latency_period/tests/latency/latency_tb.sv \
	    CHECK_OUT=$(FAULT_DIR)/latency_period,latency_period,the harness ran at 8.333 ns)
	$(call patched_rtl,reset_x,reset_x_busy_unreset.patch)
	$(call expect_failure,check-reset-x CHECK_RTL=$(FAULT_DIR)/reset_x/rtl CHECK_OUT=$(FAULT_DIR)/reset_x,reset_x,readout_busy unknown)
	$(call patched_rtl,reset_x_gate,reset_x_gate_unreset.patch)
	$(call expect_failure,check-reset-x CHECK_RTL=$(FAULT_DIR)/reset_x_gate/rtl CHECK_OUT=$(FAULT_DIR)/reset_x_gate,reset_x_gate,link_checker.u_gate.u_gate enable unknown)
	$(call patched_rtl,reset_x_unlisted,reset_x_gate_unlisted.patch)
	$(call expect_failure,check-reset-x CHECK_RTL=$(FAULT_DIR)/reset_x_unlisted/rtl CHECK_OUT=$(FAULT_DIR)/reset_x_unlisted,reset_x_unlisted,u_peak_clock_gate.u_gate is not in the list of gates)
	$(call patched_rtl,reset_x_locked,reset_x_locked_unreset.patch)
	$(call expect_failure,check-reset-x CHECK_RTL=$(FAULT_DIR)/reset_x_locked/rtl CHECK_OUT=$(FAULT_DIR)/reset_x_locked,reset_x_locked,ring_out unknown)
	$(call patched_rtl,cdc_race,cdc_race_no_receivers.patch)
	$(call expect_failure,check-cdc-race CHECK_RTL=$(FAULT_DIR)/cdc_race/rtl CHECK_OUT=$(FAULT_DIR)/cdc_race,cdc_race,stale head loads)
	$(call patched_rtl,cdc_race_update_absorbed,cdc_race_update_absorbed.patch)
	$(call expect_failure,check-cdc-race CHECK_RTL=$(FAULT_DIR)/cdc_race_update_absorbed/rtl \
	    CHECK_OUT=$(FAULT_DIR)/cdc_race_update_absorbed,cdc_race_update_absorbed,config_lost: [1-9][0-9]* configuration copies that kept an older value)
	$(call patched_rtl,cdc_race_status_answer_early,cdc_race_status_answer_early.patch)
	$(call expect_failure,check-cdc-race CHECK_RTL=$(FAULT_DIR)/cdc_race_status_answer_early/rtl \
	    CHECK_OUT=$(FAULT_DIR)/cdc_race_status_answer_early,cdc_race_status_answer_early,status_snapshots: [1-9][0-9]* status copies that mixed two snapshots)
	$(MAKE) --no-print-directory check-cdc-race-release70 CHECK_OUT=$(FAULT_DIR)/cdc_race_release70_run > $(FAULT_DIR)/cdc_race_release70.log 2>&1 \
	    || { tail -n 12 $(FAULT_DIR)/cdc_race_release70.log; echo "FAIL faults: the race checks missed a fault of release 7.0's crossings"; exit 1; }
	grep -E '^PASS cdc-race' $(FAULT_DIR)/cdc_race_release70.log; echo "fault seen: cdc_race_release70"
	python3 tests/faults/bad_floorplan.py $(PLACED_DEF) $(FAULT_DIR)/layout
	$(call expect_failure,check-utilization PLACED_DEF=$(FAULT_DIR)/layout/wide_die.def,utilization,die aspect)
	$(call expect_failure,check-floorplan PLACED_DEF=$(FAULT_DIR)/layout/rotated_macro.def,rotated_macro,bank 2 is R0)
	$(call expect_failure,check-floorplan PLACED_DEF=$(FAULT_DIR)/layout/moved_pin.def,moved_pin,pin lane_b_clk is on the north edge at x 300.00)
	$(call expect_failure,check-floorplan PLACED_DEF=$(FAULT_DIR)/layout/spare_scan_enable.def,spare_scan_enable,spare_c00_ff_0 is on no chain)
	python3 tests/faults/spare_cluster_removed.py $(SPARE_DEF) $(FLOW_DIR)/spare_clusters.csv $(FAULT_DIR)/layout/spare_cluster_removed.def
	$(call expect_failure,check-spares SPARE_DEF=$(FAULT_DIR)/layout/spare_cluster_removed.def,spare_cluster_removed,more than 200 um from every whole cluster)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --groups scan --chains-out $(FAULT_DIR)/layout/chains.json $(FLOORPLAN_ARGS) > /dev/null
	python3 tests/faults/scan_skip_flop.py $(PLACED_NETLIST) $(FAULT_DIR)/layout/chains.json $(FAULT_DIR)/layout/skip_flop.v
	$(call expect_failure,check-scan PLACED_NETLIST=$(FAULT_DIR)/layout/skip_flop.v CHECK_OUT=$(FAULT_DIR)/scan,scan,chain 3: pattern out after)

# The pair south of the spine stands in the derivative's floorplan alone, so its faults are seen there.
.PHONY: spine-faults
spine-faults: FAULT_DIR := $(CHECK_DIR)/spine_faults
spine-faults:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/spine_pair_moved.py $(PLACED_DEF) $(FAULT_DIR)/layout
	$(call expect_failure,check-floorplan PLACED_DEF=$(FAULT_DIR)/layout/spine_pair_off_centre.def,spine_pair_off_centre,bank 8 is centred 40.000 um east)
	$(call expect_failure,check-floorplan PLACED_DEF=$(FAULT_DIR)/layout/spine_pair_lifted.def,spine_pair_lifted,the spine pair starts 37.800 um above)

# SCAN DESCRIPTION
# The STIL description of the chains and test modes is written from the routed netlist, and its waveform is
# checked against the routed design's mean clock arrivals at both corners. check-scan-routed builds its harness
# and vectors from that description alone and shifts the routed netlist through it at the described times, so
# a tracing error shows as a cell or unload mismatch. The faults are four bad copies of the description (two
# cells swapped, two scan_out bits traded, the old load_unload with a data vector before Shift and a pulse
# after it, and clocks that pulse when the inputs change), and two inputs that the description writer must
# refuse: a copy of the routed netlist with the last hops of two chains crossed, and a slow clock report in
# which ring_clk arrives 5 ns late.
ROUTED_NETLIST ?= $(FLOW_DIR)/9_final.v
SCAN_CLOCKS_SLOW ?= $(FLOW_DIR)/reports/route_clocks_slow.rpt
SCAN_CLOCKS_FAST ?= $(FLOW_DIR)/reports/route_clocks_fast.rpt
SCAN_DESCRIPTION ?= $(BUILD_DIR)/scan/$(DESIGN_TOP).stil
SCAN_ROUTED_OUT = $(CHECK_OUT)/scan_routed

.PHONY: scan-description check-scan-routed scan-description-faults

scan-description:
	python3 scripts/scan_description.py --netlist $(ROUTED_NETLIST) --design $(DESIGN_TOP) --hier-prefix=$(HIER_PREFIX) \
	    --chains $(SCAN_CHAINS) --core-chains $(CORE_CHAINS) --clocks-slow $(SCAN_CLOCKS_SLOW) \
	    --clocks-fast $(SCAN_CLOCKS_FAST) --out $(SCAN_DESCRIPTION)

check-scan-routed:
	rm -rf $(SCAN_ROUTED_OUT)
	mkdir -p $(SCAN_ROUTED_OUT)
	python3 scripts/scan_bench.py --description $(SCAN_DESCRIPTION) --top $(DESIGN_TOP) --out-dir $(SCAN_ROUTED_OUT)
	printf '%s\n' $(HARNESS_DEFINES) $(ROUTED_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_ROUTED_OUT)/scan_routed_tb.sv \
	    > $(SCAN_ROUTED_OUT)/files.f
	$(call SIMULATE,$(SCAN_ROUTED_OUT)/files.f,scan_routed_tb,1,+vectors=$(SCAN_ROUTED_OUT)/vectors.txt \
	    +report=$(SCAN_ROUTED_OUT)/shift.rpt) > $(SCAN_ROUTED_OUT)/shift.log 2>&1; echo $$? > $(SCAN_ROUTED_OUT)/shift.status
	python3 scripts/check_scan_routed.py --description $(SCAN_DESCRIPTION) --report $(SCAN_ROUTED_OUT)/shift.rpt \
	    --status $(SCAN_ROUTED_OUT)/shift.status --log $(SCAN_ROUTED_OUT)/shift.log --chains $(SCAN_CHAINS)

scan-description-faults: FAULT_DIR := $(CHECK_DIR)/scan_description_faults
scan-description-faults:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/scan_cells_swapped.py $(SCAN_DESCRIPTION) $(FAULT_DIR)/cells_swapped.stil
	$(call expect_failure,check-scan-routed SCAN_DESCRIPTION=$(FAULT_DIR)/cells_swapped.stil CHECK_OUT=$(FAULT_DIR)/cells_swapped,scan_cells_swapped,chain_2: [0-9]* cell checks differ)
	python3 tests/faults/scan_out_wrong.py $(SCAN_DESCRIPTION) $(FAULT_DIR)/out_wrong.stil
	$(call expect_failure,check-scan-routed SCAN_DESCRIPTION=$(FAULT_DIR)/out_wrong.stil CHECK_OUT=$(FAULT_DIR)/out_wrong,scan_out_wrong,chain_3 unload: [0-9]* bits at scan_out\[4\] differ)
	python3 tests/faults/scan_outputs_crossed.py $(ROUTED_NETLIST) $(FAULT_DIR)/outputs_crossed.v
	$(call expect_failure,scan-description ROUTED_NETLIST=$(FAULT_DIR)/outputs_crossed.v SCAN_DESCRIPTION=$(FAULT_DIR)/outputs_crossed.stil,scan_outputs_crossed,chain 3 from scan_in\[3\] ends at scan_out\[4\])
	python3 tests/faults/scan_old_procedure.py $(SCAN_DESCRIPTION) $(FAULT_DIR)/old_procedure.stil
	$(call expect_failure,check-scan-routed SCAN_DESCRIPTION=$(FAULT_DIR)/old_procedure.stil CHECK_OUT=$(FAULT_DIR)/old_procedure,scan_old_procedure,chain_0: [0-9]* cell checks differ)
	python3 tests/faults/scan_edge_inputs.py $(SCAN_DESCRIPTION) $(FAULT_DIR)/edge_inputs.stil
	$(call expect_failure,check-scan-routed SCAN_DESCRIPTION=$(FAULT_DIR)/edge_inputs.stil CHECK_OUT=$(FAULT_DIR)/edge_inputs,scan_edge_inputs,an input change or strobe at 0.0 ns coincides with a clock edge)
	python3 tests/faults/scan_arrival_late.py $(SCAN_CLOCKS_SLOW) $(FAULT_DIR)/route_clocks_slow.rpt
	$(call expect_failure,scan-description SCAN_CLOCKS_SLOW=$(FAULT_DIR)/route_clocks_slow.rpt SCAN_DESCRIPTION=$(FAULT_DIR)/arrival_late.stil,scan_arrival_late,ring_clk: inputs change 5.000 ns after the pin edge)

# EQUIVALENCE CHECK AND PLACEMENT GATE
# equiv proves the netlist named by EQUIV_NETLIST (the placed one by default) equal to the RTL, and
# check-place holds the placed database to its constraints, macro rules and supply connections in both
# modes. Both fail on any verdict other than a pass.
include tools/equiv.mk

EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/5_place.v
EQUIV_TOP := $(DESIGN_TOP)
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_CLOCKS := core_clk lane_a_clk lane_b_clk ring_clk
# Scan is proved in functional mode only. Shift and test mode are held off, and the chain outputs, which
# the RTL ties low, are taken off both designs.
EQUIV_HELD := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out
export EQUIV_TOP EQUIV_THREADS EQUIV_BUDGET_S EQUIV_STAGES EQUIV_LIBERTY EQUIV_CLOCKS EQUIV_HELD EQUIV_REMOVED_PORTS

PLACE_CHECK_DB ?= $(FLOW_DIR)/5_place.odb
PLACE_CHECK_SDC_DIR ?= constraints
PLACE_CHECK_OUT ?= $(FLOW_DIR)/reports
PLACE_CHECK_THREADS ?= 4
GATE_FAULT_DIR := $(EQUIV_DIR)/faults

.PHONY: equiv equiv-synth check-place check-place-faults equiv-faults

equiv: place
	$(EQUIV) $(EQUIV_NETLIST) $(EQUIV_DIR)/$(basename $(notdir $(EQUIV_NETLIST)))

equiv-synth: synth
	$(EQUIV) $(NETLIST) $(EQUIV_DIR)/synth

check-place: place
	mkdir -p $(PLACE_CHECK_OUT)
	status=0; \
	for mode in func shift; do \
	    log=$(PLACE_CHECK_OUT)/check_place_$$mode.log; \
	    report=$(PLACE_CHECK_OUT)/check_place_$$mode.rpt; \
	    rm -f $$report; \
	    CHECK_DB=$(PLACE_CHECK_DB) MODE=$$mode SDC_FILE=$(PLACE_CHECK_SDC_DIR)/vaduz_hist_$$mode.sdc REPORT=$$report \
	        NUM_THREADS=$(PLACE_CHECK_THREADS) $(LAYOUT) flow/check_place.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(func|shift) +[a-z_A-Z]+ +(PASS|FAIL) ' $$log || tail -n 5 $$log; \
	    test -s $$report || { echo "FAIL check-place: no report in mode $$mode"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL check-place (reports in $(PLACE_CHECK_OUT)/check_place_*.rpt)"; \
	else echo "PASS check-place"; fi; \
	exit $$status

# GATE FAULTS
# Each deliberate bad input must make its check fail, and for the reason given as the pattern.
$(GATE_FAULT_DIR)/%.odb: tests/faults/%.tcl $(PLACE_STAMP)
	mkdir -p $(GATE_FAULT_DIR)
	FAULT_DB=$@ $(LAYOUT) $< > $(GATE_FAULT_DIR)/$*.log 2>&1 || (tail -20 $(GATE_FAULT_DIR)/$*.log; exit 1)

expect_gate_failure = rm -rf $(GATE_FAULT_DIR)/$(1)/out && mkdir -p $(GATE_FAULT_DIR)/$(1)/out && \
    if $(MAKE) --no-print-directory $(2) > $(GATE_FAULT_DIR)/$(1)/make.log 2>&1; then \
        cat $(GATE_FAULT_DIR)/$(1)/make.log; echo "FAIL faults: $(1) passed its check"; exit 1; \
    elif ! cat $(GATE_FAULT_DIR)/$(1)/make.log $(GATE_FAULT_DIR)/$(1)/out/* 2>/dev/null | grep -Eq '$(3)'; then \
        cat $(GATE_FAULT_DIR)/$(1)/make.log; echo "FAIL faults: $(1) failed, but not for '$(3)'"; exit 1; \
    else cat $(GATE_FAULT_DIR)/$(1)/make.log $(GATE_FAULT_DIR)/$(1)/out/*.rpt 2>/dev/null | grep -E '$(3)' | sort -u | head -n 3; \
        echo "fault seen: $(1)"; fi

check-place-faults: place $(GATE_FAULT_DIR)/macro_on_macro.odb $(GATE_FAULT_DIR)/macro_off_grid.odb \
                    $(GATE_FAULT_DIR)/supply_open.odb
	bash tests/faults/sdc_misspelled_port.sh $(GATE_FAULT_DIR)/sdc_misspelled_port/sdc
	$(call expect_gate_failure,sdc_misspelled_port,check-place PLACE_CHECK_SDC_DIR=$(GATE_FAULT_DIR)/sdc_misspelled_port/sdc \
	    PLACE_CHECK_OUT=$(GATE_FAULT_DIR)/sdc_misspelled_port/out,func +constraints_read +FAIL)
	bash tests/faults/sdc_no_output_delay.sh $(GATE_FAULT_DIR)/sdc_no_output_delay/sdc
	$(call expect_gate_failure,sdc_no_output_delay,check-place PLACE_CHECK_SDC_DIR=$(GATE_FAULT_DIR)/sdc_no_output_delay/sdc \
	    PLACE_CHECK_OUT=$(GATE_FAULT_DIR)/sdc_no_output_delay/out,^  m_axis_tvalid$$)
	$(call expect_gate_failure,macro_on_macro,check-place PLACE_CHECK_DB=$(GATE_FAULT_DIR)/macro_on_macro.odb \
	    PLACE_CHECK_OUT=$(GATE_FAULT_DIR)/macro_on_macro/out,overlaps)
	$(call expect_gate_failure,macro_off_grid,check-place PLACE_CHECK_DB=$(GATE_FAULT_DIR)/macro_off_grid.odb \
	    PLACE_CHECK_OUT=$(GATE_FAULT_DIR)/macro_off_grid/out,off the manufacturing grid)
	$(call expect_gate_failure,supply_open,check-place PLACE_CHECK_DB=$(GATE_FAULT_DIR)/supply_open.odb \
	    PLACE_CHECK_OUT=$(GATE_FAULT_DIR)/supply_open/out,func +supply_pins +FAIL)

equiv-faults: place
	bash tests/faults/equiv_swapped_gate.sh $(FLOW_DIR)/5_place.v $(GATE_FAULT_DIR)/swapped_gate/5_place_swapped.v
	$(call expect_gate_failure,swapped_gate,equiv EQUIV_NETLIST=$(GATE_FAULT_DIR)/swapped_gate/5_place_swapped.v,equivalence check FAILED)

# CONTINUOUS INTEGRATION
# The sign-off command's function checks, the flow through placement with its gate, the equivalence check,
# sign-off's early run on the placed design, and the project's own checks, as one script.
.PHONY: ci
ci:
	bash scripts/ci.sh

# HAND-OFF
# The views and the lane and clock tree checks read HANDOFF_DB: the routed database once it exists, else
# the clock tree stage's, on placement estimates. Every timing session loads exactly one corner.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_DB ?= $(firstword $(wildcard $(FLOW_DIR)/9_final.odb) $(FLOW_DIR)/6_cts.odb)
HANDOFF_SPEF ?=
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_SCAN = $(HANDOFF_DIR)/$(DESIGN_TOP).stil
HANDOFF_GDS := $(FLOW_DIR)/$(DESIGN_TOP).gds

# Each grade is the name of its sign-off configuration, which prefixes its SDC files, and its functional
# core period. Every session that reads the committed constraints is given the period it needs, because
# the exported default is the flow's grade. The first grade's period also serves the views that do not
# depend on it (models, abstract, lane and clock tree reports).
HANDOFF_GRADES := $(GRADES)
HANDOFF_BASE_PERIOD := $(word 2,$(subst :, ,$(firstword $(HANDOFF_GRADES))))
HANDOFF_WORK = $(HANDOFF_DIR)/work
MODEL_SDC_DIR = $(HANDOFF_WORK)/sdc_model
LANE_CORNERS := slow fast
LANE_SKEW_OUT ?= $(HANDOFF_DIR)
CLOCK_TREE_CORNERS := slow fast
CLOCK_TREE_OUT ?= $(CHECK_DIR)/clock_tree

# The specification's lane skew, insertion and skew, and the plan's design point. The SRAM lead window
# and the SRAM count are the design's settings.
LANE_SKEW_MAX := 0.4
LANE_POINT_MIN := -0.2
LANE_POINT_MAX := 0.3
LANE_VALID := 1.75
CORE_INSERTION_MAX := 2.7
CORE_SKEW_MAX := 0.6

# A session reads the sign-off run's extraction of its corner where there is one, because the flow's own
# extraction has the nominal RC model only, and sign-off scales it at the slow and fast corners. The run
# must be of the same routed database. HANDOFF_SPEF overrides it, and without either the session extracts.
SIGNOFF_PARASITICS ?= build/signoff/$(firstword $(SIGNOFF_LEVELS))/parasitics
corner_spef = $(if $(HANDOFF_SPEF),$(HANDOFF_SPEF),$$(ls $(SIGNOFF_PARASITICS)/"$(1)"_*.spef 2>/dev/null | head -n 1))
timing_session = CORE_PERIOD_NS=$(or $(2),$(HANDOFF_BASE_PERIOD)) CORNER=$(1) DB=$(HANDOFF_DB) SPEF=$(call corner_spef,$(1)) \
                 NUM_THREADS=$(HANDOFF_THREADS)

.PHONY: check-lane-skew check-clock-tree handoff handoff-views handoff-check handoff-faults

# A session that stops leaves no report, so the judging script fails on it.
check-lane-skew:
	mkdir -p $(LANE_SKEW_OUT)
	for corner in $(LANE_CORNERS); do \
	    report=$(LANE_SKEW_OUT)/lane_skew_$$corner.rpt; \
	    rm -f $$report; \
	    $(call timing_session,$$corner) REPORT=$$report LANE_VALID=$(LANE_VALID) $(LAYOUT) flow/report_lane_skew.tcl \
	        > $(LANE_SKEW_OUT)/lane_skew_$$corner.log 2>&1 || { tail -n 3 $(LANE_SKEW_OUT)/lane_skew_$$corner.log; rm -f $$report; }; \
	done
	python3 scripts/check_lane_skew.py $(foreach corner,$(LANE_CORNERS),$(LANE_SKEW_OUT)/lane_skew_$(corner).rpt) \
	    --corners $(LANE_CORNERS) --max-spread $(LANE_SKEW_MAX) --point-min $(LANE_POINT_MIN) \
	    --point-max $(LANE_POINT_MAX) --valid $(LANE_VALID)

check-clock-tree:
	mkdir -p $(CLOCK_TREE_OUT)
	for corner in $(CLOCK_TREE_CORNERS); do \
	    report=$(CLOCK_TREE_OUT)/clock_tree_$$corner.rpt; \
	    rm -f $$report; \
	    $(call timing_session,$$corner) REPORT=$$report $(LAYOUT) flow/report_clock_tree.tcl \
	        > $(CLOCK_TREE_OUT)/clock_tree_$$corner.log 2>&1 || { tail -n 3 $(CLOCK_TREE_OUT)/clock_tree_$$corner.log; rm -f $$report; }; \
	done
	python3 scripts/check_clock_tree.py $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_OUT)/clock_tree_$(corner).rpt) \
	    --judged-corners slow --max-insertion $(CORE_INSERTION_MAX) --max-skew $(CORE_SKEW_MAX) \
	    --lead-min $(SRAM_LEAD_MIN) --lead-max $(SRAM_LEAD_MAX) --srams $(SRAM_COUNT)

# TIMING BY MODE AND CORNER
# One session for each mode and corner on the routed database, with a table by path group, the worst
# paths and the endpoints that each exception covers. A corner reads its SPEF from TIMING_MODES_SPEF_DIR,
# the sign-off run's parasitics where they exist (slow_*.spef) and else the flow's (9_final_slow.spef).
# Only the corners in TIMING_MODES_EXTRACTED may be extracted in the session, because the flow writes no
# typical SPEF. A SPEF of another layout leaves loaded drivers unannotated, and the summary fails on it.
TIMING_MODES_DB ?= $(FLOW_DIR)/9_final.odb
TIMING_MODES_SPEF_DIR ?= $(firstword $(wildcard build/signoff/$(firstword $(SIGNOFF_LEVELS))/parasitics) $(FLOW_DIR))
TIMING_MODES_EXTRACTED ?= typ
TIMING_MODES_SDC_DIR ?= constraints
TIMING_MODES_OUT ?= $(BUILD_DIR)/timing_modes
TIMING_MODES_MODES ?= func shift
TIMING_MODES_CORNERS ?= slow typ fast
TIMING_MODES_THREADS := 4
TIMING_MODES_FAULT_DIR := $(BUILD_DIR)/timing_modes_faults
# The grade's sign-off level and core period: vaduz_hist at 8.333 ns, or vaduz_hist_133 at 7.5 ns
TIMING_MODES_LEVEL ?= $(firstword $(SIGNOFF_LEVELS))
TIMING_MODES_PERIOD ?= 8.333
RESET_SYNCHRONIZERS := u_*_rst_sync.release_stage*

.PHONY: timing-modes timing-modes-faults

timing-modes:
	mkdir -p $(TIMING_MODES_OUT)
	rm -f $(TIMING_MODES_OUT)/*.rpt $(TIMING_MODES_OUT)/*.log $(TIMING_MODES_OUT)/summary.rst
	for corner in $(TIMING_MODES_CORNERS); do \
	    spef=$$(ls $(TIMING_MODES_SPEF_DIR)/$${corner}_*.spef $(TIMING_MODES_SPEF_DIR)/9_final_$$corner.spef 2>/dev/null | head -n 1); \
	    if [ -z "$$spef" ] && ! echo " $(TIMING_MODES_EXTRACTED) " | grep -q " $$corner "; then \
	        echo "no SPEF of the $$corner corner in $(TIMING_MODES_SPEF_DIR)"; continue; \
	    fi; \
	    for mode in $(TIMING_MODES_MODES); do \
	        report=$(TIMING_MODES_OUT)/$${mode}_$$corner.rpt; \
	        CORE_PERIOD_NS=$(TIMING_MODES_PERIOD) CORNER=$$corner MODES=$$mode DB=$(TIMING_MODES_DB) SPEF=$$spef SDC_DIR=$(TIMING_MODES_SDC_DIR) \
	            NUM_THREADS=$(TIMING_MODES_THREADS) REPORT=$$report $(LAYOUT) flow/report_modes.tcl \
	            > $(TIMING_MODES_OUT)/$${mode}_$$corner.log 2>&1 || { tail -n 3 $(TIMING_MODES_OUT)/$${mode}_$$corner.log; rm -f $$report; }; \
	    done; \
	done
	python3 scripts/report_modes.py --dir $(TIMING_MODES_OUT) --modes $(TIMING_MODES_MODES) \
	    --corners $(TIMING_MODES_CORNERS) --synchronizers '$(RESET_SYNCHRONIZERS)' \
	    --signoff-figures runs/signoff.csv --level $(TIMING_MODES_LEVEL) --out $(TIMING_MODES_OUT)/summary.rst

# Three bad inputs must each fail: a report cut short, constraints that bound the core reset
# synchronizer's release and drop its removal checks, and a SPEF without one net. The first needs the
# reports of a timing-modes run.
expect_timing_failure = if $(2) > $(TIMING_MODES_FAULT_DIR)/$(1).log 2>&1; then \
        tail -n 5 $(TIMING_MODES_FAULT_DIR)/$(1).log; echo "FAIL faults: $(1) passed"; exit 1; \
    elif ! grep -q -- '$(3)' $(TIMING_MODES_FAULT_DIR)/$(1).log; then \
        tail -n 5 $(TIMING_MODES_FAULT_DIR)/$(1).log; echo "FAIL faults: $(1) failed, but not for '$(3)'"; exit 1; \
    else grep -F -- '$(3)' $(TIMING_MODES_FAULT_DIR)/$(1).log | head -n 2; grep '^FAIL' $(TIMING_MODES_FAULT_DIR)/$(1).log; \
        echo "fault seen: $(1)"; fi

timing-modes-faults:
	rm -rf $(TIMING_MODES_FAULT_DIR)
	mkdir -p $(TIMING_MODES_FAULT_DIR)/truncated $(TIMING_MODES_FAULT_DIR)/sdc $(TIMING_MODES_FAULT_DIR)/spef
	test -s $(TIMING_MODES_OUT)/func_slow.rpt || { echo "FAIL faults: no reports in $(TIMING_MODES_OUT), run make timing-modes"; exit 1; }
	cp $(TIMING_MODES_OUT)/*.rpt $(TIMING_MODES_FAULT_DIR)/truncated/
	head -n 40 $(TIMING_MODES_OUT)/func_slow.rpt > $(TIMING_MODES_FAULT_DIR)/truncated/func_slow.rpt
	$(call expect_timing_failure,truncated,python3 scripts/report_modes.py --dir $(TIMING_MODES_FAULT_DIR)/truncated \
	    --modes $(TIMING_MODES_MODES) --corners $(TIMING_MODES_CORNERS) --synchronizers '$(RESET_SYNCHRONIZERS)',func_slow.rpt: the report is cut short)
	cp $(SDC_FILES) $(TIMING_MODES_FAULT_DIR)/sdc/
	printf '%s\n' 'set_max_delay 8.0 -ignore_clock_latency -from [get_pins {u_core_rst_sync.release_stage2*/CLK}]' \
	    'set_false_path -hold -from [get_pins {u_core_rst_sync.release_stage2*/CLK}]' >> $(TIMING_MODES_FAULT_DIR)/sdc/vaduz_hist.sdc
	$(call expect_timing_failure,bounded_release,$(MAKE) --no-print-directory timing-modes TIMING_MODES_MODES=func \
	    TIMING_MODES_CORNERS=slow TIMING_MODES_SDC_DIR=$(TIMING_MODES_FAULT_DIR)/sdc \
	    TIMING_MODES_OUT=$(TIMING_MODES_FAULT_DIR)/bounded_release,same-clock core_clk endpoints are under a bound)
	awk '/^\*D_NET/ { count++ } count == 101 && !done { if (/^\*END/) done = 1; next } 1' $(FLOW_DIR)/9_final_slow.spef \
	    > $(TIMING_MODES_FAULT_DIR)/spef/9_final_slow.spef
	$(call expect_timing_failure,spef_cut,$(MAKE) --no-print-directory timing-modes TIMING_MODES_MODES=func \
	    TIMING_MODES_CORNERS=slow TIMING_MODES_SPEF_DIR=$(TIMING_MODES_FAULT_DIR)/spef \
	    TIMING_MODES_OUT=$(TIMING_MODES_FAULT_DIR)/spef_cut,drivers with loads have no parasitics)

# The timing models are written from a copy of the constraints without the driving cell, because the
# model would otherwise carry the driver's delay in every arc. The SDC is written once for each grade,
# mode and corner, after that corner's SPEF, because the register that the port budgets refer to is
# chosen again at every corner. Views that cannot be made yet (the GDS and SPEF before routing) fail the
# final check.
handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(MODEL_SDC_DIR)
	cp $(SDC_FUNC) $(SDC_SHIFT) $(MODEL_SDC_DIR)/
	grep -v -E '^\s*set_driving_cell' constraints/vaduz_hist.sdc > $(MODEL_SDC_DIR)/vaduz_hist.sdc
	if [ -f $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/; fi
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call timing_session,$$corner) SDC_DIR=$(MODEL_SDC_DIR) VIEW_DIR=$(HANDOFF_DIR) $(LAYOUT) flow/write_model.tcl \
	        > $(HANDOFF_WORK)/model_$$corner.log 2>&1 || { tail -n 3 $(HANDOFF_WORK)/model_$$corner.log; status=1; }; \
	    for grade in $(HANDOFF_GRADES); do \
	        log=$(HANDOFF_WORK)/constraints_$${grade%%:*}_$$corner.log; \
	        $(call timing_session,$$corner,$${grade#*:}) GRADE=$${grade%%:*} VIEW_DIR=$(HANDOFF_DIR) MODES="$(HANDOFF_MODES)" \
	            $(LAYOUT) flow/write_constraints.tcl > $$log 2>&1 || { tail -n 3 $$log; status=1; }; \
	    done; \
	done; \
	$(call timing_session,slow) VIEW_DIR=$(HANDOFF_DIR) $(LAYOUT) flow/write_abstract.tcl \
	    > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -n 3 $(HANDOFF_WORK)/abstract.log; status=1; }; \
	if [ $$status -ne 0 ]; then echo views > $(HANDOFF_WORK)/failed; fi
	$(MAKE) --no-print-directory scan-description SCAN_DESCRIPTION=$(HANDOFF_SCAN) || echo scan-description >> $(HANDOFF_WORK)/failed
	$(MAKE) --no-print-directory check-lane-skew LANE_SKEW_OUT=$(HANDOFF_DIR) || echo lane-skew >> $(HANDOFF_WORK)/failed
	$(MAKE) --no-print-directory handoff-check || echo read-back >> $(HANDOFF_WORK)/failed
	test ! -s $(HANDOFF_WORK)/failed || { echo "FAIL handoff-views: $$(paste -sd' ' $(HANDOFF_WORK)/failed)"; exit 1; }

# READ-BACK
# The views are read as a new user reads them. The abstract LEF must agree with the GDS. The netlist
# and its SPEF are timed with the hand-off SDC, and the Liberty model in place of the netlist, each in a
# session of its own, in a temporary folder that holds copies of the views, with this repository, its
# build folder, the kits and the sign-off installation hidden. The routed database is timed with the
# committed constraints as sign-off reads them. The model must give the netlist's port slacks, lane
# windows and clock insertion within READBACK_TOLERANCE, which covers the interpolation of its tables
# between their slew and load points (10.2 ps on the ring clock's outputs at the slow corner with sign-off's
# extraction), and the hand-off SDC the committed SDC's port slacks within
# READBACK_SDC_TOLERANCE, the rounding of the written numbers. HANDOFF_CHECKS picks the checks.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECKS ?= views lanes abstract pins timing
READBACK_OUT ?= $(HANDOFF_CHECK_DIR)/readback
READBACK_CORNERS ?= $(HANDOFF_CORNERS)
READBACK_TOLERANCE := 0.015
READBACK_SDC_TOLERANCE := 0.001
READBACK_LIBERTY_DIRS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
READBACK_HIDDEN := $(realpath build) $(FLOW_HOME) $(PDK_ROOT)
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

handoff-check:
	mkdir -p $(READBACK_OUT)
	status=0; \
	$(if $(filter views,$(HANDOFF_CHECKS)),python3 scripts/check_handoff.py --design $(DESIGN_TOP) --dir $(HANDOFF_CHECK_DIR) \
	    --corners $(HANDOFF_CORNERS) --lane-corners $(LANE_CORNERS) --grades $(HANDOFF_GRADES) || status=1;) \
	$(if $(filter lanes,$(HANDOFF_CHECKS)),python3 scripts/check_lane_skew.py \
	    $(foreach corner,$(LANE_CORNERS),$(HANDOFF_CHECK_DIR)/lane_skew_$(corner).rpt) --corners $(LANE_CORNERS) \
	    --max-spread $(LANE_SKEW_MAX) --point-min $(LANE_POINT_MIN) --point-max $(LANE_POINT_MAX) \
	    --valid $(LANE_VALID) || status=1;) \
	$(if $(filter abstract,$(HANDOFF_CHECKS)),python3 scripts/check_abstract.py --design $(DESIGN_TOP) \
	    --lef $(HANDOFF_CHECK_DIR)/$(DESIGN_TOP).lef --gds $(HANDOFF_CHECK_DIR)/$(DESIGN_TOP).gds \
	    --netlist $(HANDOFF_CHECK_DIR)/$(DESIGN_TOP).v --layer-map $(LAYER_MAP) --report $(READBACK_OUT)/abstract.rpt || status=1;) \
	$(if $(filter pins,$(HANDOFF_CHECKS)),python3 scripts/pin_table.py --lef $(HANDOFF_CHECK_DIR)/$(DESIGN_TOP).lef \
	    --check $(PIN_TABLE) || status=1;) \
	$(if $(filter timing,$(HANDOFF_CHECKS)),python3 scripts/handoff_readback.py --design $(DESIGN_TOP) --views $(HANDOFF_CHECK_DIR) \
	    --db $(HANDOFF_DB) --constraints constraints --grades $(HANDOFF_GRADES) --corners $(READBACK_CORNERS) \
	    --liberty-dirs $(READBACK_LIBERTY_DIRS) --timer '$(LAYOUT)' --out $(READBACK_OUT) \
	    --tolerance $(READBACK_TOLERANCE) --sdc-tolerance $(READBACK_SDC_TOLERANCE) --hide $(READBACK_HIDDEN) \
	    --threads $(HANDOFF_THREADS) || status=1;) \
	exit $$status

# HAND-OFF FAULTS
# Each check runs on a bad copy and must fail, naming the fault. A copy of the views links to the good
# files and holds only its bad one. The timing read-back of a bad copy runs at the slow corner alone.
HANDOFF_FAULT_DIR ?= $(CHECK_DIR)/handoff_faults
expect_handoff_failure = if $(MAKE) --no-print-directory $(2) > $(HANDOFF_FAULT_DIR)/$(1).log 2>&1; then \
        cat $(HANDOFF_FAULT_DIR)/$(1).log; echo "FAIL faults: $(1) passed its check"; exit 1; \
    elif ! grep -qF -- '$(3)' $(HANDOFF_FAULT_DIR)/$(1).log; then \
        cat $(HANDOFF_FAULT_DIR)/$(1).log; echo "FAIL faults: $(1) failed, but not for '$(3)'"; exit 1; \
    else grep -E '^(  |PASS|FAIL)' $(HANDOFF_FAULT_DIR)/$(1).log | grep -F -- '$(3)' | head -n 2; \
        grep -E '^(PASS|FAIL)' $(HANDOFF_FAULT_DIR)/$(1).log; echo "fault seen: $(1)"; fi
fault_views = python3 -B tests/faults/$(1).py $(HANDOFF_DIR) $(HANDOFF_FAULT_DIR)/$(1)
fault_check = handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/$(1) HANDOFF_CHECKS=$(2) READBACK_CORNERS=slow
# The grade fault gives the last grade's slow functional SDC the other grade's core period
SDC_GRADE := $(lastword $(HANDOFF_GRADES))
SDC_GRADE_WRONG_PERIOD := $(if $(filter 7.5,$(word 2,$(subst :, ,$(SDC_GRADE)))),8.333,7.5)
SDC_GRADE_PERIOD_FAULT := $(firstword $(subst :, ,$(SDC_GRADE)))_func_slow.sdc): core_clk period $(SDC_GRADE_WRONG_PERIOD) ns
HANDOFF_BASE_GRADE := $(firstword $(subst :, ,$(firstword $(HANDOFF_GRADES))))

handoff-faults:
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)
	DB=$(HANDOFF_DB) FAULT_DB=$(HANDOFF_FAULT_DIR)/lane_delay_swapped.odb $(LAYOUT) tests/faults/lane_delay_swapped.tcl \
	    > $(HANDOFF_FAULT_DIR)/lane_delay_swapped_db.log 2>&1 || (tail -n 5 $(HANDOFF_FAULT_DIR)/lane_delay_swapped_db.log; exit 1)
	$(call expect_handoff_failure,lane_delay_swapped,check-lane-skew HANDOFF_DB=$(HANDOFF_FAULT_DIR)/lane_delay_swapped.odb \
	    LANE_SKEW_OUT=$(HANDOFF_FAULT_DIR)/lane_skew,ns at bit 5 is above)
	DB=$(HANDOFF_DB) FAULT_DB=$(HANDOFF_FAULT_DIR)/sram_clock_moved.odb $(LAYOUT) tests/faults/sram_clock_moved.tcl \
	    > $(HANDOFF_FAULT_DIR)/sram_clock_moved_db.log 2>&1 || (tail -n 5 $(HANDOFF_FAULT_DIR)/sram_clock_moved_db.log; exit 1)
	$(call expect_handoff_failure,sram_clock_moved,check-clock-tree HANDOFF_DB=$(HANDOFF_FAULT_DIR)/sram_clock_moved.odb \
	    CLOCK_TREE_OUT=$(HANDOFF_FAULT_DIR)/clock_tree,between $(HIER_PREFIX)g_bank[3].u_bank.u_sram.u_macro/B_CLK)
	$(call fault_views,liberty_hold_dropped)
	$(call expect_handoff_failure,liberty_hold_dropped,$(call fault_check,liberty_hold_dropped,views),lane_b_data[7] has no hold_rising arc against lane_b_clk)
	$(call fault_views,sdc_helper_kept)
	$(call expect_handoff_failure,sdc_helper_kept,$(call fault_check,sdc_helper_kept,timing),/opt/signoff/sdc.tcl)
	$(call fault_views,sdc_derate_dropped)
	$(call expect_handoff_failure,sdc_derate_dropped,$(call fault_check,sdc_derate_dropped,timing),slow $(HANDOFF_BASE_GRADE) func hand-off SDC:)
	python3 -B tests/faults/sdc_grade_period.py $(HANDOFF_DIR) $(HANDOFF_FAULT_DIR)/sdc_grade_period \
	    $(SDC_GRADE) $(SDC_GRADE_WRONG_PERIOD)
	$(call expect_handoff_failure,sdc_grade_period,$(call fault_check,sdc_grade_period,views),$(SDC_GRADE_PERIOD_FAULT))
	$(call fault_views,liberty_setup_shifted)
	$(call expect_handoff_failure,liberty_setup_shifted,$(call fault_check,liberty_setup_shifted,timing),slow model: lane_a_data[11] max lane_a_clk)
	$(call fault_views,lef_pin_moved)
	$(call expect_handoff_failure,lef_pin_moved,$(call fault_check,lef_pin_moved,abstract),pin lane_b_data[3]: LEF Metal4 shape)
	$(call fault_views,lane_summary_edited)
	$(call expect_handoff_failure,lane_summary_edited,$(call fault_check,lane_summary_edited,lanes),lane b func slow: the summary gives spread)
	$(call fault_views,lef_pins_swapped)
	$(call expect_handoff_failure,lef_pins_swapped,$(call fault_check,lef_pins_swapped,pins),differ from $(PIN_TABLE) in)
	$(call fault_views,sdc_scan_en_held)
	$(call expect_handoff_failure,sdc_scan_en_held,$(call fault_check,sdc_scan_en_held,timing),slow $(HANDOFF_BASE_GRADE) capture hand-off SDC: scan_en)

# UNCHANGED FUNCTIONAL AND SHIFT CONSTRAINTS
# The SDC that the timer writes for func and shift at every grade and corner must equal the release's, so
# that a new mode or an edit of the shared constraints changes no command that those modes execute. The
# table holds release 7.4's digests, from make handoff-sdc-table on the hand-off views of its layout.
# Each base's digests differ from the last only in the reference pins of the stream and ring port budgets,
# which name the register nearest the mean clock arrival of the rebuilt tree. A copy with one edited line must fail
# (make handoff-sdc-fault).
HANDOFF_SDC_TABLE ?= doc/handoff/$(DESIGN_TOP)_release74_sdc.sha256
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
.PHONY: check-handoff-sdc handoff-sdc-table handoff-sdc-fault
check-handoff-sdc:
	test -s $(HANDOFF_SDC_TABLE) || { echo "FAIL handoff-sdc: no table $(HANDOFF_SDC_TABLE)"; exit 1; }
	cd $(HANDOFF_SDC_DIR) && grep -v '^#' $(abspath $(HANDOFF_SDC_TABLE)) | sha256sum --check --strict - \
	    || { echo "FAIL handoff-sdc: func or shift constraints differ from $(HANDOFF_SDC_TABLE)"; exit 1; }
	@echo "PASS handoff-sdc: $$(grep -cv '^#' $(HANDOFF_SDC_TABLE)) func and shift SDC files equal $(HANDOFF_SDC_TABLE)"

handoff-sdc-table:
	mkdir -p $(dir $(HANDOFF_SDC_TABLE))
	{ echo "# func and shift SDC of the hand-off views, written by make handoff-sdc-table HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR)"; \
	  cd $(HANDOFF_SDC_DIR) && sha256sum $$(ls *_func_*.sdc *_shift_*.sdc | sort); } > $(HANDOFF_SDC_TABLE).new
	mv $(HANDOFF_SDC_TABLE).new $(HANDOFF_SDC_TABLE)

handoff-sdc-fault:
	rm -rf $(HANDOFF_FAULT_DIR)/sdc_edited
	mkdir -p $(HANDOFF_FAULT_DIR)/sdc_edited
	cp $(HANDOFF_SDC_DIR)/*_func_*.sdc $(HANDOFF_SDC_DIR)/*_shift_*.sdc $(HANDOFF_FAULT_DIR)/sdc_edited/
	sed -i 's/^set_clock_uncertainty -setup 0.2500 core_clk$$/set_clock_uncertainty -setup 0.2000 core_clk/' \
	    $(HANDOFF_FAULT_DIR)/sdc_edited/$(DESIGN_TOP)_shift_slow.sdc
	if $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SDC_DIR=$(HANDOFF_FAULT_DIR)/sdc_edited \
	        > $(HANDOFF_FAULT_DIR)/sdc_edited.log 2>&1; then \
	    cat $(HANDOFF_FAULT_DIR)/sdc_edited.log; echo "FAIL faults: sdc_edited passed its check"; exit 1; \
	elif ! grep -qF '$(DESIGN_TOP)_shift_slow.sdc: FAILED' $(HANDOFF_FAULT_DIR)/sdc_edited.log; then \
	    cat $(HANDOFF_FAULT_DIR)/sdc_edited.log; echo "FAIL faults: sdc_edited failed, but not on its file"; exit 1; \
	else grep -F 'FAILED' $(HANDOFF_FAULT_DIR)/sdc_edited.log | head -n 2; echo "fault seen: sdc_edited"; fi

# The release's views in build/handoff, read back, and the read-back's faults
handoff: route gds
	status=0; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	$(MAKE) --no-print-directory handoff-faults || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc handoff-sdc-fault || status=1; \
	$(MAKE) --no-print-directory check-scan-routed scan-description-faults SCAN_DESCRIPTION=$(HANDOFF_SCAN) || status=1; \
	exit $$status

# SIGN-OFF
# Every stage to GDS, the whole sign-off run of each grade on the one routed design, then the project's
# own checks on it.
# The supply feed points for the static drop follow the routed TopMetal1 stripes.
.PHONY: signoff feed-points pin-table
feed-points: route
	python3 scripts/feed_points.py $(FLOW_DIR)/9_final.def $(POWER_SOURCES)

# The design's pin table of the integration notes
pin-table: route
	python3 scripts/pin_table.py $(FLOW_DIR)/9_final.def $(PIN_TABLE)

# A release run applies sign-off's release bars and compares its figures with runs/signoff.csv, which
# only a run of its own may write: make signoff SIGNOFF_FLAGS=--release.
# The target fails if sign-off or any own check fails. A missing base-layer table fails its step.
# Each step is a recipe line of its own, so that make -n prints the sign-off command and does not run it.
SIGNOFF_FLAGS ?= --record
SIGNOFF_FAILED := $(CHECK_DIR)/signoff_failed.txt
# The design's settings give its sign-off levels, its own checks beyond make checks (OWN_CHECKS_EXTRA) and
# which of the hand-off, abstract and base-layer steps it takes (SIGNOFF_VIEWS).
#
# Without DESIGN on make's command line, make signoff takes every design: both layouts are built to GDS
# side by side, each at its pinned thread count (8 + 7 on 15 cores), and then each design is signed off in
# turn, one sign-off run at a time: vaduz_hist and vaduz_hist_133 on the 64-pixel layout, vaduz_hist_80 on
# the derivative's. make DESIGN=NAME signoff takes one design. Wall times go to build/signoff_designs.
# This make exports the 64-pixel block's flow period and thread count, which the derivative's settings
# leave to the environment, so each design's make starts without them (design_make) and prints the
# settings it builds with.
DESIGNS := vaduz_hist vaduz_hist_80
SIGNOFF_DESIGNS_DIR := build/signoff_designs
design_make = env -u CORE_PERIOD_NS -u NUM_THREADS $(MAKE) --no-print-directory DESIGN=$(1)
.PHONY: signoff-design signoff-designs settings
settings:
	@echo "design $(DESIGN_TOP): flow core period $(CORE_PERIOD_NS) ns, $(NUM_THREADS) threads, build folder $(BUILD_DIR)"

ifeq ($(origin DESIGN),file)
signoff: signoff-designs
else
signoff: signoff-design
endif

signoff-designs:
	rm -rf $(SIGNOFF_DESIGNS_DIR)
	mkdir -p $(SIGNOFF_DESIGNS_DIR)
	start=$$(date +%s); \
	for design in $(DESIGNS); do \
	    ( $(call design_make,$$design) settings gds feed-points > $(SIGNOFF_DESIGNS_DIR)/layout_$$design.log 2>&1; \
	      echo $$? > $(SIGNOFF_DESIGNS_DIR)/layout_$$design.status ) & \
	done; \
	wait; \
	head -n 1 $(SIGNOFF_DESIGNS_DIR)/layout_*.log; \
	echo "layouts of $(DESIGNS) side by side: $$(( $$(date +%s) - start )) s" | tee $(SIGNOFF_DESIGNS_DIR)/times.txt; \
	status=0; \
	for design in $(DESIGNS); do \
	    if [ "$$(cat $(SIGNOFF_DESIGNS_DIR)/layout_$$design.status)" != 0 ]; then \
	        tail -n 20 $(SIGNOFF_DESIGNS_DIR)/layout_$$design.log; echo "FAIL signoff: the layout of $$design"; status=1; \
	    fi; \
	done; \
	for design in $(DESIGNS); do \
	    begin=$$(date +%s); \
	    $(call design_make,$$design) settings signoff-design || { echo "FAIL signoff: $$design"; status=1; }; \
	    echo "sign-off and own checks of $$design: $$(( $$(date +%s) - begin )) s" | tee -a $(SIGNOFF_DESIGNS_DIR)/times.txt; \
	done; \
	echo "make signoff in all: $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_DESIGNS_DIR)/times.txt; \
	exit $$status

signoff-design: gds feed-points
	mkdir -p $(CHECK_DIR)
	rm -f $(SIGNOFF_FAILED)
	for level in $(SIGNOFF_LEVELS); do signoff run signoff/$$level.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || echo sign-off:$$level >> $(SIGNOFF_FAILED); done
	$(MAKE) --no-print-directory checks check-lane-skew check-clock-tree capture-floor-fault $(OWN_CHECKS_EXTRA) || echo own-checks >> $(SIGNOFF_FAILED)
	$(if $(filter handoff,$(SIGNOFF_VIEWS)),$(MAKE) --no-print-directory handoff || echo handoff >> $(SIGNOFF_FAILED))
	$(if $(filter abstract,$(SIGNOFF_VIEWS)),$(MAKE) --no-print-directory abstract-compare abstract-faults || echo abstract >> $(SIGNOFF_FAILED))
	$(if $(filter base-layers,$(SIGNOFF_VIEWS)),$(MAKE) --no-print-directory check-base-layers base-layers-faults || echo base-layers >> $(SIGNOFF_FAILED))
	test ! -s $(SIGNOFF_FAILED) || { echo "FAIL signoff: $$(paste -sd' ' $(SIGNOFF_FAILED))"; exit 1; }

# TESTBENCH IN THE SIMULATOR
# All twelve runs of the top-level testbench, each passing only on its closing BENCH PASS line and a clean
# exit, because a failed assertion makes the simulator exit with an error while the bench may still print
# its line. The bench builds the design's top from the same defines as the own harnesses.
BENCH_RUNS := workload windows conflicts forward backpressure linktest errors resets_core resets_lane ring overflow lanes
BENCH_OUT := $(BUILD_DIR)/bench/sim

.PHONY: bench
bench:
	mkdir -p $(BENCH_OUT)
	printf '%s\n' $(HARNESS_DEFINES) > $(BENCH_OUT)/files.f
	cat tb/files.f >> $(BENCH_OUT)/files.f
	printf '%s\n' $(WRAPPER_RTL) >> $(BENCH_OUT)/files.f
	status=0; \
	for run in $(BENCH_RUNS); do \
	    $(call SIMULATE,$(BENCH_OUT)/files.f,vaduz_hist_tb,1,+test=$$run) > $(BENCH_OUT)/$$run.log 2>&1; \
	    result=$$?; \
	    if [ $$result -eq 0 ] && tail -n 1 $(BENCH_OUT)/$$run.log | grep -q '^BENCH PASS'; then echo "PASS bench $$run"; \
	    else echo "FAIL bench $$run (exit $$result, see $(BENCH_OUT)/$$run.log)"; status=1; fi; \
	done; \
	exit $$status

# LOCKSTEP WITH RELEASE 2.1
# Release 2.1's RTL, taken from its commit with ECO 2's patch, and the current RTL run side by side under the
# bench, all twelve runs. Every output port is compared each cycle, each SRAM port while its MEN is high,
# and each register of the list each cycle of its clock. A run passes only on its closing BENCH PASS line
# with no mismatch.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_RELEASE := e2b751c
LOCKSTEP_RELEASE_PATCH := eco/eco2_rtl.patch
# Releases 7.1 to 7.4 changed the function (rules a and b of the peak finder, and the reset crossings in 7.1). The
# same changes, written for release 2.1's RTL, are applied to it in order, so that the lockstep still
# compares the rest.
LOCKSTEP_FUNCTION_PATCHES := tests/lockstep/release71_function.patch tests/lockstep/release72_function.patch \
    tests/lockstep/release73_function.patch tests/lockstep/release74_function.patch
LOCKSTEP_REGISTERS ?= tests/lockstep/registers.txt
LOCKSTEP_RTL ?= rtl
LOCKSTEP_OUT ?= $(LOCKSTEP_DIR)/rtl
LOCKSTEP_JOBS ?= 6
LOCKSTEP_SIMULATE = $(call SIMULATE,{files},{top},1,{args})
LOCKSTEP = python3 -B scripts/lockstep.py

.PHONY: lockstep lockstep-sources lockstep-faults
lockstep-sources:
	$(LOCKSTEP) generate --release $(LOCKSTEP_RELEASE) --release-patch $(LOCKSTEP_RELEASE_PATCH) --rtl $(LOCKSTEP_RTL) \
	    $(addprefix --function-patch ,$(LOCKSTEP_FUNCTION_PATCHES)) \
	    --bench-files tb/files.f --registers $(LOCKSTEP_REGISTERS) --simulate '$(LOCKSTEP_SIMULATE)' --out $(LOCKSTEP_OUT)

lockstep: lockstep-sources
	$(LOCKSTEP) run --files $(LOCKSTEP_OUT)/files.f --simulate '$(LOCKSTEP_SIMULATE)' --jobs $(LOCKSTEP_JOBS) \
	    --log-dir $(LOCKSTEP_OUT)/sim $(BENCH_RUNS)

# LOCKSTEP FAULTS
# The lockstep must fail on a copy of the RTL with one gate enable cut, with a mismatch that names
# LOCKSTEP_FAULT_SIGNAL, and the sources must not be written from a list that names a register that is not
# there.
LOCKSTEP_FAULT ?= tests/faults/lockstep_enable_cut.patch
LOCKSTEP_FAULT_SIGNAL ?= u_sram.u_macro.B_DIN
LOCKSTEP_FAULT_DIR := $(LOCKSTEP_DIR)/faults

lockstep-faults:
	rm -rf $(LOCKSTEP_FAULT_DIR)
	mkdir -p $(LOCKSTEP_FAULT_DIR)/source
	cp -r rtl $(LOCKSTEP_FAULT_DIR)/source/
	patch -s -p1 -d $(LOCKSTEP_FAULT_DIR)/source < $(LOCKSTEP_FAULT)
	if $(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$(LOCKSTEP_FAULT_DIR)/source/rtl \
	        LOCKSTEP_OUT=$(LOCKSTEP_FAULT_DIR)/patched > $(LOCKSTEP_FAULT_DIR)/patched.log 2>&1; then \
	    cat $(LOCKSTEP_FAULT_DIR)/patched.log; echo "FAIL faults: $(notdir $(LOCKSTEP_FAULT)) passed the lockstep"; exit 1; \
	elif ! grep -F 'LOCKSTEP MISMATCH' $(LOCKSTEP_FAULT_DIR)/patched.log | grep -qF -- '$(LOCKSTEP_FAULT_SIGNAL)'; then \
	    tail -n 15 $(LOCKSTEP_FAULT_DIR)/patched.log; \
	    echo "FAIL faults: $(notdir $(LOCKSTEP_FAULT)) failed without a mismatch on $(LOCKSTEP_FAULT_SIGNAL)"; exit 1; \
	else grep -F 'LOCKSTEP MISMATCH' $(LOCKSTEP_FAULT_DIR)/patched.log | grep -F -m 1 -- '$(LOCKSTEP_FAULT_SIGNAL)'; \
	    echo "fault seen: $(notdir $(LOCKSTEP_FAULT))"; fi
	{ cat $(LOCKSTEP_REGISTERS); echo 'core u_readout.readout_held'; } > $(LOCKSTEP_FAULT_DIR)/registers_misspelled.txt
	if $(MAKE) --no-print-directory lockstep-sources LOCKSTEP_REGISTERS=$(LOCKSTEP_FAULT_DIR)/registers_misspelled.txt \
	        LOCKSTEP_OUT=$(LOCKSTEP_FAULT_DIR)/misspelled > $(LOCKSTEP_FAULT_DIR)/misspelled.log 2>&1; then \
	    cat $(LOCKSTEP_FAULT_DIR)/misspelled.log; echo "FAIL faults: a misspelled register passed the lockstep's list"; exit 1; \
	elif ! grep -q 'u_readout.readout_held.*names no register' $(LOCKSTEP_FAULT_DIR)/misspelled.log; then \
	    tail -n 5 $(LOCKSTEP_FAULT_DIR)/misspelled.log; echo "FAIL faults: the misspelled register failed for another reason"; exit 1; \
	else grep 'names no register' $(LOCKSTEP_FAULT_DIR)/misspelled.log; echo "fault seen: lockstep_register_misspelled"; fi

# ASSERTION FAULTS
# Assertions that guard what no port shows, in the RTL or bound into it from the bench, must each fail a
# bench run on a copy of the sources with its fault. The design's settings list the cases (ASSERTION_FAULTS)
# as patch:run:file:assertion, where the file is the one under rtl/ or tb/ that holds the assertion. The
# copy's file list is the bench's own, with the design's defines and wrapper, so each fault runs at its size.
# A case whose assertion is not found exactly once, or whose file the bench does not compile, fails.
ASSERTION_FAULT_DIR := $(CHECK_DIR)/faults/assertions

.PHONY: assertion-faults
assertion-faults:
	rm -rf $(ASSERTION_FAULT_DIR)
	mkdir -p $(ASSERTION_FAULT_DIR)
	test -n "$(strip $(ASSERTION_FAULTS))" || { echo "FAIL faults: no assertion faults listed for $(DESIGN_TOP)"; exit 1; }
	for case in $(ASSERTION_FAULTS); do \
	    set -- $$(echo $$case | tr : ' '); patch=$$1; run=$$2; file=$$3; assertion=$$4; \
	    name=$${patch%.patch}; \
	    copy=$(ASSERTION_FAULT_DIR)/$$name; \
	    mkdir -p $$copy; \
	    cp -r rtl tb $$copy/; \
	    patch -s -p1 -d $$copy < tests/faults/$$patch || exit 1; \
	    { printf '%s\n' $(HARNESS_DEFINES); cat tb/files.f; printf '%s\n' $(WRAPPER_RTL); } \
	        | sed -e "s|^rtl/|$$copy/rtl/|" -e "s|^tb/|$$copy/tb/|" > $$copy/files.f; \
	    grep -qxF "$$copy/$$file" $$copy/files.f || { echo "FAIL faults: $$file is not among the bench's files"; exit 1; }; \
	    line=$$(grep -n "^ *$$assertion *: *assert" $$copy/$$file | cut -d: -f1); \
	    test "$$(echo $$line | wc -w)" = 1 || { echo "FAIL faults: $$assertion not found once in $$file"; exit 1; }; \
	    if $(call SIMULATE,$$copy/files.f,vaduz_hist_tb,1,+test=$$run) > $$copy/$$run.log 2>&1; then \
	        echo "FAIL faults: $$name passed bench run $$run"; exit 1; \
	    elif ! grep -q "$$copy/$$file:$$line:.*assert" $$copy/$$run.log; then \
	        tail -n 5 $$copy/$$run.log; \
	        echo "FAIL faults: $$name failed bench run $$run, but not on $$assertion"; exit 1; \
	    else grep -m 1 "$$copy/$$file:$$line:" $$copy/$$run.log; echo "fault seen: $$name ($$assertion at $(PIXELS) pixels)"; fi; \
	done

# POWER BREAKDOWN AND POWER BY PHASE
# The breakdown splits a power table per instance of the routed layout by class and unit: sign-off's of the
# whole run, or a window's. Power by phase runs the workload on the routed netlist, takes each net's activity
# in a binning and a readout window, and reports them at the typical corner with sign-off's extraction, with
# a power table per instance of each window. The report holds each level's windows and sign-off's figure of
# the whole workload to the level's POWER_LIMITS, and fails on a level without them. The timer is OpenROAD's,
# because the layout tool's power report gave 30% less sequential power than sign-off on the same activity.
POWER_DIR := $(BUILD_DIR)/power
POWER_DEF ?= $(FLOW_DIR)/9_final.def
POWER_THREADS := 4
POWER_TOLERANCE_PCT := 5
POWER_TIMER ?= openroad -no_splash -exit
POWER_REGISTER_UNIT := u_readout
# Each grade's figures come from its own sign-off run, whose workload ran at its core period.
POWER_GRADES := $(GRADES)
POWER_LEVEL ?= $(firstword $(SIGNOFF_LEVELS))
POWER_PERIOD_NS ?= $(word 2,$(subst :, ,$(firstword $(GRADES))))
POWER_SIGNOFF ?= build/signoff/$(POWER_LEVEL)
POWER_OUT = $(POWER_DIR)/$(POWER_LEVEL)
POWER_PHASES = $(POWER_OUT)/phases
power_session = DEF=$(POWER_DEF) SPEF=$$(ls $(POWER_SIGNOFF)/parasitics/typ_*.spef | head -n 1) \
    NUM_THREADS=$(POWER_THREADS) POWER_OUT=$(1) $(POWER_TIMER) flow/power_phases.tcl > $(1)/power.log 2>&1 \
    || (tail -n 5 $(1)/power.log; exit 1)
power_report = python3 -B scripts/power_phases.py report --dir $(1) --signoff-mw $(signoff_power_mw) \
    --tolerance-pct $(POWER_TOLERANCE_PCT) --level $(POWER_LEVEL) --limits $(POWER_LIMITS) --out $(1)/phases.txt
signoff_power_mw = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
    $(POWER_SIGNOFF)/report.json)
each_power_grade = status=0; for grade in $(POWER_GRADES); do \
        $(MAKE) --no-print-directory $(1) POWER_LEVEL=$${grade%%:*} POWER_PERIOD_NS=$${grade\#\#*:} || status=1; \
    done; exit $$status

.PHONY: power-breakdown power-phases power-faults power-breakdown-grade power-phases-grade

power-breakdown:
	$(call each_power_grade,power-breakdown-grade)

power-phases:
	$(call each_power_grade,power-phases-grade)

power-breakdown-grade:
	mkdir -p $(POWER_OUT)
	python3 -B scripts/power_breakdown.py --power $(POWER_SIGNOFF)/power/instances.tsv --def $(POWER_DEF) \
	    --out $(POWER_OUT)/breakdown.txt --tsv $(POWER_OUT)/breakdown.tsv --gates $(POWER_OUT)/gates.txt --prefix '$(HIER_PREFIX)'
	echo "$(POWER_LEVEL), core period $(POWER_PERIOD_NS) ns"
	cat $(POWER_OUT)/breakdown.txt

# The breakdowns of both windows are written before the report, which fails above a limit.
# The workload on the netlist of a DEF, with each net's activity in each window: $(1) folder, $(2) DEF
define power_workload
rm -rf $(1)
mkdir -p $(1)
DEF=$(2) POWER_NETLIST=$(1)/final.v NUM_THREADS=$(POWER_THREADS) $(POWER_TIMER) flow/power_phases.tcl \
    > $(1)/netlist.log 2>&1 || (tail -n 5 $(1)/netlist.log; exit 1)
python3 -B scripts/power_phases.py dump-module --out $(1)/power_dump.sv
printf '%s\n' $(HARNESS_DEFINES) $(1)/final.v $(CELL_MODELS) $(SRAM_MODELS) tb/vaduz_hist_tb.sv \
    $(1)/power_dump.sv > $(1)/files.f
$(call SIMULATE,$(1)/files.f,vaduz_hist_tb,1,+test=workload +period_ns=$(POWER_PERIOD_NS) \
    +power_vcd=$(1)/nets.vcd) > $(1)/sim.log 2>&1; \
tail -n 1 $(1)/sim.log | grep -q '^BENCH PASS' || \
    { tail -n 5 $(1)/sim.log; echo "FAIL power-phases: the workload run failed on the netlist of $(2)"; exit 1; }
python3 -B scripts/power_phases.py activity --vcd $(1)/nets.vcd --out-dir $(1)
endef

power-phases-grade:
	$(call power_workload,$(POWER_PHASES),$(POWER_DEF))
	$(call power_session,$(POWER_PHASES))
	for window in binning readout; do \
	    python3 -B scripts/power_breakdown.py --power $(POWER_PHASES)/instances_$$window.tsv --def $(POWER_DEF) \
	        --out $(POWER_PHASES)/breakdown_$$window.txt --tsv $(POWER_PHASES)/breakdown_$$window.tsv --prefix '$(HIER_PREFIX)' \
	        --registers $(POWER_REGISTER_UNIT) --registers-out $(POWER_PHASES)/readout_registers_$$window.txt \
	        > $(POWER_PHASES)/breakdown_$$window.log || { cat $(POWER_PHASES)/breakdown_$$window.log; exit 1; }; \
	    echo "$(POWER_LEVEL), $$window window, by unit and the registers of $(POWER_REGISTER_UNIT), mW"; \
	    grep -E '^(unit|banks|$(POWER_REGISTER_UNIT)|clock trunk|total) ' $(POWER_PHASES)/breakdown_$$window.txt; \
	    grep -E '^(register|free clock|behind clock gates|total) ' $(POWER_PHASES)/readout_registers_$$window.txt; \
	done
	echo "$(POWER_LEVEL), core period $(POWER_PERIOD_NS) ns"
	$(call power_report,$(POWER_PHASES))

# POWER BEFORE ROUTING
# The same windows on the tree stage's layout with placement parasitics, printed beside the limits to judge a
# trial before it is routed. Nothing is held.
POWER_TREE = $(POWER_OUT)/tree
.PHONY: power-tree power-tree-grade
power-tree:
	$(call each_power_grade,power-tree-grade)

power-tree-grade: cts
	$(call power_workload,$(POWER_TREE),$(FLOW_DIR)/6_cts.def)
	DEF=$(FLOW_DIR)/6_cts.def PARASITICS=placement NUM_THREADS=$(POWER_THREADS) POWER_OUT=$(POWER_TREE) \
	    $(POWER_TIMER) flow/power_phases.tcl > $(POWER_TREE)/power.log 2>&1 || (tail -n 5 $(POWER_TREE)/power.log; exit 1)
	python3 -B scripts/power_phases.py report --estimate --dir $(POWER_TREE) --level $(POWER_LEVEL) --limits $(POWER_LIMITS) \
	    --out $(POWER_TREE)/phases.txt

# A power table with an instance that the DEF lacks, a window's table per instance without its largest
# instance, a dump without bank 3's nets and a readout window whose nets toggle a fifth more often must each
# fail. The last three need a power-phases run, and the last one a readout window within its limit there, or
# it would prove nothing.
power-faults:
	rm -rf $(POWER_DIR)/faults
	mkdir -p $(POWER_DIR)/faults/dropped $(POWER_DIR)/faults/raised
	python3 -B tests/faults/power_table_foreign.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_DIR)/faults/instances.tsv
	if python3 -B scripts/power_breakdown.py --power $(POWER_DIR)/faults/instances.tsv --def $(POWER_DEF) \
	    --out $(POWER_DIR)/faults/breakdown.txt --tsv $(POWER_DIR)/faults/breakdown.tsv > $(POWER_DIR)/faults/foreign.log 2>&1; \
	then echo "FAIL faults: power_table_foreign passed"; exit 1; fi
	grep 'not in the DEF' $(POWER_DIR)/faults/foreign.log && echo "fault seen: power_table_foreign"
	python3 -B tests/faults/power_instances_dropped.py $(POWER_PHASES) $(POWER_DIR)/faults/instance_dropped
	if $(call power_report,$(POWER_DIR)/faults/instance_dropped) > $(POWER_DIR)/faults/instance_dropped.log 2>&1; \
	then echo "FAIL faults: power_instances_dropped passed"; exit 1; fi
	grep 'the instances sum to' $(POWER_DIR)/faults/instance_dropped.log && echo "fault seen: power_instances_dropped"
	python3 -B tests/faults/power_activity_dropped.py $(POWER_PHASES) $(POWER_DIR)/faults/dropped '$(HIER_PREFIX)'
	$(call power_session,$(POWER_DIR)/faults/dropped)
	if $(call power_report,$(POWER_DIR)/faults/dropped) > $(POWER_DIR)/faults/dropped.log 2>&1; \
	then echo "FAIL faults: power_activity_dropped passed"; exit 1; fi
	grep 'have no activity from the dump' $(POWER_DIR)/faults/dropped.log && echo "fault seen: power_activity_dropped"
	awk '/^readout window/ { found = 1; exit !($$5 >= 0) } END { if (!found) exit 1 }' $(POWER_PHASES)/phases.txt || \
	    { echo "FAIL faults: power_window_raised needs a readout window within its limit in $(POWER_PHASES)/phases.txt"; exit 1; }
	python3 -B tests/faults/power_window_raised.py $(POWER_PHASES) $(POWER_DIR)/faults/raised
	$(call power_session,$(POWER_DIR)/faults/raised)
	if $(call power_report,$(POWER_DIR)/faults/raised) > $(POWER_DIR)/faults/raised.log 2>&1; \
	then echo "FAIL faults: power_window_raised passed"; exit 1; fi
	grep 'readout window .* is above the limit' $(POWER_DIR)/faults/raised.log && echo "fault seen: power_window_raised"

# ABSTRACT AGAINST THE RELEASED ONE
# A release keeps the outline and pins of the design's reference abstract (RELEASE_ABSTRACT), so the SoC
# takes the new abstract in place of the old one: release 1.1's for the 64-pixel block, release 5.0's for
# the derivative. A reference is the outline and pins of a released hand-off abstract, written by
# scripts/abstract_pins.py. The comparison must fail on an abstract with one pin moved.
ABSTRACT_FAULT_DIR := $(CHECK_DIR)/faults/abstract

.PHONY: abstract-compare abstract-faults
abstract-compare:
	python3 scripts/compare_abstracts.py --design $(DESIGN_TOP) $(RELEASE_ABSTRACT) $(HANDOFF_DIR)/$(DESIGN_TOP).lef

abstract-faults:
	rm -rf $(ABSTRACT_FAULT_DIR)
	mkdir -p $(ABSTRACT_FAULT_DIR)
	python3 -B tests/faults/lef_pin_moved.py $(HANDOFF_DIR) $(ABSTRACT_FAULT_DIR)/lef_pin_moved
	if python3 scripts/compare_abstracts.py --design $(DESIGN_TOP) $(RELEASE_ABSTRACT) $(ABSTRACT_FAULT_DIR)/lef_pin_moved/$(DESIGN_TOP).lef \
	        > $(ABSTRACT_FAULT_DIR)/compare.log 2>&1; then \
	    cat $(ABSTRACT_FAULT_DIR)/compare.log; echo "FAIL faults: abstract_pin_moved passed"; exit 1; \
	elif ! grep -qF 'pin lane_b_data[3]: shapes differ' $(ABSTRACT_FAULT_DIR)/compare.log; then \
	    cat $(ABSTRACT_FAULT_DIR)/compare.log; echo "FAIL faults: abstract_pin_moved failed for another reason"; exit 1; \
	else grep -F 'pin lane_b_data[3]: shapes differ' $(ABSTRACT_FAULT_DIR)/compare.log; echo "fault seen: abstract_pin_moved"; fi

# SPARE CELLS IN THE DATABASE
# The DEF carries no dont_touch, so the flag is read from the database that wrote SPARE_DEF. Spare flops
# are marked only after the clock tree is built, so in the placement database they may still be free.
SPARE_DB ?= $(SPARE_DEF:.def=.odb)
SPARE_DONT_TOUCH ?=
SPARE_OUT ?= $(CHECK_OUT)/spares
spare_report = rm -f $(2)/dont_touch.csv; DB=$(1) OUT=$(2)/dont_touch.csv $(LAYOUT) flow/report_spares.tcl \
               > $(2)/report_spares.log 2>&1 || (tail -n 5 $(2)/report_spares.log; exit 1)

.PHONY: check-spares-dont-touch

check-spares-dont-touch:
	mkdir -p $(SPARE_OUT)
	$(if $(SPARE_DONT_TOUCH),,$(call spare_report,$(SPARE_DB),$(SPARE_OUT)))
	python3 scripts/check_spares.py --def $(SPARE_DEF) --table $(SPARE_TABLE) \
	    --dont-touch $(or $(SPARE_DONT_TOUCH),$(SPARE_OUT)/dont_touch.csv) $(if $(filter %/5_place.odb,$(SPARE_DB)),--flops-free)

# BASE LAYERS OF THE RELEASE
# Every layer but Metal1 to TopMetal2 and their vias must stay as the design's last release draws it, so
# that a metal-only ECO fits the released base masks. The design's table (BASE_LAYERS_TABLE: release 4.0's
# for the 64-pixel block, release 5.0's for the derivative) holds a digest of each layer of the released
# GDS, and check-base-layers fails when a base layer of BASE_LAYERS_GDS differs from it, is missing or is
# extra. The ECO stage runs the check on its rebuilt start. The tables of releases 2.0 and 3.0 stay in
# doc/masks, as the bases of fixes to those releases.
BASE_LAYERS_GDS ?= $(FLOW_DIR)/$(DESIGN_TOP).gds
BASE_LAYERS := $(PYTHON_EXE) scripts/base_layers.py --top $(DESIGN_TOP) --jobs 4
BASE_LAYERS_FAULT_DIR := $(CHECK_DIR)/faults/base_layers
base_layers_table_present = test -f $(BASE_LAYERS_TABLE) || { echo "FAIL $(1): no base-layer table $(BASE_LAYERS_TABLE); \
    write it with make base-layers-table from a clean rebuild of the release and commit it"; exit 1; }

.PHONY: base-layers-table check-base-layers base-layers-faults

# The table is written again only from a GDS of release 4.0 whose sign-off figures equal its release run.
# Without GDS=... it is this checkout's own GDS, built first.
BASE_LAYERS_SOURCE ?= $(or $(GDS),$(FLOW_DIR)/$(DESIGN_TOP).gds)
base-layers-table: $(if $(GDS),,gds)
	$(BASE_LAYERS) table $(or $(GDS),$(FLOW_DIR)/$(DESIGN_TOP).gds) $(BASE_LAYERS_TABLE) --source "$(BASE_LAYERS_SOURCE)"

check-base-layers:
	$(call base_layers_table_present,check-base-layers)
	$(BASE_LAYERS) check $(BASE_LAYERS_GDS) $(BASE_LAYERS_TABLE)

# BASE LAYER FAULTS
# Bad copies of BASE_LAYERS_GDS, and a file that is not there. Each must fail the check for its own reason.
expect_base_failure = if $(2) > $(BASE_LAYERS_FAULT_DIR)/$(1).log 2>&1; then \
        tail -n 5 $(BASE_LAYERS_FAULT_DIR)/$(1).log; echo "FAIL faults: $(1) passed"; exit 1; \
    elif ! grep -qF -- '$(3)' $(BASE_LAYERS_FAULT_DIR)/$(1).log; then \
        tail -n 5 $(BASE_LAYERS_FAULT_DIR)/$(1).log; echo "FAIL faults: $(1) failed, but not for '$(3)'"; exit 1; \
    else grep -F -- '$(3)' $(BASE_LAYERS_FAULT_DIR)/$(1).log | head -n 1; echo "fault seen: $(1)"; fi

base-layers-faults:
	$(call base_layers_table_present,base-layers-faults)
	rm -rf $(BASE_LAYERS_FAULT_DIR)
	mkdir -p $(BASE_LAYERS_FAULT_DIR)
	$(PYTHON_EXE) -B tests/faults/base_cell_moved.py $(BASE_LAYERS_GDS) $(BASE_LAYERS_FAULT_DIR)/cell_moved.gds
	$(call expect_base_failure,base_cell_moved,$(BASE_LAYERS) check $(BASE_LAYERS_FAULT_DIR)/cell_moved.gds \
	    $(BASE_LAYERS_TABLE),FAIL base_layers: Activ.drawing (1/0) differs: digest)
	$(PYTHON_EXE) -B tests/faults/base_activ_added.py $(BASE_LAYERS_GDS) $(BASE_LAYERS_FAULT_DIR)/activ_added.gds
	$(call expect_base_failure,base_activ_added,$(BASE_LAYERS) check $(BASE_LAYERS_FAULT_DIR)/activ_added.gds \
	    $(BASE_LAYERS_TABLE),FAIL base_layers: Activ.drawing (1/0) differs: polygons)
	$(call expect_base_failure,base_gds_missing,$(BASE_LAYERS) check $(BASE_LAYERS_FAULT_DIR)/missing.gds \
	    $(BASE_LAYERS_TABLE),FAIL base_layers: cannot read)

# METAL-ONLY ECO
# A fix after release is a patch of the sources in eco/ (eco/*.patch), made on the released layout with
# metal alone. Without a patch the ECO stages stop at once, and none of them is part of make signoff.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/vaduz_hist.v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PLAN_DIR := $(ECO_DIR)/plan
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PLAN_ARGS = --def $(FLOW_DIR)/9_final.def --liberty $(ECO_LIBERTY) --clusters doc/spare_clusters.csv \
                --wire-ps-per-um $(ECO_WIRE_PS_PER_UM) --capture-margin $(ECO_CAPTURE_MARGIN)
ECO_FAULT_DIR := $(CHECK_DIR)/eco/faults
ECO_TARGETS := eco eco-sources eco-synth eco-plan eco-edit eco-route eco-gds eco-plan-faults eco-start-faults eco-faults

.PHONY: $(ECO_TARGETS)

# SPARE CELLS AFTER AN ECO
# Each used spare must sit on exactly the nets of the ECO's table and lose dont_touch. Every other spare
# stays tied, open and dont_touch. The radius is reported from the whole clusters that the ECO left free,
# but not held, because the fix is judged by its connections.
ECO_DEF ?= $(ECO_FLOW_DIR)/9_final.def
ECO_DB ?= $(ECO_DEF:.def=.odb)
ECO_SPARE_TABLE ?= $(ECO_PLAN_DIR)/eco_spares.tsv
ECO_DONT_TOUCH ?=
ECO_SPARE_OUT ?= $(CHECK_DIR)/eco/spares

.PHONY: check-spares-eco spare-eco-faults

check-spares-eco:
	mkdir -p $(ECO_SPARE_OUT)
	$(if $(ECO_DONT_TOUCH),,$(call spare_report,$(ECO_DB),$(ECO_SPARE_OUT)))
	python3 scripts/check_spares.py --def $(ECO_DEF) --table $(SPARE_TABLE) --eco-table $(ECO_SPARE_TABLE) \
	    --dont-touch $(or $(ECO_DONT_TOUCH),$(ECO_SPARE_OUT)/dont_touch.csv)

# The faults are made on a synthetic fix in a copy of the release DEF, so that they need no ECO run: a
# NAND2 and an inverter of the cluster nearest table_write_en gate its D input. The fix must pass, and
# each bad copy must fail and name its fault.
SPARE_ECO_FAULT_DIR := $(ECO_FAULT_DIR)/spares
spare_eco_case = ECO_DEF=$(SPARE_ECO_FAULT_DIR)/$(1) ECO_SPARE_TABLE=$(SPARE_ECO_FAULT_DIR)/eco_spares.tsv \
                 ECO_DONT_TOUCH=$(SPARE_ECO_FAULT_DIR)/$(2) ECO_SPARE_OUT=$(SPARE_ECO_FAULT_DIR)/out

spare-eco-faults: FAULT_DIR := $(SPARE_ECO_FAULT_DIR)
spare-eco-faults:
	rm -rf $(SPARE_ECO_FAULT_DIR)
	mkdir -p $(SPARE_ECO_FAULT_DIR)
	$(call spare_report,$(FLOW_DIR)/9_final.odb,$(SPARE_ECO_FAULT_DIR))
	python3 tests/faults/spare_eco_layout.py $(FLOW_DIR)/9_final.def $(SPARE_TABLE) $(SPARE_ECO_FAULT_DIR)/dont_touch.csv \
	    $(SPARE_ECO_FAULT_DIR)
	$(MAKE) --no-print-directory check-spares-eco $(call spare_eco_case,eco.def,eco_dont_touch.csv) \
	    > $(SPARE_ECO_FAULT_DIR)/synthetic_fix.log 2>&1 || (cat $(SPARE_ECO_FAULT_DIR)/synthetic_fix.log; exit 1)
	grep -E '^(PASS|FAIL)' $(SPARE_ECO_FAULT_DIR)/synthetic_fix.log
	$(call expect_failure,check-spares-eco $(call spare_eco_case,spare_eco_wrong_net.def,eco_dont_touch.csv),spare_eco_wrong_net,B is on .*the ECO table says u_readout.d8_valid)
	$(call expect_failure,check-spares-eco $(call spare_eco_case,spare_eco_untied_input.def,eco_dont_touch.csv),spare_eco_untied_input,nand2_1 A is on no net)
	$(call expect_failure,check-spares-eco $(call spare_eco_case,eco.def,spare_eco_dont_touch_dropped.csv),spare_eco_dont_touch_dropped,nand2_1 lacks dont_touch)
	$(call expect_failure,check-spares-dont-touch SPARE_DEF=$(FLOW_DIR)/9_final.def \
	    SPARE_DONT_TOUCH=$(SPARE_ECO_FAULT_DIR)/spare_flop_dont_touch_dropped.csv SPARE_OUT=$(SPARE_ECO_FAULT_DIR)/out,spare_flop_dont_touch_dropped,ff_0 lacks dont_touch)

# SLACK OF THE FIX AT BOTH GRADES AND IN CAPTURE
# Before the edit, the plan's targets are timed on the release's routed database at the slow corner at each
# grade's core period, into and out of each target. The margin is the slack into the target less the wire
# to its farthest spare, and the stage fails when it is negative at either grade. Each new flop's SCE leaf
# is timed in capture as well, with the worst slack through the leaf less the wire from its driver to the
# flop, and fails the stage in the same way.
# The wire figure is a spare gate's slow-corner load slope (4.5 to 9 ns/pF, about 6 over the cluster's
# gates) on the signal wire's 0.173 fF/um, with the 5% late derate and the slower input slope of the next
# stage: about 1.25 ps/um, so a spare at the 200 um cluster radius costs 0.25 ns.
ECO_GRADE_PERIODS := 8.333 7.5
ECO_WIRE_PS_PER_UM := 1.25
ECO_SLACK_DB ?= $(FLOW_DIR)/9_final.odb
ECO_SLACK_TABLE ?= $(ECO_PLAN_DIR)/eco_spares.tsv
ECO_SLACK_REPORT ?= $(ECO_PLAN_DIR)/eco_slack.rpt
ECO_SLACK_FAULT_DIR := $(ECO_FAULT_DIR)/slack

.PHONY: check-eco-slack eco-slack-faults

check-eco-slack:
	rm -f $(ECO_SLACK_REPORT)
	mkdir -p $(dir $(ECO_SLACK_REPORT))
	DB=$(ECO_SLACK_DB) ECO_TABLE=$(ECO_SLACK_TABLE) REPORT=$(ECO_SLACK_REPORT) GRADE_PERIODS="$(ECO_GRADE_PERIODS)" \
	    WIRE_PS_PER_UM=$(ECO_WIRE_PS_PER_UM) NUM_THREADS=$(CHECK_THREADS) $(LAYOUT) flow/eco_slack.tcl \
	    > $(basename $(ECO_SLACK_REPORT)).log 2>&1; status=$$?; \
	test -s $(ECO_SLACK_REPORT) && cat $(ECO_SLACK_REPORT) || tail -n 20 $(basename $(ECO_SLACK_REPORT)).log; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL' $(ECO_SLACK_REPORT) 2>/dev/null || echo "FAIL eco slack: the session stopped"; exit 1; fi

# A synthetic plan on the release's routed database: an inverter from the nearest cluster in front of a
# register with ample slack, with a new flop beside it on a scan_en leaf of ample capture slack, must pass.
# An inverter about 400 um from the worst core_clk endpoint must fail, and so must a new flop on the leaf of
# least capture slack placed where the wire from the leaf's driver costs 0.25 ns more than that slack,
# at a higher price a micron where no spare on the die lies that far.
eco-slack-faults: FAULT_DIR := $(ECO_SLACK_FAULT_DIR)
eco-slack-faults:
	rm -rf $(ECO_SLACK_FAULT_DIR)
	mkdir -p $(ECO_SLACK_FAULT_DIR)
	DB=$(ECO_SLACK_DB) SPARE_TABLE=$(SPARE_TABLE) OUT=$(ECO_SLACK_FAULT_DIR) GRADE_PERIODS="$(ECO_GRADE_PERIODS)" \
	    FAR_UM=400 AMPLE_NS=3.0 WIRE_PS_PER_UM=$(ECO_WIRE_PS_PER_UM) NUM_THREADS=$(CHECK_THREADS) $(LAYOUT) tests/faults/eco_slack_cases.tcl \
	    > $(ECO_SLACK_FAULT_DIR)/cases.log 2>&1 || (tail -n 20 $(ECO_SLACK_FAULT_DIR)/cases.log; exit 1)
	grep -E '^(ample|tight|capture_tight).tsv' $(ECO_SLACK_FAULT_DIR)/cases.log
	$(MAKE) --no-print-directory check-eco-slack ECO_SLACK_TABLE=$(ECO_SLACK_FAULT_DIR)/ample.tsv \
	    ECO_SLACK_REPORT=$(ECO_SLACK_FAULT_DIR)/ample.rpt > $(ECO_SLACK_FAULT_DIR)/ample_run.log 2>&1 \
	    || (cat $(ECO_SLACK_FAULT_DIR)/ample_run.log; exit 1)
	grep -E '^(  |PASS|FAIL)' $(ECO_SLACK_FAULT_DIR)/ample.rpt
	$(call expect_failure,check-eco-slack ECO_SLACK_TABLE=$(ECO_SLACK_FAULT_DIR)/tight.tsv \
	    ECO_SLACK_REPORT=$(ECO_SLACK_FAULT_DIR)/tight.rpt,eco_slack_tight,FAIL eco slack: .* margin -[0-9.]* ns at 7.5 ns)
	$(call expect_failure,check-eco-slack ECO_SLACK_TABLE=$(ECO_SLACK_FAULT_DIR)/capture_tight.tsv \
	    ECO_SLACK_REPORT=$(ECO_SLACK_FAULT_DIR)/capture_tight.rpt ECO_WIRE_PS_PER_UM=$$(cat $(ECO_SLACK_FAULT_DIR)/capture_tight.wire),eco_slack_capture_tight,SCE leaf .* capture margin -[0-9.]* ns)

# SCAN ENABLE LEAVES IN CAPTURE
# A new flop's SCE joins a scan_en leaf, and in capture that leaf may also carry the path to a clock gate
# or an SRAM idle term. The plan reads each leaf's worst capture slack at the slow corner, timed on the
# release's routed database, and takes the nearest leaf with room whose slack less the added wire keeps
# 0.8 ns: the 0.3 ns that sign-off asks of capture, and the 0.5 ns by which sign-off's extraction read
# release 5.0's scan_en path slower than this session's.
ECO_CAPTURE_MARGIN := 0.8
ECO_SCAN_LEAVES_DB ?= $(FLOW_DIR)/9_final.odb
ECO_SCAN_LEAVES ?= $(ECO_PLAN_DIR)/scan_leaves.tsv
ECO_LEAF_FAULT_DIR := $(ECO_FAULT_DIR)/leaves

.PHONY: eco-scan-leaves eco-spares-plan eco-leaf-faults

eco-scan-leaves:
	rm -f $(ECO_SCAN_LEAVES)
	mkdir -p $(dir $(ECO_SCAN_LEAVES))
	DB=$(ECO_SCAN_LEAVES_DB) TABLE=$(ECO_SCAN_LEAVES) NUM_THREADS=$(CHECK_THREADS) $(LAYOUT) flow/eco_scan_leaves.tcl \
	    > $(basename $(ECO_SCAN_LEAVES)).log 2>&1 || (tail -n 20 $(basename $(ECO_SCAN_LEAVES)).log; exit 1)
	test -s $(ECO_SCAN_LEAVES)
	grep '^scan enable leaves' $(basename $(ECO_SCAN_LEAVES)).log

# One run of the planner on a given netlist and leaf table, for the cases below.
eco-spares-plan:
	mkdir -p $(ECO_SPARES_OUT)
	python3 -B scripts/eco_spares.py $(ECO_PLAN_ARGS) --patched $(ECO_SPARES_NETLIST) --scan-leaves $(ECO_SPARES_LEAVES) \
	    --plan $(ECO_SPARES_OUT)/eco_plan.tcl --table $(ECO_SPARES_OUT)/eco_spares.tsv --report $(ECO_SPARES_OUT)/eco_plan.rpt

# The cases need no patch: the fix is a copy of the release's netlist with one new register beside
# table_write_en. With the measured table the planner must pass and the slack session agree. With the
# taken leaf's slack negative it must take another leaf, and with every leaf's negative, or the taken leaf
# missing or unparsed, it must fail.
eco_leaf_case = ECO_SPARES_NETLIST=$(ECO_LEAF_FAULT_DIR)/patched.v ECO_SPARES_LEAVES=$(ECO_LEAF_FAULT_DIR)/$(1).tsv \
                ECO_SPARES_OUT=$(ECO_LEAF_FAULT_DIR)/$(1)

eco-leaf-faults: FAULT_DIR := $(ECO_LEAF_FAULT_DIR)
eco-leaf-faults:
	rm -rf $(ECO_LEAF_FAULT_DIR)
	mkdir -p $(ECO_LEAF_FAULT_DIR)
	python3 tests/faults/eco_leaf_flop.py $(NETLIST) $(ECO_LEAF_FAULT_DIR)/patched.v
	$(MAKE) --no-print-directory eco-scan-leaves ECO_SCAN_LEAVES=$(ECO_LEAF_FAULT_DIR)/measured.tsv
	$(MAKE) --no-print-directory eco-spares-plan $(call eco_leaf_case,measured) > $(ECO_LEAF_FAULT_DIR)/measured_plan.log 2>&1 \
	    || (cat $(ECO_LEAF_FAULT_DIR)/measured_plan.log; exit 1)
	grep -E '^(SCE of|PASS)' $(ECO_LEAF_FAULT_DIR)/measured_plan.log
	$(MAKE) --no-print-directory check-eco-slack ECO_SLACK_TABLE=$(ECO_LEAF_FAULT_DIR)/measured/eco_spares.tsv \
	    ECO_SLACK_REPORT=$(ECO_LEAF_FAULT_DIR)/measured/eco_slack.rpt > $(ECO_LEAF_FAULT_DIR)/measured_slack.log 2>&1 \
	    || (cat $(ECO_LEAF_FAULT_DIR)/measured_slack.log; exit 1)
	grep -E '^(  .* in capture|PASS)' $(ECO_LEAF_FAULT_DIR)/measured/eco_slack.rpt
	python3 tests/faults/eco_leaf_tables.py $(ECO_LEAF_FAULT_DIR)/measured/eco_spares.tsv $(ECO_LEAF_FAULT_DIR)/measured.tsv \
	    $(ECO_LEAF_FAULT_DIR)
	$(MAKE) --no-print-directory eco-spares-plan $(call eco_leaf_case,nearest_negative) \
	    > $(ECO_LEAF_FAULT_DIR)/nearest_negative_plan.log 2>&1 || (cat $(ECO_LEAF_FAULT_DIR)/nearest_negative_plan.log; exit 1)
	grep -E '^(SCE of|PASS)' $(ECO_LEAF_FAULT_DIR)/nearest_negative_plan.log
	if [ "$$(grep -o 'SCE=[^,]*' $(ECO_LEAF_FAULT_DIR)/measured/eco_spares.tsv)" = \
	     "$$(grep -o 'SCE=[^,]*' $(ECO_LEAF_FAULT_DIR)/nearest_negative/eco_spares.tsv)" ]; then \
	    echo "FAIL faults: eco_leaf_nearest_negative kept the leaf without capture slack"; exit 1; fi; \
	echo "fault seen: eco_leaf_nearest_negative took another leaf"
	$(call expect_failure,eco-spares-plan $(call eco_leaf_case,all_negative),eco_leaf_all_negative,FAIL no scan enable leaf with room keeps)
	$(call expect_failure,eco-spares-plan $(call eco_leaf_case,leaf_missing),eco_leaf_missing,FAIL scan enable leaf .* is not in the capture slack table)
	$(call expect_failure,eco-spares-plan $(call eco_leaf_case,leaf_unparsed),eco_leaf_unparsed,FAIL .* is not a net and its slack)

ifeq ($(ECO_PATCHES),)
$(ECO_TARGETS):
	$(error no ECO patch in eco/)
else

# ECO SOURCES
# The ECO's sources are a copy of the RTL, testbench, model and cases with the patches applied, and the
# cases are written again by the patched generator.
ECO_SOURCES_KEY := $(call key,eco_sources,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/cells/*) $(wildcard model/*.py))
ECO_SOURCES_STAMP := $(STAMP_DIR)/eco_sources.$(ECO_SOURCES_KEY)

eco-sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP):
	rm -f $(STAMP_DIR)/eco_sources.*
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests $(STAMP_DIR)
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log 2>&1 || (tail -n 20 gen_cases.log; exit 1)
	touch $@

# ECO SYNTHESIS
# The patched copy is synthesized with the release's synthesis script and settings, for the plan and for
# the equivalence check.
ECO_SYNTH_KEY := $(call key,$(ECO_SOURCES_KEY)$(CORE_PERIOD_NS),$(SDC_FILES) $(SYNTHESIS_SCRIPT) tools/tools.mk)
ECO_SYNTH_STAMP := $(STAMP_DIR)/eco_synth.$(ECO_SYNTH_KEY)

eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): $(ECO_SOURCES_STAMP)
	rm -f $(STAMP_DIR)/eco_synth.*
	mkdir -p $(ECO_SYNTH_DIR)
	RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort)" SYNTH_DIR=$(ECO_SYNTH_DIR) SDC_FILE=$(SDC_FUNC) \
	    $(SYNTHESIS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -c ' sg13g2_' $(ECO_NETLIST)
	touch $@

# ECO LAYOUT
# A metal-only change on the release's routed database. The plan finds the changed registers by comparing
# the release's routed netlist with the patched netlist, maps their cones onto spare cells and picks the
# spares, tree leaves and scan hops. The edit stage only rewires: no cell is added, removed, moved or
# resized. The route stage routes the nets whose pins changed and nothing else.
ECO_PLAN_KEY := $(call key,$(ECO_SYNTH_KEY)$(ROUTE_KEY)$(ECO_CAPTURE_MARGIN)$(ECO_WIRE_PS_PER_UM),scripts/eco_spares.py \
                scripts/eco_plan.py scripts/layout_reader.py $(SPARE_TABLE) flow/corners.tcl flow/eco_scan_leaves.tcl \
                flow/eco_slack.tcl $(SDC_FILES))
ECO_EDIT_KEY := $(call key,$(ECO_PLAN_KEY)$(GDS_KEY),flow/libraries.tcl flow/eco_edit.tcl scripts/base_layers.py $(wildcard $(BASE_LAYERS_TABLE)))
ECO_ROUTE_KEY := $(call key,$(ECO_EDIT_KEY),flow/eco_route.tcl flow/route_layers.tcl $(ROUTE_HOOK))
ECO_ROUTE_REPORT_KEY := $(call key,$(ECO_ROUTE_KEY),flow/report_slack.tcl flow/report_clocks.tcl flow/report_summary.tcl flow/picture.tcl)
ECO_GDS_KEY := $(call key,$(ECO_ROUTE_KEY),flow/gds.py flow/eco_picture.py)
ECO_PLAN_STAMP := $(STAMP_DIR)/eco_plan.$(ECO_PLAN_KEY)
ECO_EDIT_STAMP := $(STAMP_DIR)/eco_edit.$(ECO_EDIT_KEY)
ECO_ROUTE_STAMP := $(STAMP_DIR)/eco_route.$(ECO_ROUTE_KEY)
ECO_ROUTE_REPORT_STAMP := $(STAMP_DIR)/eco_route_report.$(ECO_ROUTE_REPORT_KEY)
ECO_GDS_STAMP := $(STAMP_DIR)/eco_gds.$(ECO_GDS_KEY)

eco-plan: $(ECO_PLAN_STAMP)
eco-edit: $(ECO_EDIT_STAMP)
eco-route: $(ECO_ROUTE_STAMP) $(ECO_ROUTE_REPORT_STAMP)
eco-gds: $(ECO_GDS_STAMP)
eco: eco-route eco-gds

$(ECO_PLAN_STAMP): $(ECO_SYNTH_STAMP) $(ROUTE_STAMP)
	rm -f $(STAMP_DIR)/eco_plan.*
	mkdir -p $(ECO_PLAN_DIR)
	$(MAKE) --no-print-directory eco-scan-leaves
	python3 -B scripts/eco_spares.py $(ECO_PLAN_ARGS) --patched $(ECO_NETLIST) --scan-leaves $(ECO_SCAN_LEAVES) \
	    --plan $(ECO_PLAN_DIR)/eco_plan.tcl --table $(ECO_PLAN_DIR)/eco_spares.tsv --report $(ECO_PLAN_DIR)/eco_plan.rpt
	$(MAKE) --no-print-directory check-eco-slack
	touch $@

# The rebuilt start must have the release's base layers as released, or the ECO's metal would not fit them.
$(ECO_EDIT_STAMP): $(ECO_PLAN_STAMP) $(ROUTE_STAMP) $(GDS_STAMP)
	rm -f $(STAMP_DIR)/eco_edit.*
	mkdir -p $(ECO_FLOW_DIR)/reports
	$(call base_layers_table_present,eco-edit)
	$(BASE_LAYERS) check $(FLOW_DIR)/$(DESIGN_TOP).gds $(BASE_LAYERS_TABLE)
	START_DB=$(FLOW_DIR)/9_final.odb ECO_PLAN=$(ECO_PLAN_DIR)/eco_plan.tcl ECO_RECORD=$(ECO_FLOW_DIR)/eco_edit.tsv \
	    FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) flow/eco_edit.tcl > $(ECO_FLOW_DIR)/10_eco_edit.log 2>&1 \
	    || (tail -20 $(ECO_FLOW_DIR)/10_eco_edit.log; exit 1)
	grep -E '^(start_spares|spares_used)' $(ECO_FLOW_DIR)/eco_edit.tsv
	touch $@

$(ECO_ROUTE_STAMP): $(ECO_EDIT_STAMP)
	rm -f $(STAMP_DIR)/eco_route.*
	ECO_EDIT_RECORD=$(ECO_FLOW_DIR)/eco_edit.tsv FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) flow/eco_route.tcl \
	    > $(ECO_FLOW_DIR)/12_eco_route.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/12_eco_route.log; exit 1)
	grep -E 'wires removed|antenna nets|router violations' $(ECO_FLOW_DIR)/12_eco_route.log
	touch $@

$(ECO_ROUTE_REPORT_STAMP): $(ECO_ROUTE_STAMP)
	rm -f $(STAMP_DIR)/eco_route_report.*
	for corner in $(ROUTE_CORNERS); do \
	    FLOW_DIR=$(ECO_FLOW_DIR) STAGE=9_final PARASITICS=extracted CORNERS=$$corner \
	        REPORT=$(ECO_FLOW_DIR)/reports/route_slack_$$corner.rpt \
	        $(LAYOUT) flow/report_slack.tcl > $(ECO_FLOW_DIR)/report_route_slack_$$corner.log 2>&1 || exit 1; \
	    FLOW_DIR=$(ECO_FLOW_DIR) STAGE=9_final CORNERS=$$corner SPEF=$(ECO_FLOW_DIR)/9_final_$$corner.spef \
	        REPORT=$(ECO_FLOW_DIR)/reports/route_clocks_$$corner.rpt \
	        $(LAYOUT) flow/report_clocks.tcl > $(ECO_FLOW_DIR)/report_route_clocks_$$corner.log 2>&1 || exit 1; \
	done
	FLOW_DIR=$(ECO_FLOW_DIR) STAGE=9_final REPORT=$(ECO_FLOW_DIR)/reports/route_cells.rpt \
	    $(LAYOUT) flow/report_summary.tcl > $(ECO_FLOW_DIR)/report_route_cells.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW_DIR)/9_final.def PICTURE=$(ECO_FLOW_DIR)/route.png \
	    $(LAYOUT_VIEWER) -exit -no_init flow/picture.tcl > $(ECO_FLOW_DIR)/picture_route.log 2>&1
	test -s $(ECO_FLOW_DIR)/route.png
	cat $(ECO_FLOW_DIR)/reports/route_cells.rpt
	head -n 2 $(ECO_FLOW_DIR)/reports/route_slack_*.rpt
	touch $@

# The picture marks the spares that the ECO put to use on the merged layout.
$(ECO_GDS_STAMP): $(ECO_ROUTE_STAMP)
	rm -f $(STAMP_DIR)/eco_gds.*
	FLOW_DIR=$(ECO_FLOW_DIR) $(PYTHON_EXE) flow/gds.py > $(ECO_FLOW_DIR)/13_gds.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/13_gds.log; exit 1)
	tail -n 1 $(ECO_FLOW_DIR)/13_gds.log
	ECO_SPARE_TABLE=$(ECO_PLAN_DIR)/eco_spares.tsv FLOW_DIR=$(ECO_FLOW_DIR) PICTURE=$(ECO_FLOW_DIR)/eco_cells.png \
	    QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco_picture.py > $(ECO_FLOW_DIR)/eco_picture.log 2>&1 \
	    || (tail -5 $(ECO_FLOW_DIR)/eco_picture.log; exit 1)
	touch $@

# ECO FAULTS
# The plan must refuse a patched netlist whose output logic changed, and the edit stage a start database
# in which a spare has lost dont_touch. Both need the ECO's own netlist and plan.
expect_eco_failure = if $(2) > $(ECO_FAULT_DIR)/$(1).log 2>&1; then \
        tail -n 5 $(ECO_FAULT_DIR)/$(1).log; echo "FAIL faults: $(1) passed"; exit 1; \
    elif ! grep -qF -- '$(3)' $(ECO_FAULT_DIR)/$(1).log; then \
        tail -n 5 $(ECO_FAULT_DIR)/$(1).log; echo "FAIL faults: $(1) failed, but not for '$(3)'"; exit 1; \
    else grep -F -- '$(3)' $(ECO_FAULT_DIR)/$(1).log | head -n 1; echo "fault seen: $(1)"; fi

eco-plan-faults: $(ECO_SYNTH_STAMP) $(ROUTE_STAMP)
	rm -rf $(ECO_FAULT_DIR)/plan
	mkdir -p $(ECO_FAULT_DIR)/plan
	python3 tests/faults/eco_plan_output.py $(ECO_NETLIST) $(ECO_FAULT_DIR)/plan/output_changed.v
	$(MAKE) --no-print-directory eco-scan-leaves ECO_SCAN_LEAVES=$(ECO_FAULT_DIR)/plan/scan_leaves.tsv
	$(call expect_eco_failure,output_changed,python3 -B scripts/eco_spares.py $(ECO_PLAN_ARGS) \
	    --patched $(ECO_FAULT_DIR)/plan/output_changed.v --scan-leaves $(ECO_FAULT_DIR)/plan/scan_leaves.tsv \
	    --plan $(ECO_FAULT_DIR)/plan/plan.tcl \
	    --table $(ECO_FAULT_DIR)/plan/spares.tsv --report $(ECO_FAULT_DIR)/plan/plan.rpt,FAIL output readout_busy changes)

eco-start-faults: $(ECO_PLAN_STAMP)
	rm -rf $(ECO_FAULT_DIR)/start
	mkdir -p $(ECO_FAULT_DIR)/start
	DB=$(FLOW_DIR)/9_final.odb FAULT_DB=$(ECO_FAULT_DIR)/start/loose_spare.odb $(LAYOUT) tests/faults/spare_dont_touch_cleared.tcl \
	    > $(ECO_FAULT_DIR)/start/loose_spare_db.log 2>&1 || (tail -n 5 $(ECO_FAULT_DIR)/start/loose_spare_db.log; exit 1)
	$(call expect_eco_failure,loose_spare,env START_DB=$(ECO_FAULT_DIR)/start/loose_spare.odb ECO_PLAN=$(ECO_PLAN_DIR)/eco_plan.tcl \
	    ECO_RECORD=$(ECO_FAULT_DIR)/start/eco_edit.tsv FLOW_DIR=$(ECO_FAULT_DIR)/start $(LAYOUT) flow/eco_edit.tcl,1 of 1105 spares in the start database lack dont_touch)

eco-faults: eco-plan-faults eco-start-faults spare-eco-faults eco-leaf-faults

endif
