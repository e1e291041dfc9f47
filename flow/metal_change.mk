# METAL-ONLY CHANGE ON RELEASE 1.3
# A rehearsal of the change that the spare cells are for, on copies of the
# routed levels: one spare gate's input leaves its tie net for another
# spare's output, and the router rewires only those two nets, in Via1 to
# Metal5. The frozen check must pass the patched level and fail a copy with
# one spare cell moved by three sites. The sign-off configurations name
# release 1.3's build folder, so the targets run under RELEASE=1.3 only.
METAL_CHANGE       := $(BUILD)/metal_change
METAL_CHANGE_QUAD  := $(METAL_CHANGE)/epd_quad
METAL_CHANGE_TOP   := $(METAL_CHANGE)/esraj_epd
METAL_CHANGE_SITES := 3
METAL_CHANGE_MOVE  ?= spare_.*

# The change at each level, as INSTANCE PIN: the input that leaves its tie
# net, and the output of a spare of the same cluster that drives it instead.
# The new net takes the driver's name and pin, which [frozen] except names.
METAL_CHANGE_QUAD_LOAD   ?= spare_lanes01_nand2_1_0 A
METAL_CHANGE_QUAD_DRIVER ?= spare_lanes01_inv_1_0 Y
METAL_CHANGE_TOP_LOAD    ?= spare_vclk_00_nand2_1_0 A
METAL_CHANGE_TOP_DRIVER  ?= spare_vclk_00_inv_1_0 Y

# The sessions of a metal-only change (this rehearsal, the aside rehearsal and
# release 1.3.1's ECO stage) count wiring faults with the hook file named here.
export METAL_WIRING_TCL = $(TOOLS_DIR)/wiring_check.tcl

.PHONY: metal-change metal-change-quad metal-change-top metal-change-aside

ifeq ($(RELEASE),1.3)
metal-change-quad: $(METAL_CHANGE_QUAD)/epd_quad_moved.def
metal-change-top: $(METAL_CHANGE_TOP)/esraj_epd_moved.def

# $(call metal_change,KEY,LEVEL,START_DEF) routes the change of METAL_CHANGE_KEY
# on a copy of START_DEF into METAL_CHANGE_KEY/LEVEL_patched.def, whose wiring
# must then be as clean as the start's
define metal_change
	rm -rf $(METAL_CHANGE_$(1))
	mkdir -p $(METAL_CHANGE_$(1))
	cp $(3) $(METAL_CHANGE_$(1))/start.def
	METAL_CHANGE_LOAD='$(METAL_CHANGE_$(1)_LOAD)' METAL_CHANGE_DRIVER='$(METAL_CHANGE_$(1)_DRIVER)' \
	METAL_CHANGE_LEFS="$(METAL_CHANGE_$(1)_LEFS)" METAL_CHANGE_DEF=$(METAL_CHANGE_$(1))/start.def \
	METAL_CHANGE_NETS=$(METAL_CHANGE_$(1))/nets.txt METAL_CHANGE_ROUTED_DEF=$(METAL_CHANGE_$(1))/routed.def \
	METAL_CHANGE_FAULTS=$(METAL_CHANGE_$(1))/start_faults.txt METAL_CHANGE_DRC=$(METAL_CHANGE_$(1))/start_drc.rpt \
	  $(call layout_script,flow/metal_change.tcl,$(METAL_CHANGE_$(1))/route.log)
	grep -E 'FLW-13(08|11|12|17)' $(METAL_CHANGE_$(1))/route.log
	$(PYTHON) scripts/splice_nets.py splice --original $(METAL_CHANGE_$(1))/start.def \
	  --routed $(METAL_CHANGE_$(1))/routed.def --nets $(METAL_CHANGE_$(1))/nets.txt --out $(METAL_CHANGE_$(1))/$(2)_patched.def
	METAL_CHANGE_CHECK=1 METAL_CHANGE_LEFS="$(METAL_CHANGE_$(1)_LEFS)" METAL_CHANGE_DEF=$(METAL_CHANGE_$(1))/$(2)_patched.def \
	METAL_CHANGE_FAULTS=$(METAL_CHANGE_$(1))/start_faults.txt METAL_CHANGE_DRC=$(METAL_CHANGE_$(1))/patched_drc.rpt \
	  $(call layout_script,flow/metal_change.tcl,$(METAL_CHANGE_$(1))/patched_check.log)
	grep 'FLW-1314' $(METAL_CHANGE_$(1))/patched_check.log
endef

