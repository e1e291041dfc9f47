# RELEASE 1.1: THE CAPTURE ERROR LIMIT AS AN ECO ON THE ROUTED TOP
# The RTL and bench of release 1.0 stay as they are in rtl/ and tb/. The
# change is a pair of patches in eco/, applied to copies under the build
# folder; the patched RTL is synthesized as the top was, and the ECO stage
# brings the changed registers' cones into the routed release 1.0 top.
ECO            := $(FLOW_BUILD)/esraj_epd_eco
ECO_SRC        := $(ECO)/src
ECO_RTL_FILES   = $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TB_FILES    = $(ECO_SRC)/tb/epd_tb_pkg.sv $(ECO_SRC)/tb/esraj_epd_tb.sv

.PHONY: eco-sources eco-synth

# PATCHED SOURCES
# rtl/ and tb/ are copied and their patches applied; a patch that does not
# apply exactly (no fuzz) stops make, and the mark, written first so that the
# copies are newer than it, is removed. The layout follows the RTL alone.
eco-sources: $(ECO_SRC)/rtl.applied $(ECO_SRC)/tb.applied
$(ECO_SRC)/rtl.applied: $(call stamp,eco-rtl,$(RTL_FILES) eco/rtl.patch)
	rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC)
	touch $@
	cp -r $(RTL_DIR) $(ECO_SRC)/rtl
	patch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC) < eco/rtl.patch
