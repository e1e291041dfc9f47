# ECO HOOKS
# Kept apart from tools.mk, whose content the release's stages depend on, so
# that the ECO's hooks leave release 1.0's stages as they are.
export PNR_ECO_REPAIR_TCL = $(TOOLS_DIR)/eco_repair.tcl
