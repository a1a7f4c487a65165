# EQUIVALENCE CHECK
# The synthesis tool writes the reference from the RTL, and tools/equiv.sh fills in the job file from the
# Makefile's EQUIV_ variables. This file is kept apart from tools.mk, whose content keys synthesis.
EQUIV_TOOL ?= eqcheck
EQUIV = EQUIV_TOOL=$(EQUIV_TOOL) REFERENCE_TOOL=$(SYNTHESIS_TOOL) bash tools/equiv.sh
EQUIV_VERSION = $(EQUIV_TOOL) --version
