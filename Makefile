PROJECT_ROOT  := $(abspath .)

# SPEED GRADE
# The released block is the 133 MHz grade. GRADE=150 builds the 150 MHz grade
# of release 1.2's function into a build folder of its own, with the
# constraints of constraints/*_150 and the flow settings that the grade selects.
GRADE         ?= 133
GRADE_SUFFIX  := $(if $(filter-out 133,$(GRADE)),_$(GRADE))
GRADE_SDC     := constraints/grade_$(GRADE).sdc
VCLK_PERIOD   := $(shell awk '$$1 == "set" && $$2 == "vclk_period" { print $$3 }' $(GRADE_SDC))

# RELEASE
# The released builds of releases 1.0 to 1.2 are the default. RELEASE=1.3
# builds release 1.3, release 1.2's function laid out anew at 133.33 MHz with
# spare cells, into a build folder of its own, from release 1.2's RTL as the
# grade takes it, under the sign-off names epd_quad_13 and esraj_epd_13. The
# release and the grade are chosen apart: LEVEL_SUFFIX names a build's
# sign-off levels, and GRADE_SUFFIX its constraints.
RELEASE       ?=
RELEASE_SUFFIX := $(if $(filter 1.3,$(RELEASE)),_13)
ifneq ($(filter-out 1.3,$(RELEASE)),)
$(error RELEASE is $(RELEASE); only RELEASE=1.3 is a release of its own)
endif
ifneq ($(and $(GRADE_SUFFIX),$(RELEASE_SUFFIX)),)
$(error release $(RELEASE) is built at 133.33 MHz only)
endif
LEVEL_SUFFIX  := $(GRADE_SUFFIX)$(RELEASE_SUFFIX)
BUILD         := $(PROJECT_ROOT)/build$(if $(GRADE_SUFFIX),/grade-$(GRADE))$(if $(RELEASE_SUFFIX),/release-$(RELEASE))
FLOW_BUILD    := $(BUILD)/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PYTHON        ?= python3

# HAND-OFF
# The release that make handoff delivers: release 1.3.2, signed off in record
# U1; make handoff-1.3.1 delivers release 1.3.1 and make handoff-1.3 release
# 1.3.
HANDOFF_RELEASE ?= 1.3.2

SYNTH_THREADS ?= 4
FLOW_THREADS  ?= 4

# Synthesis, the router and the equivalence checker
include tools/tools.mk
include tools/sequential.mk
include tools/handoff.mk
include tools/eco.mk
include tools/eco_equivalence.mk