$(ECO_SRC)/tb.applied: $(call stamp,eco-tb,$(wildcard tb/*.sv) $(wildcard eco/tb.patch))
	rm -rf $(ECO_SRC)/tb && mkdir -p $(ECO_SRC)
	touch $@
	cp -r tb $(ECO_SRC)/tb
	$(if $(wildcard eco/tb.patch),patch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC) < eco/tb.patch)
$(ECO_RTL_FILES): $(ECO_SRC)/rtl.applied
	$(written_after)
$(ECO_TB_FILES): $(ECO_SRC)/tb.applied
	$(written_after)

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the top of release 1.0.
eco-synth: $(ECO)/synth/netlist.v
$(ECO)/synth/netlist.v: $(ECO_SRC)/rtl.applied $(call stamp,eco-synth,$(TOP_CONSTRAINTS) tools/synth.tcl tools/tools.mk)
	$(call synthesize,esraj_epd,$(ECO)/synth,$(abspath $(TOP_SDC)),$(ECO_RTL_FILES),epd_quad,$(TOP_LIBS),$(TOP_LEFS))
	$(PYTHON) scripts/cell_counts.py --netlist $@ --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) \
	  --blocks epd_quad --output $(ECO)/synth/counts.txt

# FUNCTIONAL PATCH
# The registers whose next state changes, those that the change adds, and the
# cells of their new fan-in cones, from both synthesized netlists.
ECO_LIBERTY     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS) $(QUAD_ABSTRACT)/epd_quad_slow.lib
$(ECO)/patch/patch.tcl: $(ECO)/synth/netlist.v $(TOP)/synth/netlist.v $(QUAD_ABSTRACT)/epd_quad_slow.lib $(TOP_FINAL)/esraj_epd.def \
                        $(call stamp,eco-patch,flow/eco_cones.py scripts/netlist.py)
	mkdir -p $(dir $@)
	$(PYTHON) flow/eco_cones.py --old $(TOP)/synth/netlist.v --new $(ECO)/synth/netlist.v \
	  --old-registers $(TOP)/synth/registers.tsv --new-registers $(ECO)/synth/registers.tsv \
	  --liberty $(ECO_LIBERTY) --macros $(RECORD_MEMORY) epd_quad --start-def $(TOP_FINAL)/esraj_epd.def \
	  --output $@ --summary $(ECO)/patch/summary.txt

# ECO STAGE
# From the routed top of release 1.0 to a filled database of the flow variant
# eco, whose final stage then extracts, writes the netlist and DEF, and
# merges the GDS as the release's did.
ECO_RESULTS    := $(TOP)/results/ihp-sg13g2/esraj_epd/eco
ECO_FINAL      := $(ECO)/final
ECO_HOLD_MARGIN = 0.06
eco-route: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: private FLOW_THREADS = $(TOP_THREADS)
$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(ECO)/patch/patch.tcl $(TOP)/scan/esraj_epd.chains \
                             $(call stamp,eco-route,flow/eco.mk flow/eco_top.tcl flow/flop_limits.tcl $(TOOLS_DIR)/eco_repair.tcl $(TOOLS_DIR)/eco.mk flow/layer_rc.tcl \
                               flow/fastroute.tcl $(TOP_CONSTRAINTS) $(RC_RULES_INPUTS))
	mkdir -p $(ECO_RESULTS) $(ECO)/scan
	$(write_rc_rules)
	ECO_SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP)/views/$(RECORD_MEMORY)_slow_1p08V_125C.lib \
	  $(QUAD_ABSTRACT)/epd_quad_slow.lib" \
	ECO_FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP)/views/$(RECORD_MEMORY)_fast_1p32V_m55C.lib \
	  $(QUAD_ABSTRACT)/epd_quad_fast.lib" \
	ECO_START_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_PATCH=$(ECO)/patch/patch.tcl \
	ECO_CHAINS_IN=$(TOP)/scan/esraj_epd.chains ECO_CHAINS_OUT=$(ECO)/scan/esraj_epd.chains \
	ECO_ODB=$@ ECO_SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc ECO_SPEF=$(ECO)/eco_route.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PLACE_DENSITY=0.25 \
	ECO_ADJUST_METAL2=0.3 ECO_ADJUST_METAL3=0.3 ECO_CONGESTION_ITERATIONS=0 ECO_REMOVED=$(ECO)/removed.txt \
	ROUTED_RC_RULES=$(RC_RULES_MAX) SLEW_MARGIN=10 CAP_MARGIN=10 MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  $(call layout_script,flow/eco_top.tcl,$(ECO)/eco_route.log)

# FINAL DATABASE, EXTRACTION AND GDS OF THE ECO'D TOP
$(ECO_RESULTS)/6_final.gds: private FLOW_THREADS = $(TOP_THREADS)
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(QUAD)/final/epd_quad.gds
	rm -f $(ECO_RESULTS)/6_final.*
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# Deliverables, as the release's: DEF first and GDS last
ECO_DELIVERED  = $(addprefix $(ECO_FINAL)/esraj_epd.,v spef chains gds) $(RC_CORNERS:%=$(ECO_FINAL)/esraj_epd_%.spef)
.PHONY: eco final-eco image-eco
eco final-eco: $(ECO_FINAL)/esraj_epd.gds
$(ECO_FINAL)/esraj_epd.def: $(ECO_RESULTS)/6_final.gds $(QUAD)/final/epd_quad.chains \
                            $(call stamp,final-netlist,flow/final_netlist.tcl)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $@
	NETLIST_ODB=$(ECO_RESULTS)/6_final.odb NETLIST_FILE=$(ECO_FINAL)/esraj_epd.v \
	  $(call layout_script,flow/final_netlist.tcl,$(ECO_FINAL)/netlist.log)
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/esraj_epd.spef
	$(foreach corner,$(RC_CORNERS),$(call corner_spef,$(ECO_RESULTS)/6_final.spef,$(corner),$(ECO_FINAL)/esraj_epd_$(corner).spef) && ) true
	awk 'FNR == NR { flops[$$1, ++length_of[$$1]] = $$3; next } \
	     $$4 == "partition" { if (!length_of[$$5]) exit 1; \
	                          for (i = 1; i <= length_of[$$5]; i++) print $$1, ++at[$$1], $$3 "/" flops[$$5, i], "partition"; \
	                          next } \
	     { print $$1, ++at[$$1], $$3, $$4 }' $(QUAD)/final/epd_quad.chains $(ECO)/scan/esraj_epd.chains \
	  > $(ECO_FINAL)/esraj_epd.chains
	cp $< $(ECO_FINAL)/esraj_epd.gds
$(ECO_DELIVERED): $(ECO_FINAL)/esraj_epd.def
	$(written_after)
$(ECO)/scan/esraj_epd.chains: $(ECO_RESULTS)/6_1_fill.odb
	$(written_after)

# REMOVED CELLS FOR SIGN-OFF
# The cells of the old cones that the stage removed are the only changes that
# the ECO's frozen placement allows. Their list is committed; make eco-frozen
# writes it again from the stage's own list, and eco-frozen-check fails when
# the committed one differs from what the stage removed.
ECO_FROZEN_LIST = signoff/esraj_epd_eco.removed.toml
$(ECO)/removed.txt: $(ECO_RESULTS)/6_1_fill.odb
	$(written_after)
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO)/removed.txt flow/eco_frozen.py
	$(PYTHON) flow/eco_frozen.py $< --output $(ECO_FROZEN_LIST)
eco-frozen-check: $(ECO)/removed.txt flow/eco_frozen.py
	$(PYTHON) flow/eco_frozen.py $< --output $(ECO)/removed.toml
	cmp $(ECO)/removed.toml $(ECO_FROZEN_LIST)

# PICTURES OF THE ECO
# The whole top and the area of the change: new cells in red, new nets in
# orange and the start's nets that the router moved in blue, over release
# 1.0's cells and blocks.
image-eco: $(ECO_FINAL)/esraj_epd_eco.png
$(ECO_FINAL)/esraj_epd_eco.png: $(ECO_FINAL)/esraj_epd.def $(TOP_FINAL)/esraj_epd.def $(QUAD_ABSTRACT)/epd_quad.lef \
                                $(call stamp,image-eco,flow/eco_picture.py)
	$(PYTHON) flow/eco_picture.py --start $(TOP_FINAL)/esraj_epd.def --final $(ECO_FINAL)/esraj_epd.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef \
	  --output $@ --zoom-output $(ECO_FINAL)/esraj_epd_eco_zoom.png
$(ECO_FINAL)/esraj_epd_eco_zoom.png: $(ECO_FINAL)/esraj_epd_eco.png
	$(written_after)

# RELEASE 1.0'S BENCH ON THE ECO
# Every run of the unpatched bench, which never writes ERR_LIMIT, must pass on
# the patched RTL, its synthesized netlist and the ECO'd top's netlist.
.PHONY: eco-bench-1.0
eco-bench-1.0: $(ECO_FINAL)/esraj_epd.v $(ECO_SRC)/rtl.applied designs/esraj_epd_eco_bench10.json
	signoff run signoff/esraj_epd_eco.toml -D variant=-bench10 -D bench_design=designs/esraj_epd_eco_bench10.json \
	  --only bench,gatesim \
	  --out $(SIGNOFF_OUT)/esraj_epd_eco_bench10 -j 4
