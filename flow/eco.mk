# FUNCTIONAL ECOS ON THE ROUTED TOP
# The RTL and bench of release 1.0 stay as they are in rtl/ and tb/. A later
# release is a list of patches in eco/, applied in order to copies under its
# build folder; the patched RTL is synthesized as the top was, and the ECO
# stage brings the changed registers' cones into the routed top of the
# release before it. Every release is one instance of the stage below, set by
# the variables that start with its prefix (ECO, ECO12).
ECO_LIBERTY     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS) $(QUAD_ABSTRACT)/epd_quad_slow.lib
ECO_SLOW_LIBS   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP)/views/$(RECORD_MEMORY)_slow_1p08V_125C.lib \
                  $(QUAD_ABSTRACT)/epd_quad_slow.lib
ECO_FAST_LIBS   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP)/views/$(RECORD_MEMORY)_fast_1p32V_m55C.lib \
                  $(QUAD_ABSTRACT)/epd_quad_fast.lib

# RELEASE 1.1: THE CAPTURE ERROR LIMIT, ON RELEASE 1.0
# NAME is the stage, its flow variant and the first word of its targets and
# new cells. Patches apply in order, tb/'s only where they exist. OLD_SYNTH is
# the release before, to find what changed, and START_NETLIST, where set, the
# netlist in which the nets to reuse are looked for.
ECO_NAME          := eco
ECO               := $(FLOW_BUILD)/esraj_epd_eco
ECO_RTL_PATCHES   := eco/rtl.patch
ECO_TB_PATCHES    := eco/tb.patch
ECO_OLD_SYNTH     := $(TOP)/synth
ECO_START_ODB     := $(TOP_RESULTS)/6_final.odb
ECO_START_SDC     := $(TOP_RESULTS)/6_final.sdc
ECO_START_CHAINS  := $(TOP)/scan/esraj_epd.chains
ECO_START_DEF     := $(TOP_FINAL)/esraj_epd.def
ECO_START_NETLIST :=
ECO_PATCH_OPTIONS :=
ECO_HOLD_MARGIN    = 0.06
ECO_SETTINGS       = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PLACE_DENSITY=0.25 ECO_ADJUST_METAL2=0.3 ECO_ADJUST_METAL3=0.3 \
                     ECO_CONGESTION_ITERATIONS=0 ECO_OPEN_LIMIT_NETS=0 SLEW_MARGIN=10 CAP_MARGIN=10
ECO_BENCHES       := 1.0
ECO_BEFORE        :=

# RELEASE 1.2: DITHER BY TAP AND THE CLAMPED ERROR, ON RELEASE 1.1
# The start is release 1.1's routed top, whose cells and nets keep release
# 1.0's names and those that its own stage gave them, while its synthesized
# netlist names them afresh. The nets to reuse are therefore found in the
# start's own netlist, which also offers their complements. The change mostly
# gives old cones other inputs (the used error for the error, the dither word
# turned by 16 bits for lane 1) or cuts one net (the limit from the skip, the
# frame from the dither step), so those cones stay and only the pins at the
# change move, with copies of the cells that unchanged logic also reads.
# Where an old cone still has the new cone's cells above the change, only
# their pins move too. The final stage of the variant eco writes no
# constraints of its own, so the start's are those that release 1.1's stage
# wrote. With the old cones kept the patch is small enough to route without
# moving the start's nets aside.
ECO12_NAME          := eco12
ECO12               := $(FLOW_BUILD)/esraj_epd_eco12
ECO12_RTL_PATCHES   := eco/rtl.patch eco/rtl-1.2.patch
ECO12_TB_PATCHES    := eco/tb.patch eco/tb-1.2.patch
ECO12_OLD_SYNTH     := $(ECO)/synth
ECO12_START_ODB      = $(ECO_RESULTS)/6_final.odb
ECO12_START_SDC      = $(ECO_RESULTS)/6_1_fill.sdc
ECO12_START_CHAINS   = $(ECO)/scan/esraj_epd.chains
ECO12_START_DEF      = $(ECO_FINAL)/esraj_epd.def
ECO12_START_NETLIST  = $(ECO_FINAL)/esraj_epd.v
ECO12_PATCH_OPTIONS := --reuse-inverted --rewire-in-place --substitute
ECO12_HOLD_MARGIN    = 0.06
ECO12_SETTINGS       = ECO_HOLD_MARGIN=$(ECO12_HOLD_MARGIN) ECO_PLACE_DENSITY=0.25 ECO_ADJUST_METAL2=0.3 \
                       ECO_ADJUST_METAL3=0.3 ECO_CONGESTION_ITERATIONS=0 ECO_OPEN_LIMIT_NETS=0 SLEW_MARGIN=10 \
                       CAP_MARGIN=10
