# TOOLS OF THE FLOW
# Every step that depends on a particular tool is defined here, so that the
# project Makefile names only steps.
SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
EQUIV_EXE   ?= eqcheck
TOOLS_DIR   := $(PROJECT_ROOT)/tools

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES,BLACKBOXES,MACRO_LIBS,MACRO_LEFS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_MACRO_LIBS="$(6)" SYNTH_MACRO_LEFS="$(7)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC_DIRS="$(SDC_DIRS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log
endef

# REFERENCE FOR THE EQUIVALENCE CHECK
# $(call reference,TOP,OUT_FILE,RTL_FILES,BLACKBOXES,MACRO_LIBS,REMOVED_PORTS)
define reference
	$(SYNTH_EXE) ref --top $(1) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	  $(foreach port,$(6),--remove-port $(port)) --findings $(2).findings -o $(2) $(3)
endef

# EQUIVALENCE
# $(call equivalence,JOB_DIR,TOP,CLOCKS,CONSTANTS,LIBS) proves JOB_DIR/in/net.v equal to
# JOB_DIR/in/ref.v, guided by the synthesis stages in JOB_DIR/in/stages. The
# checker refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs one level below. Only exit 0 passes.
comma := ,
define equivalence
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(3))]"; \
	  echo "constants: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(4)))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -3 equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status"; exit 1; fi
endef

# PLACE AND ROUTE
# The stock flow runs with the router's executable in place of OpenROAD.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) \
	PROJECT_ROOT=$(PROJECT_ROOT) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS)

# ROUTER OPTIONS AND HOOKS OF ITS OWN
# The tree builder takes its skew and clock slew bounds, and leaves trees
# unbalanced for hold, only through options of its own. A level sets
# CTS_MAX_SKEW, and CTS_MAX_SLEW and CTS_NO_TREE_BALANCE = 1 where it needs
# them, in its settings, where these expand. Repairs on extracted wires are
# hooks of the router's own commands, as are settings that the router keeps in
# its database.
export PNR_CTS_BOUNDS = -max_skew $$(CTS_MAX_SKEW) $$(if $$(CTS_MAX_SLEW),-max_slew $$(CTS_MAX_SLEW)) \
                        $$(if $$(filter 1,$$(CTS_NO_TREE_BALANCE)),-no_tree_balance)
export PNR_ROUTED_REPAIR_TCL     = $(TOOLS_DIR)/routed_repair.tcl
export PNR_SETTINGS_TCL          = $(TOOLS_DIR)/router_settings.tcl
export PNR_ROUTED_REPAIR_TOP_TCL = $(TOOLS_DIR)/routed_repair_top.tcl

tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(EQUIV_EXE) --version
.PHONY: tool-versions

# THE FLOW'S OWN TIMER
# Scripts that must read a layout as the flow read it (its databases, its
# timer) run under this command line, with the script's path appended.
FLOW_TIMER = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)

# REPAIRS TAKEN BACK
# The router undoes a whole repair that timed worse in full than it began, and
# logs this message after the hold buffers that the repair had reported.
# Scripts that count hold buffers from the logs drop those since the repair's
# command line.
REPAIR_TAKEN_BACK = RSZ-9930

# LAYOUT SCRIPTS ON A SAVED DATABASE
# $(call layout_script,SCRIPT,LOG) runs a plain OpenROAD script; the variables it
# reads are set in front of the call.
layout_script = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
