# SETTINGS SHARED BY BOTH LEVELS
# PROJECT_ROOT, FLOW_BUILD, NUM_CORES and GRADE come from the project Makefile.
GRADE_SUFFIX = $(if $(filter-out 133,$(GRADE)),_$(GRADE))
export PLATFORM        = ihp-sg13g2
export FLOW_DIR        = $(PROJECT_ROOT)/flow
export SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export WORK_HOME       = $(FLOW_BUILD)/$(DESIGN_NICKNAME)
export FLOW_VARIANT    = base

# The platform adds pad views whenever FOOTPRINT_TCL is set; the pins are our own script.
export LOAD_ADDITIONAL_FILES = 0

# CORNERS
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(MACRO_TYP_LIBS)
export LIB_FILES       = $(SLOW_LIB_FILES)

# WIRE VALUES
# Layer and cut values measured on sign-off's extraction, in place of the
# platform's, for every estimate and for the cut resistance that extraction reads.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# FLOORPLAN
export MAKE_TRACKS     = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL   = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPAIR_TIE_FANOUT = 0

# PLACEMENT
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN    = 0.0
export TNS_END_PERCENT       = 100

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

export SKIP_REPORT_METRICS = 1
