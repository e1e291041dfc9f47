include $(PROJECT_ROOT)/flow/esraj_epd/config.mk

# SIGNAL LAYERS
# Every pin is then reached by a Via1, which a metal-only change can remove.
export MIN_ROUTING_LAYER = Metal2

# SPARE CELLS
# Placed after global placement and ahead of the scan stitch, which then
# chains the spare flops with the others.
export SPARE_PLAN            = $(FLOW_DIR)/esraj_epd/spares.plan
export SPARE_TABLE           = $(FLOW_BUILD)/esraj_epd/spares/esraj_epd.spares
export SPARE_STITCH_TCL     := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
