export DESIGN_NAME     = esraj_epd
export DESIGN_NICKNAME = esraj_epd

include $(PROJECT_ROOT)/flow/common.mk

# MACROS
# The partitions enter by the LEF and Liberty written from their placed database.
export RECORD_MEMORY   = RM_IHPSG13_1P_256x64_c2_bm_bist
export PARTITION_VIEWS = $(FLOW_BUILD)/epd_quad/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RECORD_MEMORY).lef $(PARTITION_VIEWS)/epd_quad.lef
# The record memory's Liberty comes from run-time copies (backend_top.mk), whose
# A_DOUT capacitance limit is the tables' last load in pF rather than farads.
export RECORD_VIEWS    = $(FLOW_BUILD)/esraj_epd/views
export MACRO_SLOW_LIBS = $(RECORD_VIEWS)/$(RECORD_MEMORY)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/epd_quad_slow.lib
export MACRO_FAST_LIBS = $(RECORD_VIEWS)/$(RECORD_MEMORY)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/epd_quad_fast.lib
export MACRO_TYP_LIBS  = $(RECORD_VIEWS)/$(RECORD_MEMORY)_typ_1p20V_25C.lib

# FLOORPLAN (DIE_AREA, CORE_AREA and the band heights come from floorplan.mk)
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place_top.tcl
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(FLOW_DIR)/pdn_top.tcl
export RECORD_GRID_HALO    = 2.0 2.0 2.0 2.0
export RECORD_NORTH_BLOCKAGE = 0

# PLACEMENT
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(PNR_SETTINGS_TCL)
include $(FLOW_BUILD)/esraj_epd/floorplan.mk

# SCAN
# Chains are stitched by location once the cells have their first places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch_top.tcl
export SCAN_CHAIN_FILE       = $(FLOW_BUILD)/esraj_epd/scan/esraj_epd.chains

# CLOCK TREE
# Liberty's fanout limit of 8 binds the leaves, and the tree's own skew is
# held well inside the top's 0.4 ns share. A buffer distance of 160 um made
# the tree builder chain repeaters on every branch (46 to 60 levels, 4.6 ns
# of vclk insertion), so the builder spaces them itself. Left to balance
# trees for hold, it delayed vclk to the same 4.6 ns.
export CTS_MAX_SKEW           = 0.15
export CTS_NO_TREE_BALANCE    = 1
export CTS_ARGS               = -sink_clustering_size 8 -apply_ndr none $(PNR_CTS_BOUNDS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts_top.tcl
export RECORD_CLOCK_TO_DATA   = 0
export TOP_FLOW_SDC           = $(PROJECT_ROOT)/constraints/esraj_epd$(GRADE_SUFFIX)/flow.sdc
# Hold keeps 50 ps in hand: with 100 ps the tree and global-route repairs
# added 1,745 hold buffers, 10.2 % of the cell area.
export HOLD_SLACK_MARGIN      = 0.05
# Setup repair would otherwise take out the buffers that placement put on the
# ports, which sign-off wants between every switching port and the logic.
export SKIP_BUFFER_REMOVAL    = 1

# ROUTING
# Repairs keep 10% from the slew and capacitance limits, because routed wires
# came out up to 10% over the global route's estimate. The routed repair
# extracts with the slow corner's capacitance, as sign-off reads it.
export CAP_MARGIN            = 10
export SLEW_MARGIN           = 10
export ROUTED_RC_RULES       = $(FLOW_BUILD)/rules/rcx_max.rules
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/antenna_top.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route_top.tcl
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS
# The partition's layout comes from its own routed run.
export PARTITION_GDS  ?= $(FLOW_BUILD)/epd_quad/final/epd_quad.gds
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(RECORD_MEMORY).gds $(PARTITION_GDS)

# 150 MHZ GRADE
# The north band's fixes of record A1. No cells stand in the rows between the
# record memory and the north core edge, so that no clock net crosses the
# memory, and the memory grid's halo is 1.5 um on its north side (left,
# bottom, right, top), so that the rail in the first row above it gets its
# via stacks. The memory's clock pin moves up the tree to its read
# registers' arrival (record_clock_top.tcl).
ifeq ($(GRADE),150)
export RECORD_GRID_HALO      = 2.0 2.0 2.0 1.5
export RECORD_NORTH_BLOCKAGE = 1
export RECORD_CLOCK_TO_DATA  = 1
endif