# SOURCES
# A grade other than the released one, and release 1.3, are built from release
# 1.2's RTL, the copy of rtl/ that release 1.2's stage patches in the released
# build, so their stages follow rtl/ and the patches.
ifeq ($(LEVEL_SUFFIX),)
RTL_DIR       ?= rtl
RTL_FILES      = $(RTL_DIR)/epd_pkg.sv $(filter-out $(RTL_DIR)/epd_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
RTL_INPUTS     = $(RTL_FILES)
RTL_SOURCES   :=
else
GRADE_PATCHES := eco/rtl.patch eco/rtl-1.2.patch
RTL_DIR       := $(PROJECT_ROOT)/build/flow/esraj_epd_eco12/src/rtl
RTL_FILES      = $(patsubst rtl/%,$(RTL_DIR)/%,rtl/epd_pkg.sv $(filter-out rtl/epd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RTL_INPUTS     = rtl/epd_pkg.sv $(filter-out rtl/epd_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(GRADE_PATCHES)
RTL_SOURCES   := grade-sources
.PHONY: grade-sources
grade-sources:
	$(MAKE) GRADE=133$(if $(RELEASE), RELEASE=) eco12-sources
endif
QUAD_RTL       = $(addprefix $(RTL_DIR)/,epd_pkg.sv epd_clock_gate.sv epd_tap_mem.sv epd_tap_port.sv epd_lane.sv \
                   epd_quad.sv)
QUAD_RTL_INPUTS = $(if $(LEVEL_SUFFIX),$(RTL_INPUTS),$(QUAD_RTL))
TAP_MEMORY     = RM_IHPSG13_2P_256x32_c2_bm_bist
RECORD_MEMORY  = RM_IHPSG13_1P_256x64_c2_bm_bist

# CONTENT STAMPS
# A stage depends on a stamp of its source files, not on the files themselves. The stamp is rewritten only when the
# names or contents change, so a stage is redone for new content and never for a new date alone. Names inside the
# project count from its root, so that a copy of the build in another checkout keeps its stages. A file that cannot
# be read leaves a stamp name without a rule, which stops make.
STAMPS        := $(BUILD)/stamps
DRY_RUN       := $(findstring n,$(firstword -$(MAKEFLAGS)))
stamp          = $(shell sum=$$({ echo $(patsubst $(PROJECT_ROOT)/%,%,$(sort $(2))); cat $(sort $(2)); } | sha256sum) && \
                   if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$sum" ]; then echo $(STAMPS)/$(1); \
                   elif [ -n "$(DRY_RUN)" ]; then echo $(STAMPS)/changed-$(1); \
                   else mkdir -p $(STAMPS) && echo "$$sum" > $(STAMPS)/$(1) && echo $(STAMPS)/$(1); fi \
                   || echo $(STAMPS)/unreadable-$(1))

# A dry run writes no stamp. A stamp whose content would change reads as a changed-* name, which is always out of
# date, so the dry run still lists the stages that a real run would redo. Folders that a real run makes while the
# makefiles are read are only named.
$(STAMPS)/changed-%: FORCE
	@:
.PHONY: FORCE
FORCE:
build_path     = $(shell $(if $(DRY_RUN),,mkdir -p $(1) && )realpath -m $(1))

# A recipe line that names $(MAKE) runs even under make -n. Lines that also run
# sign-off or a check call sub-makes as $(RUN_MAKE), so a dry run only prints them.
RUN_MAKE       = $(MAKE)

# A whole sign-off run of a level waits for any other to end, so that the
# release run's lanes, which run side by side, run one whole sign-off at a time.
SIGNOFF_WHOLE  = flock $(PROJECT_ROOT)/build/signoff.lock signoff run

# FILES WRITTEN TOGETHER
# Where one recipe writes several files, its target is the first of them, and
# each later one has a rule of its own on that target with the recipe below.
# A file read by a check thus brings the whole recipe up to date, and a dry
# run shows all that follows from it. The recipe only stops make, where the
# file is missing or older than the target, as an interrupted run can leave it.
written_after  = @test $@ -nt $< || { echo "$@ is missing or older than $<: remove $< and make again"; exit 1; }

QUAD_SDC_DIR     = constraints/epd_quad$(GRADE_SUFFIX)
TOP_SDC_DIR      = constraints/esraj_epd$(GRADE_SUFFIX)
QUAD_CONSTRAINTS = constraints/environment.sdc $(GRADE_SDC) $(sort $(wildcard constraints/epd_quad/*.sdc \
                   $(QUAD_SDC_DIR)/*.sdc))
TOP_CONSTRAINTS  = constraints/environment.sdc $(GRADE_SDC) $(sort $(wildcard constraints/esraj_epd/*.sdc \
                   $(TOP_SDC_DIR)/*.sdc))

# Folders that the constraints read from
SDC_DIRS       = $(PROJECT_ROOT)/constraints /opt/signoff

# Constraints for the flow; the minimal stand-in under build/ serves until they exist
flow_sdc       = $(firstword $(wildcard constraints/$(1)$(GRADE_SUFFIX)/flow.sdc) $(BUILD)/flow/sdc/$(1).sdc)

# PARTITION
QUAD          := $(FLOW_BUILD)/epd_quad
QUAD_RESULTS  := $(QUAD)/results/ihp-sg13g2/epd_quad/base
QUAD_SDC       = $(call flow_sdc,epd_quad)
QUAD_LIBS      = $(SRAM_DIR)/lib/$(TAP_MEMORY)_slow_1p08V_125C.lib
QUAD_LEFS      = $(SRAM_DIR)/lef/$(TAP_MEMORY).lef
QUAD_FLOW      = $(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/epd_quad/config$(RELEASE_SUFFIX).mk SDC_FILE=$(abspath $(QUAD_SDC)) GRADE=$(GRADE)$(if $(RELEASE), RELEASE=$(RELEASE)) \
                 -o $(QUAD_RESULTS)/1_2_yosys.v -o $(QUAD_RESULTS)/1_2_yosys.sdc

# TOP
TOP           := $(FLOW_BUILD)/esraj_epd
TOP_RESULTS   := $(TOP)/results/ihp-sg13g2/esraj_epd/base
TOP_SDC        = $(call flow_sdc,esraj_epd)
TOP_LIBS       = $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_slow_1p08V_125C.lib
TOP_LEFS       = $(PLATFORM_DIR)/lef/$(RECORD_MEMORY).lef
TOP_FLOW       = $(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/esraj_epd/config$(RELEASE_SUFFIX).mk SDC_FILE=$(abspath $(TOP_SDC)) GRADE=$(GRADE)$(if $(RELEASE), RELEASE=$(RELEASE)) \
                 -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# RC CORNERS
# The kit has one set of extraction rules. Sign-off reads the slow corner with
# maximum and the fast corner with minimum RC, which for these rules is their
# capacitance times 1.12 and 0.88 (record C1). The routed repairs extract once
# for both corners, with the slow corner's capacitance, from rules that their
# stage writes first, so that the stage's stamp follows the scaling script.
# The final SPEF is written again for each corner.
RC_CAP_slow   := 1.12
RC_CAP_typ    := 1
RC_CAP_fast   := 0.88
RC_RULES_MAX  := $(FLOW_BUILD)/rules/rcx_max.rules
RC_RULES_INPUTS = flow/scale_rc_rules.py $(PLATFORM_DIR)/rcx_patterns.rules
define write_rc_rules
	mkdir -p $(dir $(RC_RULES_MAX))
	$(PYTHON) flow/scale_rc_rules.py --factor $(RC_CAP_slow) $(PLATFORM_DIR)/rcx_patterns.rules $(RC_RULES_MAX)
endef

# $(call corner_spef,SPEF,CORNER,OUT) writes SPEF with the corner's capacitance unit.
corner_spef = sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_CAP_$(2)) PF/' $(1) > $(3).tmp && \
              grep -q '^\*C_UNIT $(RC_CAP_$(2)) PF$$' $(3).tmp && mv $(3).tmp $(3)
RC_CORNERS    := slow typ fast

.DELETE_ON_ERROR:

.PHONY: all synth-quad synth-top floorplan-quad floorplan-top place-quad place-top abstract-quad \
        early early-quad early-top ci-flow check-floorplan check-floorplan-quad check-floorplan-top \
        image-quad image-top check-flow-quad check-flow-top report-quad report-top \
        restart-quad restart-top clean-quad clean-top
all: place-quad place-top

# SYNTHESIS
synth-quad: $(QUAD)/synth/netlist.v
$(QUAD)/synth/netlist.v: $(call stamp,synth-quad,$(QUAD_RTL_INPUTS) $(QUAD_CONSTRAINTS) tools/synth.tcl tools/tools.mk) \
                         | $(RTL_SOURCES)
	$(call synthesize,epd_quad,$(QUAD)/synth,$(abspath $(QUAD_SDC)),$(QUAD_RTL),,$(QUAD_LIBS),$(QUAD_LEFS))
	$(PYTHON) scripts/cell_counts.py --netlist $@ --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(QUAD_LEFS) \
	  --output $(QUAD)/synth/counts.txt

synth-top: $(TOP)/synth/netlist.v
$(TOP)/synth/netlist.v: $(call stamp,synth-top,$(RTL_INPUTS) $(TOP_CONSTRAINTS) tools/synth.tcl tools/tools.mk) \
                        | $(RTL_SOURCES)
	$(call synthesize,esraj_epd,$(TOP)/synth,$(abspath $(TOP_SDC)),$(RTL_FILES),epd_quad,$(TOP_LIBS),$(TOP_LEFS))
	$(PYTHON) scripts/cell_counts.py --netlist $@ --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) \
	  --blocks epd_quad --output $(TOP)/synth/counts.txt

# FLOORPLAN
# Another grade and release 1.3 keep the released outline, which the released
# synthesis sets.
FLOORPLAN_SCRIPTS = flow/floorplan.py scripts/lef.py
OUTLINE_BUILD     = $(PROJECT_ROOT)/build/flow
ifneq ($(LEVEL_SUFFIX),)
$(OUTLINE_BUILD)/epd_quad/synth/netlist.v $(OUTLINE_BUILD)/esraj_epd/synth/netlist.v: FORCE
	$(MAKE) GRADE=133$(if $(RELEASE), RELEASE=) $@
endif
floorplan-quad: $(QUAD)/floorplan.mk
$(QUAD)/floorplan.mk: $(OUTLINE_BUILD)/epd_quad/synth/netlist.v $(call stamp,floorplan,$(FLOORPLAN_SCRIPTS))
	$(PYTHON) flow/floorplan.py --level partition --netlist $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(QUAD_LEFS) --utilization 0.52 --output $@

floorplan-top: $(TOP)/floorplan.mk
$(TOP)/floorplan.mk: $(OUTLINE_BUILD)/esraj_epd/synth/netlist.v $(QUAD)/abstract/epd_quad.lef \
                     $(call stamp,floorplan,$(FLOORPLAN_SCRIPTS))
	$(PYTHON) flow/floorplan.py --level top --netlist $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(QUAD)/abstract/epd_quad.lef --output $@

# PLACEMENT
# The netlist goes in as the flow's synthesis result, and make -o keeps the flow
# from synthesizing again; a new netlist removes the first database, so that
# every stage is redone. The SDC is sourced from its own folder, because it
# reads the files beside it. The flow's own make follows dates and knows nothing
# of the hooks, so a change to any input of placement removes the floorplan and
# placement databases and the flow redoes them all.
# The scan hook writes the chain file during global placement, so the file is
# older than the placed database and only follows it in order.
PLACE_INPUTS      = flow/common.mk tools/tools.mk \
                    $(addprefix flow/,tracks.tcl fastroute.tcl scan_swap.tcl place_repair.tcl pin_rows.tcl layer_rc.tcl)
RELEASE_PLACE_INPUTS = $(if $(RELEASE_SUFFIX),flow/spares.tcl flow/$(1)/config$(RELEASE_SUFFIX).mk flow/$(1)/spares.plan)
QUAD_PLACE_INPUTS = $(PLACE_INPUTS) flow/epd_quad/config.mk $(call RELEASE_PLACE_INPUTS,epd_quad) $(QUAD_CONSTRAINTS) \
                    $(addprefix flow/,pins_quad.tcl macro_place_quad.tcl lane_ports_quad.tcl pdn_quad.tcl scan_stitch.tcl)
TOP_PLACE_INPUTS  = $(PLACE_INPUTS) flow/esraj_epd/config.mk $(call RELEASE_PLACE_INPUTS,esraj_epd) $(TOP_CONSTRAINTS) \
                    $(addprefix flow/,pins_top.tcl macro_place_top.tcl pdn_top.tcl scan_stitch_top.tcl clock_trees.tcl) \
                    tools/router_settings.tcl
place-quad: $(QUAD_RESULTS)/3_place.odb
$(QUAD_RESULTS)/1_2_yosys.v: $(QUAD)/synth/netlist.v
	mkdir -p $(QUAD_RESULTS)
	cp $< $@
	echo "source $(abspath $(QUAD_SDC))" > $(QUAD_RESULTS)/1_2_yosys.sdc
	rm -f $(QUAD_RESULTS)/1_synth.odb
$(QUAD_RESULTS)/3_place.odb: $(QUAD_RESULTS)/1_2_yosys.v $(QUAD)/floorplan.mk $(call stamp,place-quad,$(QUAD_PLACE_INPUTS))
	rm -f $(QUAD_RESULTS)/2_* $(QUAD_RESULTS)/3_*
	$(QUAD_FLOW) place
$(QUAD_RESULTS)/3_place.sdc: $(QUAD_RESULTS)/3_place.odb
	$(written_after)
$(QUAD)/scan/epd_quad.chains: | $(QUAD_RESULTS)/3_place.odb

place-top: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/1_2_yosys.v: $(TOP)/synth/netlist.v
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	echo "source $(abspath $(TOP_SDC))" > $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP)/floorplan.mk $(QUAD)/abstract/epd_quad.lef \
                            $(call stamp,place-top,$(TOP_PLACE_INPUTS))
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) place
$(TOP_RESULTS)/3_place.sdc: $(TOP_RESULTS)/3_place.odb
	$(written_after)
$(TOP)/scan/esraj_epd.chains: | $(TOP_RESULTS)/3_place.odb

# PLACED VIEWS
# DEF for the early sign-off run and the floorplan check, netlist for equivalence
QUAD_PLACED    := $(QUAD)/placed
$(QUAD_PLACED)/epd_quad.def: $(QUAD_RESULTS)/3_place.odb $(call stamp,views-placed,flow/write_views.tcl)
	mkdir -p $(QUAD_PLACED)
	VIEW_ODB=$< VIEW_DEF=$@ VIEW_NETLIST=$(QUAD_PLACED)/epd_quad.v \
	  $(call layout_script,flow/write_views.tcl,$(QUAD_PLACED)/views.log)
$(QUAD_PLACED)/epd_quad.v: $(QUAD_PLACED)/epd_quad.def
	$(written_after)

TOP_PLACED     := $(TOP)/placed
$(TOP_PLACED)/esraj_epd.def: $(TOP_RESULTS)/3_place.odb $(call stamp,views-placed,flow/write_views.tcl)
	mkdir -p $(TOP_PLACED)
	VIEW_ODB=$< VIEW_DEF=$@ VIEW_NETLIST=$(TOP_PLACED)/esraj_epd.v \
	  $(call layout_script,flow/write_views.tcl,$(TOP_PLACED)/views.log)
$(TOP_PLACED)/esraj_epd.v: $(TOP_PLACED)/esraj_epd.def
	$(written_after)

# EARLY SIGN-OFF INPUTS
# signoff run signoff/epd_quad.toml --early build/flow/epd_quad/placed/epd_quad.def
# signoff run signoff/esraj_epd.toml --early build/flow/esraj_epd/placed/esraj_epd.def
early: early-quad early-top
early-quad: $(QUAD_PLACED)/epd_quad.def
early-top: $(TOP_PLACED)/esraj_epd.def

# FLOORPLAN CHECKS
STDCELL_LEFS   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# Release 1.3's settings add to the released level's, and its signals start
# on Metal2.
level_settings   = $(strip flow/common.mk flow/$(1)/config.mk $(if $(RELEASE_SUFFIX),flow/$(1)/config$(RELEASE_SUFFIX).mk \
                     --min-routing-layer Metal2))
FLOORPLAN_QUAD_INPUTS = $(STDCELL_LEFS) $(QUAD_LEFS) flow/common.mk flow/epd_quad/config.mk $(QUAD)/floorplan.mk \
                        scripts/check_floorplan.py
check-floorplan: check-floorplan-quad
check-floorplan-quad: $(QUAD_PLACED)/epd_quad.def $(FLOORPLAN_QUAD_INPUTS) $(if $(RELEASE_SUFFIX),check-spares-placed-quad)
	$(PYTHON) scripts/check_floorplan.py --level partition --def $< --lef $(STDCELL_LEFS) $(QUAD_LEFS) \
	  --settings $(call level_settings,epd_quad) --floorplan $(QUAD)/floorplan.mk
check-floorplan-top: $(TOP_PLACED)/esraj_epd.def $(STDCELL_LEFS) $(TOP_LEFS) $(QUAD)/abstract/epd_quad.lef \
                     $(if $(RELEASE_SUFFIX),check-spares-placed-top) \
                     flow/common.mk flow/esraj_epd/config.mk scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level top --def $< --lef $(STDCELL_LEFS) $(TOP_LEFS) \
	  $(QUAD)/abstract/epd_quad.lef --settings $(call level_settings,esraj_epd)

# PICTURES
image-quad: $(QUAD_PLACED)/epd_quad.png
$(QUAD_PLACED)/epd_quad.png: $(QUAD_PLACED)/epd_quad.def $(call stamp,image,flow/save_image.tcl)
	IMAGE_LEFS="$(STDCELL_LEFS) $(QUAD_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=1.5 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_image.tcl > $(QUAD_PLACED)/image.log 2>&1
image-top: $(TOP_PLACED)/esraj_epd.png
$(TOP_PLACED)/esraj_epd.png: $(TOP_PLACED)/esraj_epd.def $(call stamp,image,flow/save_image.tcl)
	IMAGE_LEFS="$(STDCELL_LEFS) $(TOP_LEFS) $(QUAD)/abstract/epd_quad.lef" IMAGE_DEF=$< IMAGE_PNG=$@ \
	IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_image.tcl > $(TOP_PLACED)/image.log 2>&1

# PARTITION VIEWS FOR THE TOP
# The top is built on views of the routed partition (views-quad). CI routes
# nothing, so it sets QUAD_VIEWS_FROM = placed and takes views of the placed
# partition instead, one session per corner. Either recipe writes the views
# after its target.
QUAD_ABSTRACT   := $(QUAD)/abstract
QUAD_VIEWS       = $(QUAD_ABSTRACT)/epd_quad.lef $(QUAD_ABSTRACT)/epd_quad_slow.lib $(QUAD_ABSTRACT)/epd_quad_fast.lib
QUAD_VIEWS_FROM ?= routed
abstract-quad: $(QUAD_ABSTRACT)/epd_quad.lef
ifeq ($(QUAD_VIEWS_FROM),routed)
$(QUAD_VIEWS): $(QUAD_ABSTRACT)/routed.done
	$(written_after)
else
$(QUAD_VIEWS): $(QUAD_ABSTRACT)/epd_quad.sdc
	$(written_after)
$(QUAD_ABSTRACT)/epd_quad.sdc: $(QUAD_RESULTS)/3_place.odb $(QUAD_RESULTS)/3_place.sdc \
                               $(call stamp,abstract-placed,flow/write_abstract.tcl)
	mkdir -p $(QUAD_ABSTRACT)
	grep -v set_driving_cell $(QUAD_RESULTS)/3_place.sdc > $(QUAD_ABSTRACT)/epd_quad.sdc
	for corner in fast typ slow; do \
	  case $$corner in \
	    slow) libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS)" ;; \
	    typ)  libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(TAP_MEMORY)_typ_1p20V_25C.lib" ;; \
	    fast) libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(TAP_MEMORY)_fast_1p32V_m55C.lib" ;; \
	  esac; \
	  ABSTRACT_CORNER=$$corner LAYER_RC_CORNER=$$corner ABSTRACT_LIBS="$$libs" ABSTRACT_ODB=$< ABSTRACT_SDC=$(QUAD_ABSTRACT)/epd_quad.sdc \
	  ABSTRACT_DIR=$(QUAD_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,flow/write_abstract.tcl,$(QUAD_ABSTRACT)/$$corner.log); \
	done
endif

# FLOW CHECKS
# The flow's logs and a fresh session on the placed database must show every
# constraint matched, every endpoint constrained, legal macros and connected
# supplies.
# $(call check_flow,LEVEL_DIR,RESULTS,LOG_DIR,LIBS,MACROS,FORWARDED_CLOCK_PORTS)
define check_flow
	mkdir -p $(1)/check
	CHECK_LIBS="$(4)" CHECK_ODB=$(2)/3_place.odb CHECK_SDC=$(2)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/check_flow.tcl,$(1)/check/check_flow.log)
	$(PYTHON) scripts/check_flow_logs.py --log-dir $(3) --check-log $(1)/check/check_flow.log --macros $(5) \
	  --forwarded $(6)
endef
CHECK_FLOW_INPUTS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib flow/layer_rc.tcl \
                    flow/check_flow.tcl scripts/check_flow_logs.py

check-flow-quad: $(QUAD_RESULTS)/3_place.odb $(QUAD_RESULTS)/3_place.sdc $(QUAD_LIBS) $(CHECK_FLOW_INPUTS)
	$(call check_flow,$(QUAD),$(QUAD_RESULTS),$(QUAD)/logs/ihp-sg13g2/epd_quad/base,\
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS),4)

check-flow-top: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_LIBS) $(QUAD_ABSTRACT)/epd_quad_slow.lib \
                $(CHECK_FLOW_INPUTS)
	$(call check_flow,$(TOP),$(TOP_RESULTS),$(TOP)/logs/ihp-sg13g2/esraj_epd/base,\
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS) $(QUAD_ABSTRACT)/epd_quad_slow.lib,5,aclk_out)

# PLACED TIMING AND AREA
# $(call report_placed,LEVEL_DIR,RESULTS,SLOW_LIBS,FAST_LIBS)
define report_placed
	REPORT_CORNERS="slow fast" REPORT_LIBS_SLOW="$(3)" REPORT_LIBS_FAST="$(4)" \
	REPORT_ODB=$(2)/3_place.odb REPORT_SDC=$(2)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/report_placed.tcl,$(1)/report_placed.log)
	grep -E '^(CORNER|setup_|hold_|Design area)' $(1)/report_placed.log
	grep -h 'Final overflow' $(1)/logs/ihp-sg13g2/*/base/3_3_place_gp.log
endef

report-quad: $(QUAD_RESULTS)/3_place.odb
	$(call report_placed,$(QUAD),$(QUAD_RESULTS),\
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS),\
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(TAP_MEMORY)_fast_1p32V_m55C.lib)

report-top: $(TOP_RESULTS)/3_place.odb
	$(call report_placed,$(TOP),$(TOP_RESULTS),\
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS) $(QUAD_ABSTRACT)/epd_quad_slow.lib,\
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_fast_1p32V_m55C.lib \
	  $(QUAD_ABSTRACT)/epd_quad_fast.lib)

# CI FLOW
# The partition through global placement and its checks, then the proof that its
# placed netlist equals the RTL with scan held off and scan outputs removed.
QUAD_EQUIV     := $(call build_path,$(FLOW_BUILD))/epd_quad/equivalence
ci-flow: check-flow-quad $(QUAD_PLACED)/epd_quad.def $(QUAD_PLACED)/epd_quad.v $(QUAD_RTL) $(QUAD_LIBS) \
         scripts/remove_ports.py
	rm -rf $(QUAD_EQUIV) && mkdir -p $(QUAD_EQUIV)/in
	$(call reference,epd_quad,$(QUAD_EQUIV)/in/ref.v,$(QUAD_RTL),,$(QUAD_LIBS),scan_out)
	$(PYTHON) scripts/remove_ports.py $(QUAD_PLACED)/epd_quad.v $(QUAD_EQUIV)/in/net.v --port scan_out
	cp -r $(QUAD)/synth/stages $(QUAD_EQUIV)/in/stages
	$(call equivalence,$(QUAD_EQUIV),epd_quad,vclk,scan_en=0,$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS))

# RESTART FROM A STAGE
# make restart-quad STAGE=3_3_place_gp removes that stage's database and every
# later one, so that the next place-quad redoes only those.
restart-quad restart-top: restart-%:
	@test -n "$(STAGE)" || { echo "STAGE is not set (such as 2_1_floorplan or 3_3_place_gp)"; exit 1; }
	for file in $(if $(filter quad,$*),$(QUAD_RESULTS),$(TOP_RESULTS))/[2-9]_*; do \
	  name=$$(basename $$file); \
	  if [ "$$(printf '%s\n%s\n' "$(STAGE)" "$$name" | sort | head -1)" = "$(STAGE)" ]; then rm -f $$file; fi; \
	done
	$(MAKE) place-$*

clean-quad:
	rm -rf $(QUAD)
clean-top:
	rm -rf $(TOP)

# CLOCK TREE, ROUTING AND VIEWS
include flow/backend_quad.mk
include flow/backend_top.mk

# VIEWS FOR CHIP INTEGRATION
include flow/handoff.mk

# SPARE CELLS AND THE REHEARSAL OF A METAL-ONLY CHANGE (release 1.3)
ifneq ($(RELEASE_SUFFIX),)
include scripts/spares.mk
include flow/metal_change.mk
endif

# PROJECT CHECKS
include scripts/checks.mk

# FLOW AGAINST SIGN-OFF
include scripts/correlation.mk

# ECO RELEASES
include flow/eco.mk

# PROJECT CHECKS ON THE ECO'D TOP
include scripts/eco_checks.mk

# RELEASE 1.3.1, A METAL-ONLY CHANGE ON RELEASE 1.3
include flow/eco131.mk

# RELEASE 1.3.2, THE RESET MEND ON RELEASE 1.3.1, AND ON THE GRADE
include flow/eco132.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci_steps.sh

# WORST PATH BY CLASS
# The slow corner's worst path of each class of a level's paths, on the placed
# database with the placement estimate, or with CLASS_STAGE=final on the final
# database and its slow extraction.
CLASS_STAGE ?= placed
path-classes: $(QUAD_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb scripts/path_classes.tcl
	for level in epd_quad esraj_epd; do \
	  case $$level in \
	    epd_quad) results=$(QUAD_RESULTS); final=$(QUAD)/final; \
	              libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS)" ;; \
	    esraj_epd) results=$(TOP_RESULTS); final=$(TOP_FINAL); \
	               libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS) $(QUAD_ABSTRACT)/epd_quad_slow.lib" ;; \
	  esac; \
	  if [ "$(CLASS_STAGE)" = final ]; then odb=$$results/6_final.odb; sdc=$$results/6_final.sdc; \
	    spef="CLASS_SPEF=$$final/$${level}_slow.spef"; \
	  else odb=$$results/3_place.odb; sdc=$$results/3_place.sdc; spef=; fi; \
	  env CLASS_LEVEL=$$level CLASS_LIBS="$$libs" CLASS_ODB=$$odb CLASS_SDC=$$sdc $$spef \
	    CLASS_LAYER_RC=flow/layer_rc.tcl LAYER_RC_CORNER=slow \
	    $(call layout_script,scripts/path_classes.tcl,$(BUILD)/path_classes_$${level}_$(CLASS_STAGE).log); \
	  grep '^CLASS' $(BUILD)/path_classes_$${level}_$(CLASS_STAGE).log | sed "s/^/$$level /"; \
	done
.PHONY: path-classes

# SLACK BY UNIT
# Each unit's worst setup slack at the slow corner on the routed level, and the
# gates in series that a change through a spare cluster at the plan's reach can
# still take there (Esraj-EPD specification, Spare cells).
UNIT_DETOUR_PER_100UM = 0.3
UNIT_GATE_NS          = 0.1
QUAD_UNITS = u_lane0 u_lane0/*/D u_lane1 u_lane1/*/D u_lane2 u_lane2/*/D u_lane3 u_lane3/*/D \
             u_mem0 u_mem0/*/D u_mem1 u_mem1/*/D u_mem2 u_mem2/*/D u_mem3 u_mem3/*/D u_tap_port u_tap_port/*/D \
             partition {hist_fields*/D measured*/D}
TOP_UNITS  = u_lms u_lms/*/D u_regs u_regs/*/D u_capture u_capture/*/D u_record u_record/*/D \
             u_pattern u_pattern/*/D u_output u_output/*/D u_crg u_crg/*/D
.PHONY: unit-slack
unit-slack: $(QUAD_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb scripts/unit_slack.tcl
	for level in epd_quad esraj_epd; do \
	  case $$level in \
	    epd_quad) results=$(QUAD_RESULTS); final=$(QUAD)/final; units='$(QUAD_UNITS)'; \
	              libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS)" ;; \
	    esraj_epd) results=$(TOP_RESULTS); final=$(TOP_FINAL); units='$(TOP_UNITS)'; \
	               libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS) $(QUAD_ABSTRACT)/epd_quad_slow.lib" ;; \
	  esac; \
	  reach=$$(awk '$$1 == "reach" { print $$2 }' flow/$$level/spares.plan); \
	  env UNIT_LIBS="$$libs" UNIT_ODB=$$results/6_final.odb UNIT_SDC=$$results/6_final.sdc \
	    UNIT_SPEF=$$final/$${level}_slow.spef UNIT_LAYER_RC=flow/layer_rc.tcl LAYER_RC_CORNER=slow \
	    UNIT_REACH=$$reach UNIT_DETOUR_PER_100UM=$(UNIT_DETOUR_PER_100UM) UNIT_GATE_NS=$(UNIT_GATE_NS) UNIT_PINS="$$units" \
	    $(call layout_script,scripts/unit_slack.tcl,$(BUILD)/unit_slack_$${level}.log) || exit 1; \
	  grep '^UNIT' $(BUILD)/unit_slack_$${level}.log | sed "s/^/$$level /"; \
	  ! grep -q '^UNIT [^ ]* none' $(BUILD)/unit_slack_$${level}.log || exit 1; \
	done

# RELEASE 1.3 OUTLINE AND PINS
# Release 1.3 replaces the released block in place, so each of its levels must
# have release 1.0's outline and pins, names, layers, shapes and places alike.
# The self-test moves the first pin of a copy of release 1.3's partition.
RELEASE13_DEFS = $(PROJECT_ROOT)/build/release-1.3/flow/epd_quad/final/epd_quad.def \
                 $(PROJECT_ROOT)/build/release-1.3/flow/esraj_epd/final/esraj_epd.def
RELEASE10_DEFS = $(PROJECT_ROOT)/build/flow/epd_quad/final/epd_quad.def \
                 $(PROJECT_ROOT)/build/flow/esraj_epd/final/esraj_epd.def
.PHONY: pins-13 selftest-pins-13
pins-13: $(RELEASE13_DEFS) $(RELEASE10_DEFS) scripts/compare_pins.py
	status=0; \
	$(PYTHON) scripts/compare_pins.py --label epd_quad --def $(word 1,$(RELEASE13_DEFS)) \
	  --reference $(word 1,$(RELEASE10_DEFS)) || status=1; \
	$(PYTHON) scripts/compare_pins.py --label esraj_epd --def $(word 2,$(RELEASE13_DEFS)) \
	  --reference $(word 2,$(RELEASE10_DEFS)) || status=1; \
	exit $$status
selftest-pins-13: $(RELEASE13_DEFS) $(RELEASE10_DEFS) scripts/compare_pins.py scripts/expect_failure.sh
	mkdir -p $(BUILD)/selftest/pins-13
	awk '/^PINS / { pins = 1 } pins && !moved && sub(/(PLACED|FIXED) \( [0-9]+/, "&0") { moved = 1 } { print }' \
	  $(word 1,$(RELEASE13_DEFS)) > $(BUILD)/selftest/pins-13/epd_quad.def
	if cmp -s $(word 1,$(RELEASE13_DEFS)) $(BUILD)/selftest/pins-13/epd_quad.def; then \
	  echo "SELFTEST: planting changed nothing"; exit 1; fi
	scripts/expect_failure.sh pins-13 $(BUILD)/selftest/pins-13/check.log \
	  $(PYTHON) scripts/compare_pins.py --label epd_quad --def $(BUILD)/selftest/pins-13/epd_quad.def \
	  --reference $(word 1,$(RELEASE10_DEFS))

# GRADE OUTLINE AND PINS
# The 150 MHz grade replaces the released block in place, so each of its
# levels must have release 1.2's outline and pins, names, layers, shapes and
# places alike: the partition's and release 1.2's ECO'd top's. The self-test
# moves the first pin of a copy of the grade's partition far along x.
GRADE_DEFS    = $(PROJECT_ROOT)/build/grade-150/flow/epd_quad/final/epd_quad.def \
                $(PROJECT_ROOT)/build/grade-150/flow/esraj_epd/final/esraj_epd.def
RELEASED_DEFS = $(PROJECT_ROOT)/build/flow/epd_quad/final/epd_quad.def \
                $(PROJECT_ROOT)/build/flow/esraj_epd_eco12/final/esraj_epd.def
.PHONY: pins-150 selftest-pins-150
pins-150: $(GRADE_DEFS) $(RELEASED_DEFS) scripts/compare_pins.py
	status=0; \
	$(PYTHON) scripts/compare_pins.py --label epd_quad --def $(word 1,$(GRADE_DEFS)) --reference $(word 1,$(RELEASED_DEFS)) \
	  || status=1; \
	$(PYTHON) scripts/compare_pins.py --label esraj_epd --def $(word 2,$(GRADE_DEFS)) --reference $(word 2,$(RELEASED_DEFS)) \
	  || status=1; \
	exit $$status
selftest-pins-150: $(GRADE_DEFS) $(RELEASED_DEFS) scripts/compare_pins.py scripts/expect_failure.sh
	mkdir -p $(BUILD)/selftest/pins
	awk '/^PINS / { pins = 1 } pins && !moved && sub(/(PLACED|FIXED) \( [0-9]+/, "&0") { moved = 1 } { print }' \
	  $(word 1,$(GRADE_DEFS)) > $(BUILD)/selftest/pins/epd_quad.def
	if cmp -s $(word 1,$(GRADE_DEFS)) $(BUILD)/selftest/pins/epd_quad.def; then echo "SELFTEST: planting changed nothing"; exit 1; fi
	scripts/expect_failure.sh pins-150 $(BUILD)/selftest/pins/check.log \
	  $(PYTHON) scripts/compare_pins.py --label epd_quad --def $(BUILD)/selftest/pins/epd_quad.def \
	  --reference $(word 1,$(RELEASED_DEFS))
