# TOP BACK END
# Each stage removes its own database and lets the flow redo it and every later
# one. A stage is redone when an earlier database or the content of its own
# hooks and settings changes.
TOP_THREADS    = 6
TOP_FINAL     := $(TOP)/final

.PHONY: cts-top grt-top route-top final-top image-final-top clocks-top signoff

# RECORD MEMORY VIEWS FOR THE FLOW
# The kit's Liberty limits A_DOUT to 6.4e-14 in a library whose unit is the pF:
# the last load of its own tables (64 fF) written in farads. No wire meets that,
# and the repairs then hang a weak buffer on each pin that cannot be sized up, so
# the flow reads copies with the limit in pF. Sign-off reads the kit's files.
RECORD_FLOW_LIBS = $(addprefix $(TOP)/views/$(RECORD_MEMORY)_,slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)
$(TOP)/views/$(RECORD_MEMORY)_%.lib: $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance : 0.064' $@.tmp
	mv $@.tmp $@
$(TOP_RESULTS)/1_2_yosys.v: | $(RECORD_FLOW_LIBS)

# CLOCK TREE AND TIMING REPAIR
# The tree allows for the partitions' own insertion from their views.
cts-top: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: private FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(QUAD_VIEWS) \
                          $(call stamp,cts-top,$(TOP_CONSTRAINTS) $(addprefix flow/,post_cts_top.tcl \
                            shift_balance_top.tcl clock_trees.tcl partition_balance_top.tcl port_buffers.tcl \
                            eco_route.tcl))
	rm -f $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_FLOW) cts

# GLOBAL ROUTE, ANTENNA DIODES AND REPAIR ON ITS WIRES
grt-top: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: private FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,grt-top,flow/antenna_top.tcl)
	rm -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) grt

# DETAILED ROUTE, ANTENNA REPAIR AND FILL CELLS
route-top: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: private FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb \
                          $(call stamp,route-top,flow/post_route_top.tcl flow/flop_limits.tcl flow/partition_balance_top.tcl \
                            flow/record_clock_top.tcl \
                            flow/route_cleanup.tcl flow/eco_route.tcl $(TOOLS_DIR)/routed_repair_top.tcl \
                            $(if $(RELEASE_SUFFIX),flow/post_route_top_13.tcl) \
                            $(RC_RULES_INPUTS))
	rm -f $(TOP_RESULTS)/5_2_route.odb
	$(write_rc_rules)
	$(TOP_FLOW) route

# FINAL DATABASE, EXTRACTION AND GDS
# The partition enters the GDS by its own routed layout.
$(TOP_RESULTS)/6_final.gds: private FLOW_THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(QUAD)/final/epd_quad.gds
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_FLOW) finish
$(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc: | $(TOP_RESULTS)/6_final.gds

# Deliverables: DEF, netlist, GDS, parasitics, scan chains and a picture. The
# chain file lists every flop and lockup latch in shift order (chain, position,
# instance, tree), with each partition's chain taken from the partition's file.
# The DEF is written first and the GDS last.
TOP_DELIVERED  = $(addprefix $(TOP_FINAL)/esraj_epd.,v spef chains gds) $(RC_CORNERS:%=$(TOP_FINAL)/esraj_epd_%.spef)
final-top: $(TOP_FINAL)/esraj_epd.gds $(TOP_FINAL)/esraj_epd.png
$(TOP_FINAL)/esraj_epd.def: $(TOP_RESULTS)/6_final.gds $(QUAD)/final/epd_quad.chains \
                             $(call stamp,final-netlist,flow/final_netlist.tcl)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $@
	NETLIST_ODB=$(TOP_RESULTS)/6_final.odb NETLIST_FILE=$(TOP_FINAL)/esraj_epd.v \
	  $(call layout_script,flow/final_netlist.tcl,$(TOP_FINAL)/netlist.log)
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/esraj_epd.spef
	$(foreach corner,$(RC_CORNERS),$(call corner_spef,$(TOP_RESULTS)/6_final.spef,$(corner),$(TOP_FINAL)/esraj_epd_$(corner).spef) && ) true
	awk 'FNR == NR { flops[$$1, ++length_of[$$1]] = $$3; next } \
	     $$4 == "partition" { if (!length_of[$$5]) exit 1; \
	                          for (i = 1; i <= length_of[$$5]; i++) print $$1, ++at[$$1], $$3 "/" flops[$$5, i], "partition"; \
	                          next } \
	     { print $$1, ++at[$$1], $$3, $$4 }' $(QUAD)/final/epd_quad.chains $(TOP)/scan/esraj_epd.chains \
	  > $(TOP_FINAL)/esraj_epd.chains
	cp $< $(TOP_FINAL)/esraj_epd.gds
$(TOP_DELIVERED): $(TOP_FINAL)/esraj_epd.def
	$(written_after)

image-final-top: $(TOP_FINAL)/esraj_epd.png
$(TOP_FINAL)/esraj_epd.png: $(TOP_FINAL)/esraj_epd.gds $(call stamp,image,flow/save_image.tcl)
	IMAGE_LEFS="$(STDCELL_LEFS) $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef" IMAGE_DEF=$(TOP_FINAL)/esraj_epd.def \
	IMAGE_PNG=$@ IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/save_image.tcl > $(TOP_FINAL)/image.log 2>&1

# CLOCK ARRIVALS
# Late rising arrivals by tree on the routed top, for each mode and corner,
# with the partitions' insertion taken from their views.
clocks-top: $(TOP_FINAL)/esraj_epd.gds
	mkdir -p $(TOP_FINAL)/clocks
	for mode in func shift; do for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS) $(QUAD_ABSTRACT)/epd_quad_slow.lib" ;; \
	    fast) libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	                $(PLATFORM_DIR)/lib/$(RECORD_MEMORY)_fast_1p32V_m55C.lib $(QUAD_ABSTRACT)/epd_quad_fast.lib" ;; \
	  esac; \
	  LAYER_RC_CORNER=$$corner ARRIVAL_LIBS="$$libs" ARRIVAL_ODB=$(TOP_RESULTS)/6_final.odb ARRIVAL_SDC=$(TOP_SDC_DIR)/$$mode.sdc \
	  ARRIVAL_SPEF=$(TOP_FINAL)/esraj_epd_$$corner.spef PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(TOP_THREADS) \
	    $(call layout_script,flow/clock_arrivals_top.tcl,$(TOP_FINAL)/clocks/$${mode}_$$corner.log); \
	  echo "$$mode $$corner"; grep -E '^(ARRIVAL|POINT|PARTITION)' $(TOP_FINAL)/clocks/$${mode}_$$corner.log; \
	done; done

