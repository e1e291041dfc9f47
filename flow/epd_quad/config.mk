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
include $(FLOW_BUILD)/epd_quad/floorplan.mk