# $(call metal_change_moved,KEY,LEVEL) writes the copy with a spare cell moved,
# on which the wiring check must fail, as its own test
define metal_change_moved
	$(PYTHON) scripts/splice_nets.py move --def $(METAL_CHANGE_$(1))/$(2)_patched.def --cell '$(METAL_CHANGE_MOVE)' \
	  --sites $(METAL_CHANGE_SITES) --out $(METAL_CHANGE_$(1))/$(2)_moved.def
	scripts/expect_failure.sh metal-change-check $(METAL_CHANGE_$(1))/moved_check.log \
	  env METAL_CHANGE_CHECK=1 METAL_CHANGE_LEFS="$(METAL_CHANGE_$(1)_LEFS)" METAL_CHANGE_DEF=$(METAL_CHANGE_$(1))/$(2)_moved.def \
	  METAL_CHANGE_FAULTS=$(METAL_CHANGE_$(1))/start_faults.txt METAL_CHANGE_DRC=$(METAL_CHANGE_$(1))/moved_drc.rpt \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/metal_change.tcl
endef

METAL_CHANGE_INPUTS    = $(call stamp,metal-change,flow/metal_change.tcl scripts/splice_nets.py $(METAL_WIRING_TCL)) $(STDCELL_LEFS)
METAL_CHANGE_QUAD_LEFS = $(STDCELL_LEFS) $(QUAD_LEFS)
METAL_CHANGE_TOP_LEFS  = $(STDCELL_LEFS) $(QUAD_LEFS) $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef

$(METAL_CHANGE_QUAD)/epd_quad_patched.def: $(QUAD_FINAL)/epd_quad.def $(METAL_CHANGE_INPUTS) $(QUAD_LEFS)
	$(call metal_change,QUAD,epd_quad,$<)
$(METAL_CHANGE_QUAD)/epd_quad_moved.def: $(METAL_CHANGE_QUAD)/epd_quad_patched.def
	$(call metal_change_moved,QUAD,epd_quad)

$(METAL_CHANGE_TOP)/esraj_epd_patched.def: $(TOP_FINAL)/esraj_epd.def $(METAL_CHANGE_INPUTS) $(QUAD_LEFS) $(TOP_LEFS) \
                                           $(QUAD_ABSTRACT)/epd_quad.lef
	$(call metal_change,TOP,esraj_epd,$<)
$(METAL_CHANGE_TOP)/esraj_epd_moved.def: $(METAL_CHANGE_TOP)/esraj_epd_patched.def
	$(call metal_change_moved,TOP,esraj_epd)

# FROZEN CHECK
# Each level passes with its change and fails with the moved cell. The runs
# give make's own paths, which are those of the configurations under
# RELEASE=1.3, so that a copy of the build folder is checked as well.
METAL_CHANGE_QUAD_VARS = -D quad=$(QUAD) -D metal=$(METAL_CHANGE_QUAD)
METAL_CHANGE_TOP_VARS  = -D top=$(TOP) -D quad=$(QUAD) -D quad_views=$(QUAD_ABSTRACT) -D metal=$(METAL_CHANGE_TOP)
metal-change: metal-change-quad metal-change-top
	signoff run signoff/epd_quad_13_metal.toml --only frozen $(METAL_CHANGE_QUAD_VARS) \
	  --out $(BUILD)/signoff/epd_quad_13_metal
	scripts/expect_failure.sh metal-change-quad-moved $(BUILD)/signoff/epd_quad_13_metal_moved.log \
	  signoff run signoff/epd_quad_13_metal.toml --only frozen $(METAL_CHANGE_QUAD_VARS) -D variant=moved \
	  --out $(BUILD)/signoff/epd_quad_13_metal_moved
	signoff run signoff/esraj_epd_13_metal.toml --only frozen $(METAL_CHANGE_TOP_VARS) \
	  --out $(BUILD)/signoff/esraj_epd_13_metal
	scripts/expect_failure.sh metal-change-top-moved $(BUILD)/signoff/esraj_epd_13_metal_moved.log \
	  signoff run signoff/esraj_epd_13_metal.toml --only frozen $(METAL_CHANGE_TOP_VARS) -D variant=moved \
	  --out $(BUILD)/signoff/esraj_epd_13_metal_moved