# SIGN-OFF FROM A CLEAN CHECKOUT
# Both levels of release 1.0 to GDS, the partition's views from its routed
# layout, both sign-off runs (one at a time, the partition first, because the
# top's levels check reads the partition's run), then the project's own checks
# on the final netlists, parasitics and clock trees, the top's timing model
# against the routed top, and the strict antenna check of both GDS files.
# Release 1.1 follows: the ECO on the routed top, its sign-off run, which
# reads the partition's run too, the check that sign-off's list of removed
# cells is the stage's own, release 1.0's bench on it, and the project's
# checks on the ECO'd top. Release 1.2, the second ECO on release 1.1's top,
# follows in the same way, with the benches of both earlier releases. Beside
# them run the 150 MHz grade, both levels laid out anew from release 1.2's RTL
# and judged as release 1.0's are, with the hold analysis as well, then its ECO
# eco150 with the reset mend, and release 1.3, then release 1.3.1, the
# metal-only change on its routed top, with the proof of the change ahead of
# its route, then release 1.3.2, the ECO eco132 on release 1.3.1's top. The outlines and pins of the grade and
# of release 1.3 are held to release 1.2's and 1.0's at the end. Every step
# runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs.
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_ARGS  ?=
FINAL_CHECKS   = CHECK_QUAD_NETLIST=$(QUAD)/final/epd_quad.v CHECK_TOP_NETLIST=$(TOP_FINAL)/esraj_epd.v \
                 CHECK_QUAD_SPEF=$(QUAD)/final/epd_quad_%corner%.spef CHECK_TOP_SPEF=$(TOP_FINAL)/esraj_epd_%corner%.spef \
                 CHECK_QUAD_DEF=$(QUAD)/final/epd_quad.def CHECK_TOP_DEF=$(TOP_FINAL)/esraj_epd.def \
                 CHECK_CLOCK_TREE=1
.PHONY: signoff-levels
signoff-levels:
	$(MAKE) final-quad views-quad
	$(MAKE) final-top
	status=0; \
	$(SIGNOFF_WHOLE) signoff/epd_quad$(LEVEL_SUFFIX).toml --out $(SIGNOFF_OUT)/epd_quad$(LEVEL_SUFFIX) -j 8 $(SIGNOFF_ARGS) \
	  || status=1; \
	$(SIGNOFF_WHOLE) signoff/esraj_epd$(LEVEL_SUFFIX).toml --out $(SIGNOFF_OUT)/esraj_epd$(LEVEL_SUFFIX) -j 8 $(SIGNOFF_ARGS) \
	  || status=1; \
	$(RUN_MAKE) -k checks $(FINAL_CHECKS) || status=1; \
	$(RUN_MAKE) liberty-check || status=1; \
	$(RUN_MAKE) antenna-strict || status=1; \
	exit $$status

