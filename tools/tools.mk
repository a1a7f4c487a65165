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
