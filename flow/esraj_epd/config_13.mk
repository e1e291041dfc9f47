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

# ROUTED REPAIR
# Flat timing reads an output's hold against the reference register's late
# clock arrival, about 0.1 ns more than sign-off reads (records F1 and F2), so
# the routed repair holds the edge outputs to a hold requirement that much
# larger.
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/post_route_top_13.tcl
export TOP_OUTPUT_HOLD_MARGIN = 0.12