# The release run has three lanes side by side, each in its own build folder:
# releases 1.0 to 1.2 in order, the grade, and release 1.3 then 1.3.1. What the
# grade and release 1.3 take from release 1.0's folder (release 1.2's patched
# sources and the synthesis that sets the outline) is made first, so that no
# two lanes make one file. Each lane writes its own log, which follows in this
# run's output once every lane has ended; the checks of the outlines and pins
# against release 1.0 and 1.2 come last.
SIGNOFF_LANES := $(PROJECT_ROOT)/build/signoff-lanes
lane_log       = $(if $(DRY_RUN),,> $(SIGNOFF_LANES)/$(1).log 2>&1)
.PHONY: signoff signoff-lane-released signoff-lane-grade signoff-lane-13
signoff:
	$(if $(DRY_RUN),,rm -rf $(SIGNOFF_LANES) && mkdir -p $(SIGNOFF_LANES))
	status=0; \
	$(RUN_MAKE) synth-quad synth-top eco-sources eco12-sources || status=1; \
	$(RUN_MAKE) signoff-lane-released $(call lane_log,released) & released=$$!; \
	$(RUN_MAKE) signoff-lane-grade $(call lane_log,grade) & grade=$$!; \
	$(RUN_MAKE) signoff-lane-13 $(call lane_log,release-1.3) & release13=$$!; \
	wait $$released || { echo "signoff: lane released failed"; status=1; }; \
	wait $$grade || { echo "signoff: lane grade failed"; status=1; }; \
	wait $$release13 || { echo "signoff: lane release-1.3 failed"; status=1; }; \
	$(if $(DRY_RUN),,for lane in released grade release-1.3; do echo "==== lane $$lane"; cat $(SIGNOFF_LANES)/$$lane.log; done;) \
	$(RUN_MAKE) pins-150 selftest-pins-150 || status=1; \
	$(RUN_MAKE) pins-13 selftest-pins-13 || status=1; \
	$(if $(DRY_RUN),,grep -h '^SIGNOFF ' $(SIGNOFF_LANES)/*.log;) \
	exit $$status
signoff-lane-released:
	status=0; \
	echo "lane released: start $$(date -u +%FT%TZ)"; \
	$(RUN_MAKE) signoff-levels || status=1; \
	$(RUN_MAKE) final-eco eco-sources || status=1; \
	$(SIGNOFF_WHOLE) signoff/esraj_epd_eco.toml --out $(SIGNOFF_OUT)/esraj_epd_eco -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(RUN_MAKE) -k eco-frozen-check eco-bench-1.0 || status=1; \
	$(RUN_MAKE) -k checks-eco || status=1; \
	$(RUN_MAKE) final-eco12 eco12-sources || status=1; \
	$(SIGNOFF_WHOLE) signoff/esraj_epd_eco12.toml --out $(SIGNOFF_OUT)/esraj_epd_eco12 -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(RUN_MAKE) -k eco12-frozen-check eco12-bench-1.0 eco12-bench-1.1 || status=1; \
	$(RUN_MAKE) -k checks-eco12 || status=1; \
	echo "lane released: end $$(date -u +%FT%TZ), exit $$status"; \
	exit $$status
signoff-lane-grade:
	status=0; \
	echo "lane grade: start $$(date -u +%FT%TZ)"; \
	$(RUN_MAKE) GRADE=150 signoff-levels || status=1; \
	$(RUN_MAKE) GRADE=150 hold-analysis || status=1; \
	$(RUN_MAKE) GRADE=150 signoff-eco150 || status=1; \
	echo "lane grade: end $$(date -u +%FT%TZ), exit $$status"; \
	exit $$status
signoff-lane-13:
	status=0; \
	echo "lane release-1.3: start $$(date -u +%FT%TZ)"; \
	$(RUN_MAKE) RELEASE=1.3 signoff-levels || status=1; \
	$(RUN_MAKE) RELEASE=1.3 hold-analysis || status=1; \
	$(RUN_MAKE) -k RELEASE=1.3 check-spares-tree-quad check-spares-tree-top check-spares-routed-quad \
	  check-spares-routed-top metal-change metal-change-aside selftest-spares || status=1; \
	$(RUN_MAKE) RELEASE=1.3 eco131-proof || status=1; \
	$(RUN_MAKE) RELEASE=1.3 signoff-eco131 || status=1; \
	$(RUN_MAKE) RELEASE=1.3 signoff-eco132 || status=1; \
	echo "lane release-1.3: end $$(date -u +%FT%TZ), exit $$status"; \
	exit $$status
