# VIEWS FOR CHIP INTEGRATION
# make handoff writes, from the signed-off layouts, what the chip receives:
# the merged GDS, the top's LEF and its Liberty models, the netlists,
# parasitics and constraints of both levels, and a README of them. Nothing in
# build/handoff is committed.
HANDOFF_CORNERS  = slow typ fast

# RELEASES
# make handoff delivers the release in HANDOFF_RELEASE into build/handoff:
# release 1.3 with its table of spare cells, release 1.3.1, the metal-only
# change on release 1.3, with its table of spare cells used and free and its
# list of masks, or release 1.3.2, the reset mend on release 1.3.1's top, with
# release 1.3.1's spare tables. make
# handoff-1.3.2 delivers release 1.3.2 into build/handoff-1.3.2, make
# handoff-1.3.1 release 1.3.1 into build/handoff-1.3.1, and make handoff-1.3
# release 1.3 into build/handoff-1.3.
# make handoff-1.2 delivers release 1.2, the top of the ECO eco12, into
# build/handoff-1.2, make handoff-1.1 release 1.1 (the ECO eco) into
# build/handoff-1.1, and make handoff-1.0 release 1.0 into build/handoff-1.0.
# make handoff-150 delivers the 150 MHz grade with the reset mend, the top of
# the ECO eco150, into build/handoff-150.
# The rules below follow the variables of the release at hand, whose defaults
# are release 1.0's. An ECO's top has the partition of release 1.0.
HANDOFF             ?= $(BUILD)/handoff-1.0
HANDOFF_WORK        ?= $(TOP)/handoff
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_FINAL   ?= $(TOP_FINAL)

# $(call handoff_eco,OUT,STAGE) takes the folders of the ECO stage STAGE
# (ECO, ECO12), which the ECO template sets.
handoff_eco = $(MAKE) handoff-views HANDOFF=$(1) HANDOFF_WORK=$($(2))/handoff HANDOFF_TOP_RESULTS=$($(2)_RESULTS) \
                HANDOFF_TOP_FINAL=$($(2)_FINAL)

# $(call handoff_RELEASE,OUT) for the releases that make handoff can deliver
handoff_1.3         = $(MAKE) RELEASE=1.3 handoff-views HANDOFF=$(1)
handoff_1.3.1       = $(MAKE) RELEASE=1.3 handoff-eco131 HANDOFF=$(1)
handoff_1.3.2       = $(MAKE) RELEASE=1.3 handoff-eco132 HANDOFF=$(1)

.PHONY: handoff handoff-1.3.2 handoff-1.3.1 handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0 handoff-150 handoff-views
handoff:
	@test -n '$(handoff_$(HANDOFF_RELEASE))' || \
	  { echo "HANDOFF_RELEASE is $(HANDOFF_RELEASE); make handoff delivers release 1.3, 1.3.1 or 1.3.2"; exit 1; }
	+$(call handoff_$(HANDOFF_RELEASE),$(PROJECT_ROOT)/build/handoff)
handoff-1.3.2:
	+$(call handoff_1.3.2,$(PROJECT_ROOT)/build/handoff-1.3.2)
handoff-1.3.1:
	+$(call handoff_1.3.1,$(PROJECT_ROOT)/build/handoff-1.3.1)
handoff-1.3:
	+$(call handoff_1.3,$(PROJECT_ROOT)/build/handoff-1.3)
handoff-1.2:
	+$(call handoff_eco,$(BUILD)/handoff-1.2,ECO12)
handoff-1.1:
	+$(call handoff_eco,$(BUILD)/handoff-1.1,ECO)
handoff-1.0: handoff-views
handoff-150:
	+$(MAKE) GRADE=150 handoff-eco150 HANDOFF=$(PROJECT_ROOT)/build/handoff-150

# LIBRARIES BY CORNER
# Sign-off's corners. The memories are characterized at -55 C for the fast
# corner, where the cells are at -40 C.
CELL_CORNER_slow   = slow_1p08V_125C
CELL_CORNER_typ    = typ_1p20V_25C
CELL_CORNER_fast   = fast_1p32V_m40C
MEMORY_CORNER_slow = slow_1p08V_125C
MEMORY_CORNER_typ  = typ_1p20V_25C
MEMORY_CORNER_fast = fast_1p32V_m55C
quad_corner_libs   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
                     $(SRAM_DIR)/lib/$(TAP_MEMORY)_$(MEMORY_CORNER_$(1)).lib
top_corner_libs    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
                     $(SRAM_DIR)/lib/$(RECORD_MEMORY)_$(MEMORY_CORNER_$(1)).lib $(QUAD_ABSTRACT)/epd_quad_$(1).lib

$(QUAD_ABSTRACT)/epd_quad_typ.lib: $(QUAD_ABSTRACT)/routed.done
	$(written_after)

