# RELEASE 1.3.1: THE WIDE DEAD BAND AND THE NEW ID, IN METAL ON RELEASE 1.3
# The patched RTL is release 1.2's with eco/rtl-1.3.1.patch, synthesized as
# the top is. The change itself is the written list of pin moves in
# flow/esraj_epd/eco131.edits, made on a copy of release 1.3's routed top:
# every cell stays, spare cells take the new logic, and only the touched nets
# are routed again, in Via1 to Metal5. The list is not computed: its netlist
# is proved equal to the resynthesized RTL before anything is routed.
ECO131          := $(FLOW_BUILD)/esraj_epd_eco131
ECO131_SRC      := $(PROJECT_ROOT)/build/flow/esraj_epd_eco131/src
ECO131_RESULTS  := $(TOP)/results/ihp-sg13g2/esraj_epd/eco131
ECO131_FINAL    := $(ECO131)/final
ECO131_EDITS    := flow/esraj_epd/eco131.edits
ECO131_START    := $(TOP_FINAL)/esraj_epd.def
ECO131_PATCHES  := eco/rtl.patch eco/rtl-1.2.patch eco/rtl-1.3.1.patch
ECO131_TB       := eco/tb.patch eco/tb-1.2.patch eco/tb-1.3.1.patch
ECO131_TB12     := eco/tb.patch eco/tb-1.2.patch
ECO131_RTL_FILES = $(patsubst rtl/%,$(ECO131_SRC)/rtl/%,rtl/epd_pkg.sv $(filter-out rtl/epd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO131_LEFS      = $(STDCELL_LEFS) $(QUAD_LEFS) $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef

.PHONY: eco131-sources eco131-synth eco131-netlist eco131-proof eco131-route eco131 final-eco131 eco131-plan signoff-eco131

ifeq ($(RELEASE),1.3)

# PATCHED SOURCES
# rtl/ and tb/ with the patches of every release up to 1.3.1, and tb12/, the
# bench of release 1.2, which must still pass but for the ID.
eco131-sources: $(ECO131_SRC)/rtl.applied $(ECO131_SRC)/tb.applied $(ECO131_SRC)/tb12.applied
# $(call eco131_copy,FOLDER,COPY,PATCHES,LEVEL)
define eco131_copy
	rm -rf $(ECO131_SRC)/$(2) && mkdir -p $(ECO131_SRC)
	touch $@
	cp -r $(1) $(ECO131_SRC)/$(2)
	for patch in $(3); do \
	  patch --fuzz=0 --no-backup-if-mismatch -p$(4) -d $(ECO131_SRC)/$(if $(filter 2,$(4)),$(2)) < $$patch || exit 1; \
	done
endef
$(ECO131_SRC)/rtl.applied: $(call patched_stamp,eco131-rtl,$(wildcard rtl/*.sv),$(ECO131_PATCHES))
	$(call eco131_copy,rtl,rtl,$(ECO131_PATCHES),1)
$(ECO131_SRC)/tb.applied: $(call patched_stamp,eco131-tb,$(wildcard tb/*.sv),$(ECO131_TB))
	$(call eco131_copy,tb,tb,$(ECO131_TB),1)
$(ECO131_SRC)/tb12.applied: $(call patched_stamp,eco131-tb12,$(wildcard tb/*.sv),$(ECO131_TB12))
	$(call eco131_copy,tb,tb12,$(ECO131_TB12),2)
$(ECO131_RTL_FILES): $(ECO131_SRC)/rtl.applied
	$(written_after)

# SYNTHESIS OF THE PATCHED RTL
eco131-synth: $(ECO131)/synth/netlist.v
$(ECO131)/synth/netlist.v: $(ECO131_SRC)/rtl.applied $(call stamp,eco131-synth,$(TOP_CONSTRAINTS) tools/synth.tcl tools/tools.mk)
	$(call synthesize,esraj_epd,$(ECO131)/synth,$(abspath $(TOP_SDC)),$(ECO131_RTL_FILES),epd_quad,$(TOP_LIBS),$(TOP_LEFS))

# THE CHANGE AS A NETLIST
# The start's netlist with the edits made, before anything is routed.
ECO131_INPUTS = $(ECO131_START) $(ECO131_EDITS) $(call stamp,eco131-edit,flow/metal_eco.tcl flow/eco_ways.tcl $(TOOLS_DIR)/metal_eco_route.tcl $(METAL_WIRING_TCL)) $(ECO131_LEFS)
eco131-netlist: $(ECO131)/patched/esraj_epd.v
$(ECO131)/patched/esraj_epd.v: $(ECO131_INPUTS)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	METAL_ECO_LEFS="$(ECO131_LEFS)" METAL_ECO_DEF=$(ECO131_START) METAL_ECO_EDITS=$(ECO131_EDITS) METAL_ECO_NETLIST=$@ \
	  $(call layout_script,flow/metal_eco.tcl,$(dir $@)netlist.log)
	grep -E 'FLW-141[02]' $(dir $@)netlist.log

# PROOF OF THE CHANGE
# The edited netlist against the resynthesized RTL, with the spare flops that
# the change uses under the names of the registers they become, scan held off
# and the partitions as boxes. The route waits for this proof.
ECO131_PROOF := $(call build_path,$(FLOW_BUILD))/esraj_epd_eco131/proof
eco131-proof: $(ECO131_PROOF)/proved
$(ECO131_PROOF)/proved: $(ECO131)/patched/esraj_epd.v $(ECO131)/synth/netlist.v $(ECO131_SRC)/rtl.applied $(TOP_LIBS) $(ECO131_EDITS) \
                        $(call stamp,eco131-proof,flow/eco131.mk tools/eco_equivalence.mk scripts/remove_ports.py \
                          scripts/remove_box_pins.py scripts/rename_instances.py)
	$(call eco131_equivalence,$(ECO131_PROOF),$<)
	touch $@
# $(call eco131_equivalence,JOB_DIR,NETLIST[,EDITS])
eco131_equivalence_edits = $(call eco131_equivalence,$(1),$(2),$(3))
define eco131_equivalence
	rm -rf $(1) && mkdir -p $(1)/in $(1)/boxes
	$(call reference,esraj_epd,$(1)/boxes/ref.v,$(ECO131_RTL_FILES),epd_quad,$(TOP_LIBS),scan_out)
	cp $(1)/boxes/ref.v.boxes $(1)/in/ref.v.boxes
	$(PYTHON) scripts/remove_ports.py $(ECO131)/synth/netlist.v $(1)/in/ref.v --port scan_out
	$(PYTHON) scripts/rename_instances.py $(2) $(1)/in/renamed.v --edits $(or $(3),$(ECO131_EDITS))
	$(PYTHON) scripts/remove_ports.py $(1)/in/renamed.v $(1)/in/net.v --port scan_out
	rm $(1)/in/renamed.v
	$(call box_scan_inputs,$(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/net.v)
	$(call top_equivalence,$(1),esraj_epd,vclk mclk,$(ECO_EQUIV_CONSTANTS),$(ECO_EQUIV_LIBS),netlist)
endef

# HELD THIN-PATH NETS
# The slack of every net with wire in a way's window, at each corner and in
# each mode as release 1.3's routed top is extracted, one session each, and
# the list of nets that no way may move. The list is committed, and the one
# made here must equal it.
ECO131_WAYS      := flow/esraj_epd/eco131.ways
ECO131_HELD      := flow/esraj_epd/eco131.held
ECO131_WAY       ?= east-clear
ECO131_FLOOR     := 0.05
ECO131_THIN_HOLD := 0.15
# A thin-hold net may come out this many um shorter, which a pin access that
# the router lands again varies by; each such net's loss over it is listed.
ECO131_SHORT_TOLERANCE := 0.5
ECO131_VIEWS     := slow-func slow-shift fast-func fast-shift
ECO131_LIBS_slow  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_slow_1p08V_125C.lib \
                    $(QUAD_ABSTRACT)/epd_quad_slow.lib
ECO131_LIBS_fast  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_fast_1p32V_m55C.lib \
                    $(QUAD_ABSTRACT)/epd_quad_fast.lib
eco131-held: $(ECO131)/slacks/held.checked
$(ECO131)/slacks/%.txt: $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/esraj_epd.def $(ECO131_WAYS) \
                        $(call stamp,eco131-slacks,flow/eco_slacks.tcl flow/eco_ways.tcl flow/layer_rc.tcl $(wildcard constraints/esraj_epd/*.sdc))
	mkdir -p $(dir $@)
	ECO_SLACK_LIBS="$(ECO131_LIBS_$(firstword $(subst -, ,$*)))" ECO_SLACK_ODB=$(TOP_RESULTS)/6_final.odb \
	ECO_SLACK_SDC=constraints/esraj_epd/$(lastword $(subst -, ,$*)).sdc ECO_SLACK_CORNER=$(firstword $(subst -, ,$*)) \
	ECO_SLACK_SPEF=$(TOP_FINAL)/esraj_epd_$(firstword $(subst -, ,$*)).spef ECO_SLACK_WAYS=$(ECO131_WAYS) ECO_SLACK_OUT=$@ \
	  $(call layout_script,flow/eco_slacks.tcl,$(ECO131)/slacks/$*.log)
$(ECO131)/slacks/held.checked: $(ECO131_VIEWS:%=$(ECO131)/slacks/%.txt) scripts/eco_held.py $(ECO131_HELD)
	cd $(ECO131)/slacks && $(PYTHON) $(abspath scripts/eco_held.py) $(ECO131_VIEWS:%=%.txt) --floor $(ECO131_FLOOR) \
	  --thin-hold $(ECO131_THIN_HOLD) --detour $$(awk '$$1 == "detour" { print $$2 }' $(abspath $(ECO131_WAYS))) \
	  --short-tolerance $(ECO131_SHORT_TOLERANCE) --out held.txt
	diff $(ECO131_HELD) $(ECO131)/slacks/held.txt || { echo "$(ECO131_HELD) is not the list made from release 1.3"; exit 1; }
	touch $@

# CEILINGS
# Nets with wire in each way's window, by why they are held, and the ceiling
# of nets that may move aside, from the start with the change's edits made.
ECO131_WAY_ENV = METAL_ECO_WAYS=$(ECO131_WAYS) METAL_ECO_HELD=$(ECO131_HELD) METAL_ECO_LIBS="$(ECO131_LIBS_slow)"
eco131-ways: $(ECO131_INPUTS) $(ECO131_WAYS) $(ECO131)/slacks/held.checked
	mkdir -p $(ECO131)/ways
	$(ECO131_WAY_ENV) METAL_ECO_PLAN=1 METAL_ECO_LEFS="$(ECO131_LEFS)" METAL_ECO_DEF=$(ECO131_START) \
	METAL_ECO_EDITS=$(ECO131_EDITS) METAL_ECO_FAULTS=$(ECO131)/ways/start_faults.txt METAL_ECO_DRC=$(ECO131)/ways/start_drc.rpt \
	  $(call layout_script,flow/metal_eco.tcl,$(ECO131)/ways/plan.log)
	grep 'FLW-1443' $(ECO131)/ways/plan.log

# ROUTE
# The start's wiring faults are counted first, the touched nets routed with
# the unheld nets of the way's window free to move aside, and the change's
# nets and those that moved spliced into a copy of the start. The patched
# level may have no more faults than the start, the change's nets must be the
# plan's, and the frozen check must later count both kinds.
eco131-route: $(ECO131)/patched/esraj_epd_patched.def
$(ECO131)/patched/esraj_epd_patched.def: private FLOW_THREADS = $(TOP_THREADS)
$(ECO131)/patched/esraj_epd_patched.def: $(ECO131_INPUTS) $(ECO131_WAYS) $(ECO131_HELD) $(ECO131)/slacks/held.checked \
                                         $(call stamp,eco131-way,$(ECO131_WAYS) flow/eco_ways.tcl) \
                                         scripts/splice_nets.py scripts/eco_nets.py $(call stamp,eco131-moved,scripts/eco_moved_timing.py flow/eco_slacks.tcl) \
                                         | $(ECO131_PROOF)/proved
	rm -rf $(ECO131)/route && mkdir -p $(ECO131)/route
	$(ECO131_WAY_ENV) METAL_ECO_WAY=$(ECO131_WAY) METAL_ECO_MOVED=$(ECO131)/route/moved.txt \
	METAL_ECO_LEFS="$(ECO131_LEFS)" METAL_ECO_DEF=$(ECO131_START) METAL_ECO_EDITS=$(ECO131_EDITS) \
	METAL_ECO_ROUTE_TCL=$(TOOLS_DIR)/metal_eco_route.tcl METAL_ECO_BLOCKERS=$(ECO131)/route/blockers.txt \
	METAL_ECO_NETS=$(ECO131)/route/nets.txt METAL_ECO_ROUTED_DEF=$(ECO131)/route/routed.def \
	METAL_ECO_FAULTS=$(ECO131)/route/start_faults.txt METAL_ECO_DRC=$(ECO131)/route/start_drc.rpt \
	  $(call layout_script,flow/metal_eco.tcl,$(ECO131)/route/route.log)
	grep -E 'FLW-14(1[0789]|2[0348]|4[3]|5[0-2]|6[0-4])' $(ECO131)/route/route.log
	grep -q 'The route leaves 0 violations' $(ECO131)/route/route.log || { echo "release 1.3.1's route is not clean"; exit 1; }
	$(PYTHON) scripts/eco_moved_timing.py moves --log $(ECO131)/route/route.log --moved $(ECO131)/route/moved.txt \
	  --out $(ECO131)/route/moves.txt
	for view in $(ECO131_VIEWS); do \
	  corner=$${view%-*}; mode=$${view#*-}; \
	  libs="$(ECO131_LIBS_slow)"; [ $$corner = fast ] && libs="$(ECO131_LIBS_fast)"; \
	  ECO_SLACK_LIBS="$$libs" ECO_SLACK_ODB=$(TOP_RESULTS)/6_final.odb ECO_SLACK_SDC=constraints/esraj_epd/$$mode.sdc \
	  ECO_SLACK_CORNER=$$corner ECO_SLACK_SPEF=$(TOP_FINAL)/esraj_epd_$$corner.spef ECO_SLACK_WAYS=$(ECO131_WAYS) \
	  ECO_SLACK_MOVES=$(ECO131)/route/moves.txt ECO_SLACK_OUT=$(ECO131)/route/moved-$$view.txt \
	    $(call layout_script,flow/eco_slacks.tcl,$(ECO131)/route/moved-$$view.log) || exit 1; \
	done
	$(PYTHON) scripts/eco_moved_timing.py check $(ECO131_VIEWS:%=$(ECO131)/route/moved-%.txt) \
	  --moves $(ECO131)/route/moves.txt --floor $(ECO131_FLOOR) > $(ECO131)/route/moved_timing.txt \
	  || { cat $(ECO131)/route/moved_timing.txt; exit 1; }
	tail -1 $(ECO131)/route/moved_timing.txt
	sed '2s/^\([^ ]*\) \([^ ]*\) \([^ ]*\) [^ ]*/\1 \2 \3 -1.0000/' $(ECO131)/route/moved-slow-func.txt \
	  > $(ECO131)/route/moved_bad.txt
	scripts/expect_failure.sh eco-moved-timing $(ECO131)/route/moved_selftest.log \
	  $(PYTHON) scripts/eco_moved_timing.py check $(ECO131)/route/moved_bad.txt --moves $(ECO131)/route/moves.txt \
	  --floor $(ECO131_FLOOR)
	$(PYTHON) scripts/splice_nets.py splice --original $(ECO131_START) --routed $(ECO131)/route/routed.def \
	  --nets $(ECO131)/route/nets.txt --out $@.tmp
	METAL_ECO_CHECK=1 METAL_ECO_LEFS="$(ECO131_LEFS)" METAL_ECO_DEF=$@.tmp \
	METAL_ECO_FAULTS=$(ECO131)/route/start_faults.txt METAL_ECO_DRC=$(ECO131)/route/patched_drc.rpt \
	  $(call layout_script,flow/metal_eco.tcl,$(ECO131)/route/patched_check.log)
	grep 'FLW-1414' $(ECO131)/route/patched_check.log
	$(PYTHON) scripts/eco_nets.py --edits $(ECO131_EDITS) --start $(ECO131_START) --routed $(ECO131)/route/nets.txt \
	  --moved-aside $(ECO131)/route/moved.txt > $(ECO131)/route/plan.txt || { cat $(ECO131)/route/plan.txt; exit 1; }
	tail -3 $(ECO131)/route/plan.txt
	mv $@.tmp $@

# PLAN
# The nets that the change reroutes, by cluster, from the edits and the start.
eco131-plan: $(ECO131_START) $(ECO131_EDITS) scripts/eco_nets.py signoff/esraj_epd_eco131.toml
	$(PYTHON) scripts/eco_nets.py --edits $(ECO131_EDITS) --start $(ECO131_START) --config signoff/esraj_epd_eco131.toml \
	  --ways $(ECO131_WAYS) --spec doc/plan.rst

# FINAL DATABASE, EXTRACTION AND GDS
# The patched DEF becomes the filled database of the flow variant eco131,
# with release 1.3's constraints, and the flow's final stage extracts it,
# writes its netlist and merges its GDS as release 1.3's.
$(ECO131_RESULTS)/6_1_fill.odb: private FLOW_THREADS = $(TOP_THREADS)
$(ECO131_RESULTS)/6_1_fill.odb: $(ECO131)/patched/esraj_epd_patched.def $(TOP_RESULTS)/6_1_fill.sdc \
                                $(call stamp,eco131-db,flow/metal_eco_db.tcl)
	mkdir -p $(ECO131_RESULTS)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO131_RESULTS)/6_1_fill.sdc
	METAL_ECO_LEFS="$(ECO131_LEFS)" METAL_ECO_DEF=$< METAL_ECO_ODB=$@ \
	  $(call layout_script,flow/metal_eco_db.tcl,$(ECO131)/db.log)
$(ECO131_RESULTS)/6_final.gds: private FLOW_THREADS = $(TOP_THREADS)
$(ECO131_RESULTS)/6_final.gds: $(ECO131_RESULTS)/6_1_fill.odb $(QUAD)/final/epd_quad.gds
	rm -f $(ECO131_RESULTS)/6_final.*
	$(TOP_FLOW) FLOW_VARIANT=eco131 do-6_report do-gds
$(ECO131_RESULTS)/6_final.odb: | $(ECO131_RESULTS)/6_final.gds

# Deliverables, as release 1.3's: DEF first and GDS last; the chains are release 1.3's
ECO131_DELIVERED = $(addprefix $(ECO131_FINAL)/esraj_epd.,v spef chains gds) $(RC_CORNERS:%=$(ECO131_FINAL)/esraj_epd_%.spef)
eco131 final-eco131: $(ECO131_FINAL)/esraj_epd.gds
$(ECO131_FINAL)/esraj_epd.def: $(ECO131_RESULTS)/6_final.gds $(TOP_FINAL)/esraj_epd.chains \
                               $(call stamp,final-netlist,flow/final_netlist.tcl)
	mkdir -p $(ECO131_FINAL)
	cp $(ECO131_RESULTS)/6_final.def $@
	NETLIST_ODB=$(ECO131_RESULTS)/6_final.odb NETLIST_FILE=$(ECO131_FINAL)/esraj_epd.v \
	  $(call layout_script,flow/final_netlist.tcl,$(ECO131_FINAL)/netlist.log)
	cp $(ECO131_RESULTS)/6_final.spef $(ECO131_FINAL)/esraj_epd.spef
	$(foreach corner,$(RC_CORNERS),$(call corner_spef,$(ECO131_RESULTS)/6_final.spef,$(corner),$(ECO131_FINAL)/esraj_epd_$(corner).spef) && ) true
	cp $(TOP_FINAL)/esraj_epd.chains $(ECO131_FINAL)/esraj_epd.chains
	cp $< $(ECO131_FINAL)/esraj_epd.gds
$(ECO131_DELIVERED): $(ECO131_FINAL)/esraj_epd.def
	$(written_after)

# PICTURES OF THE CHANGE
# The whole top and the area of the change, as for the earlier ECOs: the
# change's nets in orange and the start's nets moved aside in blue.
.PHONY: image-eco131
image-eco131: $(ECO131_FINAL)/esraj_epd_eco131.png
$(ECO131_FINAL)/esraj_epd_eco131.png: $(ECO131_FINAL)/esraj_epd.def $(ECO131_START) $(QUAD_ABSTRACT)/epd_quad.lef \
                                      $(call stamp,image-eco131,flow/eco_picture.py)
	$(PYTHON) flow/eco_picture.py --start $(ECO131_START) --final $(ECO131_FINAL)/esraj_epd.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef \
	  --output $@ --zoom-output $(ECO131_FINAL)/esraj_epd_eco131_zoom.png

# MASKS THAT THE CHANGE REMAKES
# Every layer of the delivered GDS against release 1.3's, by an XOR where the
# two differ. The self-test plants one box on Metal3 in a copy of release
# 1.3's GDS, and the list must then name Metal3 alone.
eco131-masks: $(ECO131)/masks.txt
$(ECO131)/masks.txt: $(ECO131_FINAL)/esraj_epd.gds $(TOP_FINAL)/esraj_epd.gds scripts/mask_changes.py
	$(LAYOUT_PYTHON) scripts/mask_changes.py compare --reference $(TOP_FINAL)/esraj_epd.gds --layout $< --out $@.tmp \
	  > $(ECO131)/masks.log
	grep '^# masks' $@.tmp
	mv $@.tmp $@
selftest-eco131-masks: $(TOP_FINAL)/esraj_epd.gds scripts/mask_changes.py
	rm -rf $(SELFTEST)/eco131/masks && mkdir -p $(SELFTEST)/eco131/masks
	$(LAYOUT_PYTHON) scripts/mask_changes.py plant --gds $< --layer 30/0 --out $(SELFTEST)/eco131/masks/planted.gds
	$(LAYOUT_PYTHON) scripts/mask_changes.py compare --reference $< --layout $(SELFTEST)/eco131/masks/planted.gds \
	  --out $(SELFTEST)/eco131/masks/masks.txt > $(SELFTEST)/eco131/masks/masks.log
	@grep -qx 'MASKS Metal3' $(SELFTEST)/eco131/masks/masks.log && \
	  echo "SELFTEST eco131-masks: PASS: the planted box on Metal3 gives the list Metal3 alone" || \
	  { echo "SELFTEST eco131-masks: FAIL: the planted box on Metal3 gave $$(grep '^MASKS' $(SELFTEST)/eco131/masks/masks.log)"; exit 1; }

# SPARE CHECK AFTER THE CHANGE
# The routed check of release 1.3 on the patched top: the used spares' moved
# inputs on the nets of the edits and off their ties, every other spare as
# release 1.3 left it, and the table of used and free spares by cluster.
eco131-spares: $(ECO131)/spares/esraj_epd.spares
$(ECO131)/spares/esraj_epd.spares: $(ECO131_FINAL)/esraj_epd.def $(ECO131_EDITS) $(SPARE_TOP_INPUTS)
	mkdir -p $(dir $@)
	$(call spares_top,routed,$<) --used $(ECO131_EDITS) --table $@
selftest-eco131-spares: $(ECO131_FINAL)/esraj_epd.def $(ECO131_EDITS) $(SPARE_TOP_INPUTS) $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/eco131/spares && mkdir -p $(SELFTEST)/eco131/spares
	$(EXPECT_FAILURE) eco131-spares-start $(SELFTEST)/eco131/spares/start.log \
	  $(call spares_top,routed,$(ECO131_START)) --used $(ECO131_EDITS)
	@grep -q 'which the change uses, is still on the tie net' $(SELFTEST)/eco131/spares/start.log || \
	  { echo "SELFTEST eco131-spares: FAIL: release 1.3's top failed for another reason"; exit 1; }
	awk '$$3 == "spare_aclk_00_sdfrbpq_1_0" { print $$1, $$2 + 1; print $$1, $$2 + 2 }' $(TOP)/scan/esraj_epd.chains \
	  > $(SELFTEST)/eco131/spares/swap.txt
	awk 'NR == FNR { order[++n] = $$1 " " $$2; next } FNR == 1 { while ((getline line < FILENAME) > 0) { \
	       split(line, f, " "); if (f[1] " " f[2] == order[1]) first = f[3]; if (f[1] " " f[2] == order[2]) second = f[3] } } \
	     ($$1 " " $$2) == order[1] { $$3 = second } ($$1 " " $$2) == order[2] { $$3 = first } { print }' \
	  $(SELFTEST)/eco131/spares/swap.txt $(TOP)/scan/esraj_epd.chains > $(SELFTEST)/eco131/spares/swapped.chains
	$(call changed,$(TOP)/scan/esraj_epd.chains,$(SELFTEST)/eco131/spares/swapped.chains)
	$(EXPECT_FAILURE) eco131-spares-chain $(SELFTEST)/eco131/spares/chain.log \
	  $(subst --chains $(TOP)/scan/esraj_epd.chains,--chains $(SELFTEST)/eco131/spares/swapped.chains,$(call spares_top,routed,$(ECO131_FINAL)/esraj_epd.def)) \
	  --used $(ECO131_EDITS)
	@grep -q 'spare_aclk_00_sdfrbpq_1_0/Q, which the change uses, reaches' $(SELFTEST)/eco131/spares/chain.log || \
	  { echo "SELFTEST eco131-spares-chain: FAIL: the planted chain failed for another reason"; exit 1; }

# THE ROUTE'S NETS AGAINST THE PLAN: one net more in the route's list
selftest-eco131-nets: $(ECO131)/patched/esraj_epd_patched.def scripts/eco_nets.py $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/eco131/nets && mkdir -p $(SELFTEST)/eco131/nets
	{ cat $(ECO131)/route/nets.txt; echo net3055_neighbour; } > $(SELFTEST)/eco131/nets/nets.txt
	$(EXPECT_FAILURE) eco131-nets $(SELFTEST)/eco131/nets/check.log \
	  $(PYTHON) scripts/eco_nets.py --edits $(ECO131_EDITS) --start $(ECO131_START) --routed $(SELFTEST)/eco131/nets/nets.txt

# PROOF OF THE CHANGE: read data bit 1 takes ERR_LIMIT's read decode in place of the ID's
ECO131_PLANTED_PROOF := $(call build_path,$(SELFTEST))/eco131/proof
selftest-eco131-proof: $(ECO131_INPUTS) $(ECO131)/synth/netlist.v $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/eco131/proof_edit && mkdir -p $(SELFTEST)/eco131/proof_edit
	sed 's/^pin spare_aclk_03_nor2_1_0 B _00828_$$/pin spare_aclk_03_nor2_1_0 B _00792_/' $(ECO131_EDITS) \
	  > $(SELFTEST)/eco131/proof_edit/eco131.edits
	$(call changed,$(ECO131_EDITS),$(SELFTEST)/eco131/proof_edit/eco131.edits)
	METAL_ECO_LEFS="$(ECO131_LEFS)" METAL_ECO_DEF=$(ECO131_START) METAL_ECO_EDITS=$(SELFTEST)/eco131/proof_edit/eco131.edits \
	METAL_ECO_NETLIST=$(SELFTEST)/eco131/proof_edit/esraj_epd.v \
	  $(call layout_script,flow/metal_eco.tcl,$(SELFTEST)/eco131/proof_edit/netlist.log)
	$(EXPECT_FAILURE) eco131-proof $(SELFTEST)/eco131/proof_edit/check.log \
	  $(MAKE) -s --no-print-directory RELEASE=1.3 selftest-eco131-proof-run
	@grep -qF '$(EQUIV_REFUTED)' $(SELFTEST)/eco131/proof_edit/check.log || \
	  { echo "SELFTEST eco131-proof: FAIL: the proof failed without finding a difference"; exit 1; }
selftest-eco131-proof-run:
	$(call eco131_equivalence_edits,$(ECO131_PLANTED_PROOF),$(SELFTEST)/eco131/proof_edit/esraj_epd.v,$(SELFTEST)/eco131/proof_edit/eco131.edits)

selftest-eco131: selftest-eco131-masks selftest-eco131-spares selftest-eco131-nets selftest-eco131-proof

# PROJECT CHECKS ON THE PATCHED TOP
# Release 1.3's checks with the patched top's netlist, parasitics and DEF in
# place of release 1.3's, and the patched RTL, in a make of their own.
ECO131_CHECKS_DIR = $(BUILD)/checks/eco131
ECO131_FINAL_CHECKS = CHECKS=$(ECO131_CHECKS_DIR) CHECK_CLOCK_TREE=1 CHECK_RTL_FILES="$(ECO131_RTL_FILES)" \
                      CHECK_QUAD_NETLIST=$(QUAD_FINAL)/epd_quad.v CHECK_QUAD_SPEF=$(QUAD_FINAL)/epd_quad_%corner%.spef \
                      CHECK_QUAD_DEF=$(QUAD_FINAL)/epd_quad.def CHECK_TOP_NETLIST=$(ECO131_FINAL)/esraj_epd.v \
                      CHECK_TOP_SPEF=$(ECO131_FINAL)/esraj_epd_%corner%.spef CHECK_TOP_DEF=$(ECO131_FINAL)/esraj_epd.def
ECO131_CHECK_NAMES = flat-timing clock-report hold-buffers reset-x-top reset-x-netlist scan-shift
.PHONY: checks-eco131 eco131-power-bench eco131-antenna-strict eco131-liberty-check eco131-equivalence \
        eco131-hold-analysis eco131-bench-1.2 selftest-eco131 selftest-eco131-masks selftest-eco131-spares \
        selftest-eco131-nets selftest-eco131-proof selftest-eco131-proof-run eco131-masks eco131-spares
checks-eco131: $(ECO131_DELIVERED) $(ECO131_SRC)/rtl.applied
	status=0; failed=""; \
	for check in $(ECO131_CHECK_NAMES) eco131-power-bench eco131-antenna-strict eco131-liberty-check \
	             eco131-equivalence eco131-spares eco131-masks eco131-hold-analysis; do \
	  start=$$(date +%s); \
	  case $$check in eco131-*) $(RUN_MAKE) --no-print-directory RELEASE=1.3 $$check ;; \
	                  *) $(RUN_MAKE) --no-print-directory RELEASE=1.3 $(ECO131_FINAL_CHECKS) $$check ;; esac \
	    || { status=1; failed="$$failed $$check"; }; \
	  echo "checks-eco131: $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$status -ne 0 ]; then echo "checks-eco131: FAIL:$$failed"; else echo "checks-eco131: PASS"; fi; exit $$status

eco131-power-bench: $(ECO131_SRC)/rtl.applied $(ECO131_SRC)/tb.applied designs/esraj_epd_eco131.json \
                    tb/epd_power_check.sv scripts/power_bench.py
	$(PYTHON) scripts/power_bench.py --design designs/esraj_epd_eco131.json --simulator $(BENCH_SIM) \
	  --models $(TOP_MODELS) --checks tb/epd_power_check.sv --out $(ECO131_CHECKS_DIR)/power_bench

eco131-antenna-strict: $(ECO131_FINAL)/esraj_epd.gds $(ANTENNA_INPUTS)
	$(antenna_strict) --gds $< --top esraj_epd --label esraj_epd_eco131 --work $(ECO131_CHECKS_DIR)/antenna_strict/esraj_epd

# Timing models of the patched top, written as the hand-off writes them, against its own timing
ECO131_MODELS = $(ECO131_CHECKS_DIR)/models
$(ECO131_MODELS)/model_sdc/func.sdc: $(TOP_CONSTRAINTS) flow/handoff_sdc.py
	$(eco_model_sdc)
$(ECO131_MODELS)/views/esraj_epd_slow.lib: $(ECO131_FINAL)/esraj_epd.def $(ECO131_RESULTS)/6_final.odb \
                                           $(LIBERTY_CORNERS:%=$(ECO131_FINAL)/esraj_epd_%.spef) $(QUAD_VIEWS) \
                                           $(ECO131_MODELS)/model_sdc/func.sdc flow/handoff_views.tcl
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(foreach corner,$(LIBERTY_CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(call top_corner_libs,$(corner))" VIEW_ODB=$(ECO131_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(ECO131_FINAL)/esraj_epd_$(corner).spef VIEW_SDC=$(ECO131_MODELS)/model_sdc/func.sdc \
	  VIEW_NAME=esraj_epd VIEW_DIR=$(dir $@) $(call layout_script,flow/handoff_views.tcl,$(dir $@)$(corner).log);)
$(ECO131_MODELS)/views/esraj_epd_fast.lib: $(ECO131_MODELS)/views/esraj_epd_slow.lib
	$(written_after)
$(ECO131_MODELS)/lib/%.lib: $(ECO131_MODELS)/views/%.lib
	mkdir -p $(dir $@)
	$(call unstamp,$<,$@)
$(ECO131_CHECKS_DIR)/liberty/%.txt: $(ECO131_FINAL)/esraj_epd.v $(ECO131_FINAL)/esraj_epd_%.spef \
                                    $(QUAD_ABSTRACT)/epd_quad_%.lib $(TOP_CONSTRAINTS) scripts/liberty_check.tcl
	mkdir -p $(dir $@)
	CHECK_CORNER=$* CHECK_LIBS="$(call top_corner_libs,$*)" CHECK_TOP=esraj_epd CHECK_NETLIST=$< \
	CHECK_SPEF=$(ECO131_FINAL)/esraj_epd_$*.spef CHECK_SDC=constraints/esraj_epd/func.sdc CHECK_REPORT=$@.tmp \
	  $(call layout_script,scripts/liberty_check.tcl,$(dir $@)$*.log)
	mv $@.tmp $@
eco131-liberty-check: $(LIBERTY_CORNERS:%=$(ECO131_CHECKS_DIR)/liberty/%.txt) \
                      $(LIBERTY_CORNERS:%=$(ECO131_MODELS)/lib/esraj_epd_%.lib) scripts/liberty_check.py
	status=0; for corner in $(LIBERTY_CORNERS); do \
	  $(liberty_compare) --session $(ECO131_CHECKS_DIR)/liberty/$$corner.txt \
	    --model $(ECO131_MODELS)/lib/esraj_epd_$$corner.lib || status=1; \
	done; exit $$status

# The delivered netlist against the resynthesized RTL, with the used spare
# flops under their registers' names
ECO131_FINAL_PROOF := $(call build_path,$(BUILD))/checks/eco131/equivalence
eco131-equivalence: $(ECO131_FINAL)/esraj_epd.v $(ECO131)/synth/netlist.v $(ECO131_SRC)/rtl.applied $(ECO131_EDITS)
	$(call eco131_equivalence,$(ECO131_FINAL_PROOF),$<)

# Hold by exposure, with sign-off's run of the patched top in place of release 1.3's top
ECO131_HOLD_BUILD = $(ECO131_CHECKS_DIR)/hold_build
eco131-hold-analysis: $(SIGNOFF_OUT)/esraj_epd_eco131/layout/final.odb $(HOLD_INPUTS)
	rm -rf $(ECO131_HOLD_BUILD) && mkdir -p $(ECO131_HOLD_BUILD)/flow $(ECO131_HOLD_BUILD)/signoff
	ln -s $(TOP) $(ECO131_HOLD_BUILD)/flow/esraj_epd
	ln -s $(QUAD) $(ECO131_HOLD_BUILD)/flow/epd_quad
	ln -s $(abspath $(SIGNOFF_OUT)/epd_quad_13) $(ECO131_HOLD_BUILD)/signoff/epd_quad_13
	ln -s $(abspath $(SIGNOFF_OUT)/esraj_epd_eco131) $(ECO131_HOLD_BUILD)/signoff/esraj_epd_13
	$(MAKE) --no-print-directory RELEASE=1.3 hold-analysis-run HOLD_BUILD=$(ECO131_HOLD_BUILD) \
	  HOLD_BUILD_ROOT=$(PROJECT_ROOT)/build HOLD_OUT=$(ECO131_CHECKS_DIR)/hold_analysis

# RELEASE 1.2'S BENCH ON RELEASE 1.3.1
eco131-bench-1.2: $(ECO131_FINAL)/esraj_epd.v $(ECO131_SRC)/rtl.applied $(ECO131_SRC)/tb12.applied \
                  designs/esraj_epd_eco131_bench12.json
	signoff run signoff/esraj_epd_eco131.toml -D variant=-bench12 -D bench_design=designs/esraj_epd_eco131_bench12.json \
	  --only bench,gatesim --out $(SIGNOFF_OUT)/esraj_epd_eco131_bench12 -j 4

# TIMING OF THE CHANGE
# The worst setup and hold slack through each net of the change, each moved
# net and each held thin-path net, and the ten worst endpoints, on release 1.3
# and on release 1.3.1, at both corners and in both modes, with the moved nets'
# estimates from the route beside them.
.PHONY: eco131-timing
eco131-timing: $(ECO131)/timing/table.rst
$(ECO131)/timing/nets.txt: $(ECO131)/patched/esraj_epd_patched.def $(ECO131_HELD)
	mkdir -p $(dir $@)
	{ grep -v -x -F -f $(ECO131)/route/moved.txt $(ECO131)/route/nets.txt | sed 's/^/touched /'; \
	  sed -e '$$a\' $(ECO131)/route/moved.txt | sed 's/^/moved /'; \
	  awk '$$1 == "held" { print "held", $$2 }' $(ECO131_HELD); } | grep -v '^[a-z]* *$$' > $@
ECO131_TIMING_ODB_start  = $(TOP_RESULTS)/6_final.odb
ECO131_TIMING_ODB_change = $(ECO131_RESULTS)/6_final.odb
$(ECO131)/timing/%.txt: $(ECO131)/timing/nets.txt $(ECO131_FINAL)/esraj_epd.def $(TOP_FINAL)/esraj_epd.def \
                        $(call stamp,eco131-timing,flow/eco_timing.tcl $(wildcard constraints/esraj_epd/*.sdc))
	level=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); mode=$(word 3,$(subst -, ,$*)); \
	case $$level in start) odb=$(ECO131_TIMING_ODB_start); spef=$(TOP_FINAL)/esraj_epd_$$corner.spef ;; \
	                change) odb=$(ECO131_TIMING_ODB_change); spef=$(ECO131_FINAL)/esraj_epd_$$corner.spef ;; esac; \
	libs="$(ECO131_LIBS_slow)"; [ $$corner = fast ] && libs="$(ECO131_LIBS_fast)"; \
	ECO_TIMING_LIBS="$$libs" ECO_TIMING_ODB=$$odb ECO_TIMING_SDC=constraints/esraj_epd/$$mode.sdc ECO_TIMING_CORNER=$$corner \
	ECO_TIMING_SPEF=$$spef ECO_TIMING_LEVEL=$$level ECO_TIMING_NETS=$< ECO_TIMING_OUT=$@.tmp \
	  $(call layout_script,flow/eco_timing.tcl,$(ECO131)/timing/$*.log)
	mv $@.tmp $@
$(ECO131)/timing/table.rst: $(foreach level,start change,$(ECO131_VIEWS:%=$(ECO131)/timing/$(level)-%.txt)) \
                            scripts/eco_timing_table.py
	$(PYTHON) scripts/eco_timing_table.py --before $(ECO131_VIEWS:%=$(ECO131)/timing/start-%.txt) \
	  --after $(ECO131_VIEWS:%=$(ECO131)/timing/change-%.txt) --estimates $(ECO131_VIEWS:%=$(ECO131)/route/moved-%.txt) \
	  --out $@

# SIGN-OFF OF RELEASE 1.3.1
# The patched top to GDS, its sign-off run with release 1.3's partition, the
# timing of the change, release 1.2's bench on it, and every check above with
# its self-tests.
signoff-eco131:
	$(MAKE) RELEASE=1.3 eco131 eco131-sources
	status=0; \
	$(RUN_MAKE) RELEASE=1.3 eco131-plan || status=1; \
	$(SIGNOFF_WHOLE) signoff/esraj_epd_eco131.toml --out $(SIGNOFF_OUT)/esraj_epd_eco131 -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/eco_count.py --report $(SIGNOFF_OUT)/esraj_epd_eco131/report.json --nets $(ECO131)/route/nets.txt \
	  --moved $(ECO131)/route/moved.txt || status=1; \
	$(RUN_MAKE) RELEASE=1.3 eco131-timing || status=1; \
	$(RUN_MAKE) -k RELEASE=1.3 eco131-bench-1.2 || status=1; \
	$(RUN_MAKE) -k RELEASE=1.3 checks-eco131 selftest-eco131 || status=1; \
	exit $$status

# HAND-OFF OF RELEASE 1.3.1
# Release 1.3's views rules on the patched top, with the spare table after the
# change and the list of masks that it remakes.
.PHONY: handoff-eco131
handoff-eco131: $(ECO131_DELIVERED) $(ECO131)/masks.txt
	+$(MAKE) RELEASE=1.3 handoff-views HANDOFF=$(HANDOFF) HANDOFF_WORK=$(ECO131)/handoff \
	  HANDOFF_TOP_RESULTS=$(ECO131_RESULTS) HANDOFF_TOP_FINAL=$(ECO131_FINAL) \
	  HANDOFF_TOP_DEF=$(ECO131_FINAL)/esraj_epd.def HANDOFF_SPARES_USED=$(abspath $(ECO131_EDITS)) \
	  HANDOFF_CHANGE_MD=flow/handoff_eco131.md
	cp $(ECO131)/masks.txt $(HANDOFF)/masks.txt

else
eco131-sources eco131-synth eco131-netlist eco131-proof eco131-route eco131 final-eco131 eco131-plan signoff-eco131 \
handoff-eco131:
	@echo "$@ is made on release 1.3's routed top: make RELEASE=1.3 $@"; exit 1
endif
