export DESIGN_NAME     = esraj_epd
export DESIGN_NICKNAME = esraj_epd

include $(PROJECT_ROOT)/flow/common.mk

# MACROS
# The partitions enter by the LEF and Liberty written from their placed database.
export RECORD_MEMORY   = RM_IHPSG13_1P_256x64_c2_bm_bist
export PARTITION_VIEWS = $(FLOW_BUILD)/epd_quad/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RECORD_MEMORY).lef $(PARTITION_VIEWS)/epd_quad.lef
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/epd_quad_slow.lib
export MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/epd_quad_fast.lib
export MACRO_TYP_LIBS  = $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_typ_1p20V_25C.lib

# FLOORPLAN (DIE_AREA, CORE_AREA and the band heights come from floorplan.mk)
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place_top.tcl
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(FLOW_DIR)/pdn_top.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
include $(FLOW_BUILD)/esraj_epd/floorplan.mk