# CONSTRAINTS BY MODE
# Each level's modes are copied with every file they source into one folder.
# The port budgets count from the mean clock arrival at the registers, which
# sign-off's helper finds on the layout. The views carry the register pin
# that it finds at each corner in place of the helper.
# $(call arrival_session,LEVEL,MODE,CORNER,ODB,SPEF,LIBS)
arrival_session = ARRIVAL_CORNER=$(3) ARRIVAL_LIBS="$(6)" ARRIVAL_ODB=$(4) ARRIVAL_SPEF=$(5) \
                  ARRIVAL_SDC=constraints/$(1)$(GRADE_SUFFIX)/$(2).sdc ARRIVAL_FILE=$(HANDOFF_WORK)/arrivals/$(1)/$(2)_$(3).txt \
                  $(call layout_script,flow/handoff_arrivals.tcl,$(HANDOFF_WORK)/arrivals/$(1)/$(2)_$(3).log);

# $(call handoff_sdc,LEVEL,ODB,FINAL_DIR,LIBS_FUNCTION)
define handoff_sdc
	rm -rf $(HANDOFF_WORK)/arrivals/$(1) $(HANDOFF)/sdc/$(1)
	mkdir -p $(HANDOFF_WORK)/arrivals/$(1)
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call arrival_session,$(1),$(mode),$(corner),$(2),$(3)/$(1)_$(corner).spef,$(call $(4),$(corner)))))
	$(PYTHON) flow/handoff_sdc.py constraints/$(1)$(GRADE_SUFFIX)/func.sdc constraints/$(1)$(GRADE_SUFFIX)/shift.sdc --out $(HANDOFF)/sdc/$(1) \
	  --helper mean_arrival.tcl --arrivals $(HANDOFF_WORK)/arrivals/$(1)/*.txt --corners $(HANDOFF_CORNERS) \
	  --external /opt/signoff/sdc.tcl=mean_arrival.tcl
endef

HANDOFF_SDC_INPUTS = flow/handoff_arrivals.tcl flow/handoff_sdc.py
HANDOFF_SDC        = $(foreach level,epd_quad esraj_epd,$(HANDOFF)/sdc/$(level)/func.sdc $(HANDOFF)/sdc/$(level)/shift.sdc)
$(HANDOFF)/sdc/epd_quad/func.sdc: $(QUAD_RESULTS)/6_final.odb $(RC_CORNERS:%=$(QUAD_FINAL)/epd_quad_%.spef) \
                                  $(QUAD_CONSTRAINTS) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,epd_quad,$(QUAD_RESULTS)/6_final.odb,$(QUAD_FINAL),quad_corner_libs)
$(HANDOFF)/sdc/esraj_epd/func.sdc: $(HANDOFF_TOP_RESULTS)/6_final.odb $(RC_CORNERS:%=$(HANDOFF_TOP_FINAL)/esraj_epd_%.spef) \
                                   $(QUAD_VIEWS) $(QUAD_ABSTRACT)/epd_quad_typ.lib $(TOP_CONSTRAINTS) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,esraj_epd,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP_FINAL),top_corner_libs)
$(HANDOFF)/sdc/%/shift.sdc: $(HANDOFF)/sdc/%/func.sdc
	$(written_after)

# TIMING MODELS AND ABSTRACT
# The top's functional constraints without their driving cells, which would
# count the clock port's driver into every arc, one session a corner, with
# the partitions by their own views of that corner.
MODEL_SDC := $(HANDOFF_WORK)/model_sdc/func.sdc
$(MODEL_SDC): $(TOP_CONSTRAINTS) flow/handoff_sdc.py
	rm -rf $(dir $@)
	$(PYTHON) flow/handoff_sdc.py $(TOP_SDC_DIR)/func.sdc --out $(dir $@) --drop set_driving_cell \
	  --external /opt/signoff/sdc.tcl=keep

HANDOFF_MODELS = $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/views/esraj_epd_%.lib)
$(HANDOFF_WORK)/views/esraj_epd.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(RC_CORNERS:%=$(HANDOFF_TOP_FINAL)/esraj_epd_%.spef) \
                                     $(QUAD_VIEWS) $(QUAD_ABSTRACT)/epd_quad_typ.lib $(MODEL_SDC) flow/handoff_views.tcl
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(call top_corner_libs,$(corner))" VIEW_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_TOP_FINAL)/esraj_epd_$(corner).spef VIEW_SDC=$(MODEL_SDC) VIEW_NAME=esraj_epd VIEW_DIR=$(dir $@) \
	  $(if $(filter slow,$(corner)),VIEW_LEF=$@) \
	  $(call layout_script,flow/handoff_views.tcl,$(dir $@)$(corner).log);)
$(HANDOFF_MODELS): $(HANDOFF_WORK)/views/esraj_epd.lef
	$(written_after)

$(HANDOFF)/lib/%.lib: $(HANDOFF_WORK)/views/%.lib
	mkdir -p $(dir $@)
	$(call unstamp,$<,$@)
$(HANDOFF)/lef/esraj_epd.lef: $(HANDOFF_WORK)/views/esraj_epd.lef
	mkdir -p $(dir $@)
	$(call unstamp,$<,$@)

# NETLISTS AND PARASITICS
$(HANDOFF)/netlist/%.v: $(QUAD_FINAL)/%.v
	mkdir -p $(dir $@)
	$(call unstamp,$<,$@)
$(HANDOFF)/netlist/%.v: $(HANDOFF_TOP_FINAL)/%.v
	mkdir -p $(dir $@)
	$(call unstamp,$<,$@)
$(HANDOFF)/spef/%.spef: $(QUAD_FINAL)/%.spef
	mkdir -p $(dir $@)
	$(call unstamp,$<,$@)
$(HANDOFF)/spef/%.spef: $(HANDOFF_TOP_FINAL)/%.spef
	mkdir -p $(dir $@)
	$(call unstamp,$<,$@)

# GDS
# The top's GDS with the cells that the merge drew twice taken once from the
# partition's GDS, checked cell by cell against the partition and the kit.
HANDOFF_KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(RECORD_MEMORY).gds \
                  $(SRAM_DIR)/gds/$(TAP_MEMORY).gds
$(HANDOFF)/gds/esraj_epd.gds: $(HANDOFF_TOP_FINAL)/esraj_epd.gds $(QUAD_FINAL)/epd_quad.gds $(HANDOFF_KIT_GDS) \
                              flow/handoff_gds.py
	@test -n "$(LAYOUT_PYTHON)" || { echo "handoff: no Python with the klayout module (set PYTHON_EXE)"; exit 1; }
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(LAYOUT_PYTHON) flow/handoff_gds.py --gds $< --output $@ --top esraj_epd --partition epd_quad \
	  --partition-gds $(QUAD_FINAL)/epd_quad.gds --instances 4 --kit-gds $(HANDOFF_KIT_GDS) \
	  --summary $(HANDOFF_WORK)/gds.md

# README
# The LEF, the models and the netlist must agree on every port, and the
# supply pins must be on the top layer.
VCLK_MHZ       = $(if $(filter 133,$(GRADE)),133.33,$(GRADE))
HANDOFF_LIBS   = $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/esraj_epd_%.lib)
HANDOFF_VIEWS  = $(HANDOFF)/gds/esraj_epd.gds $(HANDOFF)/lef/esraj_epd.lef $(HANDOFF_LIBS) \
                 $(HANDOFF)/netlist/esraj_epd.v $(HANDOFF)/netlist/epd_quad.v \
                 $(foreach level,esraj_epd epd_quad,$(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(level)_%.spef)) $(HANDOFF_SDC)
$(HANDOFF)/README.md: $(HANDOFF_VIEWS) flow/handoff_readme.md $(if $(RELEASE_SUFFIX),flow/handoff_spares.md) $(HANDOFF_CHANGE_MD) \
                      scripts/handoff_views.py scripts/liberty_check.py \
                      scripts/netlist.py
	$(PYTHON) scripts/handoff_views.py --top esraj_epd --lef $(HANDOFF)/lef/esraj_epd.lef --liberty $(HANDOFF_LIBS) \
	  --netlist $(HANDOFF)/netlist/esraj_epd.v --supply-layer TopMetal2 --supplies VDD VSS \
	  --summary $(HANDOFF_WORK)/lef.md
	sed -e '/^@LAYOUT@$$/r $(HANDOFF_WORK)/lef.md' -e '/^@LAYOUT@$$/d' \
	    -e '/^@CELLS@$$/r $(HANDOFF_WORK)/gds.md' -e '/^@CELLS@$$/d' \
	    -e '/^@SPARES@$$/r $(if $(RELEASE_SUFFIX),flow/handoff_spares.md,/dev/null)' \
	    -e '/^@SPARES@$$/r $(or $(HANDOFF_CHANGE_MD),/dev/null)' -e '/^@SPARES@$$/d' \
	    -e 's/@VCLK_MHZ@/$(VCLK_MHZ)/; s/@VCLK_PERIOD@/$(VCLK_PERIOD)/g' flow/handoff_readme.md > $@.tmp
	! grep -n '@[A-Z]*@' $@.tmp
	mv $@.tmp $@

handoff-views: $(HANDOFF)/README.md $(if $(RELEASE_SUFFIX),spare-tables)
	$(NAME_NO_TOOL) $$(find $(HANDOFF) -type f | sort)
	cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{print $$5, $$9}'
