# SYNTHESIS
SYNTHESIS_TOOL ?= gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS = $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT)

# PLACE AND ROUTE
# Every stage is one Tcl script in OpenROAD's commands, run in a fresh session that exits at its end.
LAYOUT_TOOL ?= laypnr
LAYOUT = $(LAYOUT_TOOL) -exit

# Versions, for the run records
TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version

# SIMULATION FOR THE PROJECT CHECKS
# Four states from X. The checks run RTL and placed netlists without delays, so the specify blocks of
# the cell and macro models are left out.
SIMULATOR_TOOL ?= poppy
SIMULATE = $(SIMULATOR_TOOL) sim -nospecify -f $(1) --top $(2) --seed $(3) $(4)