# ONE NET MOVED ASIDE
# The top's change again, made by release 1.3.1's ECO stage, with one net of
# the start beside the cluster made to move aside. The frozen check's count
# of rerouted nets must equal the change's nets and the moved one that the
# stage writes, and must fail a list that leaves the moved net out.
METAL_CHANGE_ASIDE      := $(METAL_CHANGE)/esraj_epd_aside
METAL_CHANGE_ASIDE_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                           $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_slow_1p08V_125C.lib $(QUAD_ABSTRACT)/epd_quad_slow.lib
metal-change-aside: $(METAL_CHANGE_ASIDE)/counted
$(METAL_CHANGE_ASIDE)/esraj_epd_patched.def: private FLOW_THREADS = $(TOP_THREADS)
$(METAL_CHANGE_ASIDE)/esraj_epd_patched.def: $(TOP_FINAL)/esraj_epd.def flow/esraj_epd/rehearsal.edits \
                                             flow/esraj_epd/rehearsal.ways flow/esraj_epd/eco131.held $(METAL_CHANGE_INPUTS) \
                                             $(call stamp,metal-change-aside,flow/metal_eco.tcl flow/eco_ways.tcl \
                                               $(TOOLS_DIR)/metal_eco_route.tcl $(METAL_WIRING_TCL)) $(QUAD_LEFS) $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef
	rm -rf $(METAL_CHANGE_ASIDE) && mkdir -p $(METAL_CHANGE_ASIDE)
	METAL_ECO_WAYS=flow/esraj_epd/rehearsal.ways METAL_ECO_WAY=aside METAL_ECO_HELD=flow/esraj_epd/eco131.held \
	METAL_ECO_LIBS="$(METAL_CHANGE_ASIDE_LIBS)" METAL_ECO_MOVED=$(METAL_CHANGE_ASIDE)/moved.txt \
	METAL_ECO_LEFS="$(METAL_CHANGE_TOP_LEFS)" METAL_ECO_DEF=$(TOP_FINAL)/esraj_epd.def METAL_ECO_EDITS=flow/esraj_epd/rehearsal.edits \
	METAL_ECO_ROUTE_TCL=$(TOOLS_DIR)/metal_eco_route.tcl METAL_ECO_NETS=$(METAL_CHANGE_ASIDE)/nets.txt \
	METAL_ECO_ROUTED_DEF=$(METAL_CHANGE_ASIDE)/routed.def METAL_ECO_FAULTS=$(METAL_CHANGE_ASIDE)/start_faults.txt \
	METAL_ECO_DRC=$(METAL_CHANGE_ASIDE)/start_drc.rpt \
	  $(call layout_script,flow/metal_eco.tcl,$(METAL_CHANGE_ASIDE)/route.log)
	grep -E 'FLW-14(28|43|49|5[0-2])' $(METAL_CHANGE_ASIDE)/route.log
	$(PYTHON) scripts/splice_nets.py splice --original $(TOP_FINAL)/esraj_epd.def --routed $(METAL_CHANGE_ASIDE)/routed.def \
	  --nets $(METAL_CHANGE_ASIDE)/nets.txt --out $@.tmp
	METAL_ECO_CHECK=1 METAL_ECO_LEFS="$(METAL_CHANGE_TOP_LEFS)" METAL_ECO_DEF=$@.tmp \
	METAL_ECO_FAULTS=$(METAL_CHANGE_ASIDE)/start_faults.txt METAL_ECO_DRC=$(METAL_CHANGE_ASIDE)/patched_drc.rpt \
	  $(call layout_script,flow/metal_eco.tcl,$(METAL_CHANGE_ASIDE)/patched_check.log)
	grep 'FLW-1414' $(METAL_CHANGE_ASIDE)/patched_check.log
	mv $@.tmp $@
$(METAL_CHANGE_ASIDE)/counted: $(METAL_CHANGE_ASIDE)/esraj_epd_patched.def scripts/eco_count.py
	signoff run signoff/esraj_epd_13_metal.toml --only frozen -D top=$(TOP) -D quad=$(QUAD) -D quad_views=$(QUAD_ABSTRACT) \
	  -D metal=$(METAL_CHANGE_ASIDE) --out $(BUILD)/signoff/esraj_epd_13_metal_aside
	$(PYTHON) scripts/eco_count.py --report $(BUILD)/signoff/esraj_epd_13_metal_aside/report.json \
	  --nets $(METAL_CHANGE_ASIDE)/nets.txt --moved $(METAL_CHANGE_ASIDE)/moved.txt
	grep -v -x -F -f $(METAL_CHANGE_ASIDE)/moved.txt $(METAL_CHANGE_ASIDE)/nets.txt > $(METAL_CHANGE_ASIDE)/nets_less_moved.txt
	: > $(METAL_CHANGE_ASIDE)/none_moved.txt
	scripts/expect_failure.sh eco-count $(METAL_CHANGE_ASIDE)/count_selftest.log \
	  $(PYTHON) scripts/eco_count.py --report $(BUILD)/signoff/esraj_epd_13_metal_aside/report.json \
	  --nets $(METAL_CHANGE_ASIDE)/nets_less_moved.txt --moved $(METAL_CHANGE_ASIDE)/none_moved.txt
	touch $@
else
metal-change metal-change-quad metal-change-top metal-change-aside:
	@echo "$@ rehearses on release 1.3's routed levels: make RELEASE=1.3 $@"; exit 1
endif
