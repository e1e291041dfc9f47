export DESIGN_NAME     = epd_quad
export DESIGN_NICKNAME = epd_quad

include $(PROJECT_ROOT)/flow/common.mk

# MACROS
export TAP_MEMORY      = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TAP_MEMORY).lef
export MACRO_SLOW_LIBS = $(SRAM_DIR)/lib/$(TAP_MEMORY)_slow_1p08V_125C.lib
export MACRO_FAST_LIBS = $(SRAM_DIR)/lib/$(TAP_MEMORY)_fast_1p32V_m55C.lib
export MACRO_TYP_LIBS  = $(SRAM_DIR)/lib/$(TAP_MEMORY)_typ_1p20V_25C.lib
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(TAP_MEMORY).gds

# FLOORPLAN (DIE_AREA and CORE_AREA come from the generated floorplan.mk)
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins_quad.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place_quad.tcl
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(FLOW_DIR)/pdn_quad.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# Lanes 0 and 1 read memories whose pins share the west channel, and lanes 2
# and 3 the east one, so placed freely each pair stacked one lane above the
# other, up to 450 um from its pins. The lane port registers are fixed above
# their pins first (record Q6 to Q10).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lane_ports_quad.tcl
# Setup repair would otherwise take out buffers that placement put on the
# ports, which sign-off wants between every switching port and the logic.
export SKIP_BUFFER_REMOVAL  = 1
include $(FLOW_BUILD)/epd_quad/floorplan.mk

# SCAN
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 2
export SCAN_CHAIN_FILE       = $(FLOW_BUILD)/epd_quad/scan/epd_quad.chains

# CLOCK TREE
# IHP's fanout limit of 8 holds the leaf clusters. The skew bound leaves the
# partition's 0.4 ns share some room for routing. The post-tree hook puts two
# buffers in front of each memory's clock pins, which the tree reaches early,
# and doubles the hold margin at those pins.
export CTS_MAX_SKEW = 0.3
export CTS_MAX_SLEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 160 $(PNR_CTS_BOUNDS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(FLOW_DIR)/post_cts.tcl
export CLOCK_TREE_SDC    = $(PROJECT_ROOT)/constraints/epd_quad$(GRADE_SUFFIX)/flow.sdc
export HOLD_SLACK_MARGIN = 0.05
export MEMORY_CLOCK_PINS = u_mem*/u_macro/A_CLK u_mem*/u_macro/B_CLK
export MEMORY_CLOCK_BUFFERS = sg13g2_buf_2 sg13g2_buf_2
export CTS_SETUP_SLACK_MARGIN = 0.3

# GLOBAL ROUTE
# At the floorplan's 0.65 on Metal2 the channel at the pin edge of u_mem2
# overflowed by 13 tracks. At 0.5 it routes with none.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.5

# DETAILED ROUTE AND FILL
# Plain fill cells only, because the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# REPAIR ON EXTRACTED WIRES
# It runs ahead of the fill cells, on the saved detailed route, with the slow
# corner's capacitance for both corners. Hold keeps 50 ps in hand, because
# sign-off reads the fast corner with 0.88 of that capacitance (record C1).
# The router's last faults are then cleaned up (route_cleanup.tcl).
export PRE_FILLCELL_TCL    = $(FLOW_DIR)/pre_fill.tcl
export ROUTED_HOLD_MARGIN  = 0.05
export ROUTED_RC_RULES     = $(FLOW_BUILD)/rules/rcx_max.rules