ECO12_BENCHES       := 1.0 1.1
ECO12_BEFORE        := ECO

# Every stage in the order of its releases, and each by its name
ECO_STAGES := ECO ECO12
$(foreach stage,$(ECO_STAGES),$(eval ECO_PREFIX_$($(stage)_NAME) := $(stage)))

# Benches of earlier releases: release 1.0's is tb/ as it is, and a later
# one is a copy of tb/ with that release's patches, under src/ of the stage
# that runs it (src/tb11 for release 1.1's)
BENCH_PATCHES_1.1 = $(ECO_TB_PATCHES)

# $(call patched_stamp,NAME,FILES,PATCHES) is the stamp of the files and
# patches, or the missing patches themselves, which then stop make by name.
patched_stamp = $(or $(filter-out $(wildcard $(3)),$(3)),$(call stamp,$(1),$(2) $(3)))

# $(call eco_session,PREFIX,PATCH) sets the stage script's inputs
eco_session = ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
              ECO_START_ODB=$($(1)_START_ODB) ECO_SDC=$($(1)_START_SDC) ECO_PATCH=$(2) \
              ECO_CHAINS_IN=$($(1)_START_CHAINS) ECO_PREFIX=$($(1)_NAME) $($(1)_SETTINGS) \
              MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5

# $(call eco_patched_netlist,PREFIX,PATCH,NETLIST) writes the start's netlist
# with PATCH applied, as the stage has it before placement
define eco_patched_netlist
	mkdir -p $(dir $(3))
	rm -f $(3)
	$(call eco_session,$(1),$(2)) ECO_NETLIST=$(3) $(call layout_script,flow/eco_top.tcl,$(3:.v=.log))
	test -s $(3)
endef

# $(call eco_patched_proof,PREFIX,JOB_DIR,NETLIST) proves NETLIST equal to the
# stage's patched RTL, as the ECO'd top's equivalence check does
eco_patched_proof = $(call eco_rtl_equivalence,$(2),$($(1)_NAME),$($(1)_NAME),$(3))

# The equivalence checker takes no path through a link
ECO_FLOW_REAL := $(call build_path,$(FLOW_BUILD))

# $(call eco_stage,PREFIX)
define eco_stage
$(1)_SRC       := $$($(1))/src
$(1)_RTL_FILES  = $$(patsubst $$(RTL_DIR)/%,$$($(1)_SRC)/rtl/%,$$(RTL_FILES))
$(1)_TB_FILES   = $$($(1)_SRC)/tb/epd_tb_pkg.sv $$($(1)_SRC)/tb/esraj_epd_tb.sv
$(1)_RESULTS   := $$(TOP)/results/ihp-sg13g2/esraj_epd/$$($(1)_NAME)
$(1)_FINAL     := $$($(1))/final

$(1)_BENCH_COPIES = $$(foreach release,$$(filter-out 1.0,$$($(1)_BENCHES)),$$($(1)_SRC)/tb$$(subst .,,$$(release)).applied)

.PHONY: $$($(1)_NAME)-sources $$($(1)_NAME)-synth $$($(1)_NAME)-route $$($(1)_NAME)-goals

# PATCHED SOURCES
# rtl/ and tb/ are copied and their patches applied; a patch that does not
# apply exactly (no fuzz) stops make, and the mark, written first so that the
# copies are newer than it, is removed. The layout follows the RTL alone.
# The stamp reads the RTL's sources, never a copy that another stage writes,
# so that it can be taken before the copy exists.
$$($(1)_NAME)-sources: $$($(1)_SRC)/rtl.applied $$($(1)_SRC)/tb.applied $$($(1)_BENCH_COPIES)
$$($(1)_SRC)/rtl.applied: $$(call patched_stamp,$$($(1)_NAME)-rtl,$$(RTL_INPUTS),$$($(1)_RTL_PATCHES))
	rm -rf $$($(1)_SRC)/rtl && mkdir -p $$($(1)_SRC)
	touch $$@
	cp -r $$(RTL_DIR) $$($(1)_SRC)/rtl
	for patch in $$($(1)_RTL_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch -p1 -d $$($(1)_SRC) < $$$$patch || exit 1; \
	done
$$($(1)_SRC)/tb.applied: $$(call stamp,$$($(1)_NAME)-tb,$$(wildcard tb/*.sv) $$(wildcard $$($(1)_TB_PATCHES)))
	rm -rf $$($(1)_SRC)/tb && mkdir -p $$($(1)_SRC)
	touch $$@
	cp -r tb $$($(1)_SRC)/tb
	for patch in $$(wildcard $$($(1)_TB_PATCHES)); do \
	  patch --fuzz=0 --no-backup-if-mismatch -p1 -d $$($(1)_SRC) < $$$$patch || exit 1; \
	done
$$($(1)_RTL_FILES): $$($(1)_SRC)/rtl.applied
	$$(written_after)
$$($(1)_TB_FILES): $$($(1)_SRC)/tb.applied
	$$(written_after)

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the top of release 1.0.
$$($(1)_NAME)-synth: $$($(1))/synth/netlist.v
$$($(1))/synth/netlist.v: $$($(1)_SRC)/rtl.applied $$(call stamp,$$($(1)_NAME)-synth,$$(TOP_CONSTRAINTS) tools/synth.tcl tools/tools.mk)
	$$(call synthesize,esraj_epd,$$($(1))/synth,$$(abspath $$(TOP_SDC)),$$($(1)_RTL_FILES),epd_quad,$$(TOP_LIBS),$$(TOP_LEFS))
	$$(PYTHON) scripts/cell_counts.py --netlist $$@ --lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(TOP_LEFS) \
	  --blocks epd_quad --output $$($(1))/synth/counts.txt

# FUNCTIONAL PATCH
# The registers whose next state changes, those that the change adds, and the
# cells of their new fan-in cones, from both synthesized netlists. A stage
# with a PATCH_SCRIPT of its own writes the patch from the start's netlist and
# the patched RTL's synthesized netlist instead.
ifeq ($$($(1)_PATCH_SCRIPT),)
$$($(1))/patch/patch.tcl: $$($(1))/synth/netlist.v $$($(1)_OLD_SYNTH)/netlist.v $$(QUAD_ABSTRACT)/epd_quad_slow.lib \
                          $$($(1)_START_DEF) $$($(1)_START_NETLIST) \
                          $$(call stamp,$$($(1)_NAME)-patch,flow/eco.mk flow/eco_cones.py scripts/netlist.py)
	mkdir -p $$(dir $$@)
	$$(PYTHON) flow/eco_cones.py --old $$($(1)_OLD_SYNTH)/netlist.v --new $$($(1))/synth/netlist.v \
	  --old-registers $$($(1)_OLD_SYNTH)/registers.tsv --new-registers $$($(1))/synth/registers.tsv \
	  --liberty $$(ECO_LIBERTY) --macros $$(RECORD_MEMORY) epd_quad --start-def $$($(1)_START_DEF) \
	  $$(if $$($(1)_START_NETLIST),--start-netlist $$($(1)_START_NETLIST)) --prefix $$($(1)_NAME) $$($(1)_PATCH_OPTIONS) \
	  --output $$@ --summary $$($(1))/patch/summary.txt
else
$$($(1))/patch/patch.tcl: $$($(1))/synth/netlist.v $$($(1)_START_DEF) $$($(1)_START_NETLIST) \
                          $$(call stamp,$$($(1)_NAME)-patch,flow/eco.mk $$($(1)_PATCH_SCRIPT) scripts/netlist.py)
	mkdir -p $$(dir $$@)
	$$(PYTHON) $$($(1)_PATCH_SCRIPT) --start-netlist $$($(1)_START_NETLIST) --start-def $$($(1)_START_DEF) \
	  --new $$($(1))/synth/netlist.v --prefix $$($(1)_NAME) --output $$@ --summary $$($(1))/patch/summary.txt
endif
$$($(1))/patch/summary.txt: $$($(1))/patch/patch.tcl
	$$(written_after)
$$($(1)_NAME)-goals: $$($(1))/patch/summary.txt flow/eco_goals.py
	@$$(PYTHON) flow/eco_goals.py $$<

# PROOF OF THE PATCHED NETLIST
# The start's netlist with the patch applied, before anything is placed, is
# proved equal to the patched RTL with scan held off, the scan outputs
# removed and the partitions as boxes. The patch's own proofs go register by
# register and can miss a conflict between registers (a loop, or two cones
# on one net), so the stage stops here on a difference, an undecided proof or
# one that cannot run. A proof redone alone does not redo the layout.
$(1)_PROOF := $$(patsubst $$(FLOW_BUILD)/%,$$(ECO_FLOW_REAL)/%,$$($(1)))/proof
$$($(1))/patched/esraj_epd.v: $$($(1)_START_ODB) $$($(1)_START_SDC) $$($(1))/patch/patch.tcl $$($(1)_START_CHAINS) \
                              $$(call stamp,$$($(1)_NAME)-patched,flow/eco.mk flow/eco_top.tcl flow/layer_rc.tcl \
                                flow/fastroute.tcl $$(TOP_CONSTRAINTS))
	$$(call eco_patched_netlist,$(1),$$($(1))/patch/patch.tcl,$$@)
$$($(1)_PROOF)/proved: $$($(1))/patched/esraj_epd.v $$($(1)_SRC)/rtl.applied $$($(1))/synth/netlist.v $$(TOP_LIBS) \
                       $$(call stamp,$$($(1)_NAME)-proof,tools/eco_equivalence.mk tools/tools.mk scripts/eco_checks.mk \
                         scripts/remove_ports.py scripts/remove_box_pins.py)
	$$(call eco_patched_proof,$(1),$$($(1)_PROOF),$$<)
	touch $$@

# ECO STAGE
# From the routed top of the release before to a filled database of the
# stage's flow variant, whose final stage then extracts, writes the netlist
# and DEF, and merges the GDS as the release's did.
$$($(1)_NAME)-route: $$($(1)_RESULTS)/6_1_fill.odb
$$($(1)_RESULTS)/6_1_fill.odb: private FLOW_THREADS = $$(TOP_THREADS)
$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_START_ODB) $$($(1)_START_SDC) $$($(1))/patch/patch.tcl $$($(1)_START_CHAINS) \
                               $$(call stamp,$$($(1)_NAME)-route,flow/eco.mk flow/eco_top.tcl flow/flop_limits.tcl \
                                 $$(TOOLS_DIR)/eco_repair.tcl $$(TOOLS_DIR)/eco.mk flow/layer_rc.tcl flow/fastroute.tcl \
                                 $$(TOP_CONSTRAINTS) $$(RC_RULES_INPUTS)) | $$($(1)_PROOF)/proved
	mkdir -p $$($(1)_RESULTS) $$($(1))/scan
	$$(write_rc_rules)
	$$(call eco_session,$(1),$$($(1))/patch/patch.tcl) \
	ECO_CHAINS_OUT=$$($(1))/scan/esraj_epd.chains ECO_ODB=$$@ ECO_SDC_OUT=$$($(1)_RESULTS)/6_1_fill.sdc \
	ECO_SPEF=$$($(1))/eco_route.spef ECO_REMOVED=$$($(1))/removed.txt \
	ROUTED_RC_RULES=$$(RC_RULES_MAX) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  $$(call layout_script,flow/eco_top.tcl,$$($(1))/eco_route.log)

# FINAL DATABASE, EXTRACTION AND GDS OF THE ECO'D TOP
# The final stage writes its database ahead of the GDS, and reads the stage's
# constraints as they are.
$$($(1)_RESULTS)/6_final.gds: private FLOW_THREADS = $$(TOP_THREADS)
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_1_fill.odb $$(QUAD)/final/epd_quad.gds
	rm -f $$($(1)_RESULTS)/6_final.*
	$$(TOP_FLOW) FLOW_VARIANT=$$($(1)_NAME) do-6_report do-gds
$$($(1)_RESULTS)/6_final.odb: | $$($(1)_RESULTS)/6_final.gds

# Deliverables, as the release's: DEF first and GDS last
$(1)_DELIVERED  = $$(addprefix $$($(1)_FINAL)/esraj_epd.,v spef chains gds) $$(RC_CORNERS:%=$$($(1)_FINAL)/esraj_epd_%.spef)
.PHONY: $$($(1)_NAME) final-$$($(1)_NAME) image-$$($(1)_NAME)
$$($(1)_NAME) final-$$($(1)_NAME): $$($(1)_FINAL)/esraj_epd.gds
$$($(1)_FINAL)/esraj_epd.def: $$($(1)_RESULTS)/6_final.gds $$(QUAD)/final/epd_quad.chains \
                              $$(call stamp,final-netlist,flow/final_netlist.tcl)
	mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.def $$@
	NETLIST_ODB=$$($(1)_RESULTS)/6_final.odb NETLIST_FILE=$$($(1)_FINAL)/esraj_epd.v \
	  $$(call layout_script,flow/final_netlist.tcl,$$($(1)_FINAL)/netlist.log)
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_FINAL)/esraj_epd.spef
	$$(foreach corner,$$(RC_CORNERS),$$(call corner_spef,$$($(1)_RESULTS)/6_final.spef,$$(corner),$$($(1)_FINAL)/esraj_epd_$$(corner).spef) && ) true
	awk 'FNR == NR { flops[$$$$1, ++length_of[$$$$1]] = $$$$3; next } \
	     $$$$4 == "partition" { if (!length_of[$$$$5]) exit 1; \
	                          for (i = 1; i <= length_of[$$$$5]; i++) print $$$$1, ++at[$$$$1], $$$$3 "/" flops[$$$$5, i], "partition"; \
	                          next } \
	     { print $$$$1, ++at[$$$$1], $$$$3, $$$$4 }' $$(QUAD)/final/epd_quad.chains $$($(1))/scan/esraj_epd.chains \
	  > $$($(1)_FINAL)/esraj_epd.chains
	cp $$< $$($(1)_FINAL)/esraj_epd.gds
$$($(1)_DELIVERED): $$($(1)_FINAL)/esraj_epd.def
	$$(written_after)
$$($(1))/scan/esraj_epd.chains: $$($(1)_RESULTS)/6_1_fill.odb
	$$(written_after)

# REMOVED CELLS FOR SIGN-OFF
# The cells of the old cones that the stage removed are the only changes that
# the ECO's frozen placement allows. Their list is committed; make eco-frozen
# (eco12-frozen) writes it again from the stage's own list, and
# eco-frozen-check fails when the committed one differs from what the stage
# removed.
$(1)_FROZEN_LIST = signoff/esraj_epd_$$($(1)_NAME).removed.toml
$$($(1))/removed.txt $$($(1)_RESULTS)/6_1_fill.sdc: $$($(1)_RESULTS)/6_1_fill.odb
	$$(written_after)
.PHONY: $$($(1)_NAME)-frozen $$($(1)_NAME)-frozen-check
$$($(1)_NAME)-frozen: $$($(1))/removed.txt flow/eco_frozen.py
	$$(PYTHON) flow/eco_frozen.py $$< --target $$@ --output $$($(1)_FROZEN_LIST)
$$($(1)_NAME)-frozen-check: $$($(1))/removed.txt flow/eco_frozen.py
	$$(PYTHON) flow/eco_frozen.py $$< --target $$($(1)_NAME)-frozen --output $$($(1))/removed.toml
	cmp $$($(1))/removed.toml $$($(1)_FROZEN_LIST)

# PICTURES OF THE ECO
# The whole top and the area of the change: new cells in red, new nets in
# orange and the start's nets that the router moved in blue, over the start's
# cells and blocks.
image-$$($(1)_NAME): $$($(1)_FINAL)/esraj_epd_$$($(1)_NAME).png
$$($(1)_FINAL)/esraj_epd_$$($(1)_NAME).png: $$($(1)_FINAL)/esraj_epd.def $$($(1)_START_DEF) $$(QUAD_ABSTRACT)/epd_quad.lef \
                                            $$(call stamp,image-$$($(1)_NAME),flow/eco_picture.py)
	$$(PYTHON) flow/eco_picture.py --start $$($(1)_START_DEF) --final $$($(1)_FINAL)/esraj_epd.def \
	  --lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(TOP_LEFS) $$(QUAD_ABSTRACT)/epd_quad.lef \
	  --output $$@ --zoom-output $$($(1)_FINAL)/esraj_epd_$$($(1)_NAME)_zoom.png
$$($(1)_FINAL)/esraj_epd_$$($(1)_NAME)_zoom.png: $$($(1)_FINAL)/esraj_epd_$$($(1)_NAME).png
	$$(written_after)

$$(foreach release,$$($(1)_BENCHES),$$(eval $$(call eco_bench,$(1),$$(release))))
endef

# EARLIER BENCHES ON AN ECO
# Every run of an earlier release's bench, which never writes what the later
# releases added, must pass on the patched RTL, its synthesized netlist and
# the ECO'd top's netlist.
# $(call eco_bench,PREFIX,RELEASE)
define eco_bench
ifneq ($$(BENCH_PATCHES_$(2)),)
# Patches of the bench copy are taken below tb/, as the copy is its own folder
$$($(1)_SRC)/tb$(subst .,,$(2)).applied: $$(call stamp,$$($(1)_NAME)-tb$(subst .,,$(2)),$$(wildcard tb/*.sv) \
                                           $$(wildcard $$(BENCH_PATCHES_$(2))))
	rm -rf $$($(1)_SRC)/tb$(subst .,,$(2)) && mkdir -p $$($(1)_SRC)
	touch $$@
	cp -r tb $$($(1)_SRC)/tb$(subst .,,$(2))
	for patch in $$(BENCH_PATCHES_$(2)); do \
	  patch --fuzz=0 --no-backup-if-mismatch -p2 -d $$($(1)_SRC)/tb$(subst .,,$(2)) < $$$$patch || exit 1; \
	done
endif

.PHONY: $$($(1)_NAME)-bench-$(2)
$$($(1)_NAME)-bench-$(2): $$($(1)_FINAL)/esraj_epd.v $$($(1)_SRC)/rtl.applied \
                          designs/esraj_epd_$$($(1)_NAME)_bench$(subst .,,$(2)).json \
                          $$(if $$(BENCH_PATCHES_$(2)),$$($(1)_SRC)/tb$(subst .,,$(2)).applied)
	signoff run signoff/esraj_epd_$$($(1)_NAME).toml -D variant=-bench$(subst .,,$(2)) \
	  -D bench_design=designs/esraj_epd_$$($(1)_NAME)_bench$(subst .,,$(2)).json \
	  --only bench,gatesim \
	  --out $$(SIGNOFF_OUT)/esraj_epd_$$($(1)_NAME)_bench$(subst .,,$(2)) -j 4
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))
