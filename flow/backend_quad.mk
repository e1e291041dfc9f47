# PARTITION BACK END
# Each stage removes its own database and lets the flow redo it and every later
# one. A stage is redone when an earlier database or the content of its own
# hooks and settings changes.
QUAD_THREADS    = 8
QUAD_FINAL     := $(QUAD)/final

.PHONY: cts-quad grt-quad route-quad eco-quad final-quad views-quad image-final-quad

# CLOCK TREE AND TIMING REPAIR
cts-quad: $(QUAD_RESULTS)/4_cts.odb
$(QUAD_RESULTS)/4_cts.odb: private FLOW_THREADS = $(QUAD_THREADS)
$(QUAD_RESULTS)/4_cts.odb: $(QUAD_RESULTS)/3_place.odb $(call stamp,cts-quad,flow/post_cts.tcl flow/port_buffers.tcl)
	rm -f $(QUAD_RESULTS)/4_1_cts.odb
	$(QUAD_FLOW) cts

# GLOBAL ROUTE, REPAIR ON ITS WIRES AND ANTENNA DIODES
grt-quad: $(QUAD_RESULTS)/5_1_grt.odb
$(QUAD_RESULTS)/5_1_grt.odb: private FLOW_THREADS = $(QUAD_THREADS)
$(QUAD_RESULTS)/5_1_grt.odb: $(QUAD_RESULTS)/4_cts.odb $(call stamp,grt-quad,flow/route_setup.tcl)
	rm -f $(QUAD_RESULTS)/5_1_grt.odb
	$(QUAD_FLOW) grt

# DETAILED ROUTE AND ANTENNA REPAIR
route-quad: $(QUAD_RESULTS)/5_2_route.odb
$(QUAD_RESULTS)/5_2_route.odb: private FLOW_THREADS = $(QUAD_THREADS)
$(QUAD_RESULTS)/5_2_route.odb: $(QUAD_RESULTS)/5_1_grt.odb
	rm -f $@
	$(QUAD_FLOW) $@

# REPAIR ON EXTRACTED WIRES AND FILL CELLS
eco-quad: $(QUAD_RESULTS)/5_route.odb
$(QUAD_RESULTS)/5_route.odb: private FLOW_THREADS = $(QUAD_THREADS)
$(QUAD_RESULTS)/5_route.odb: $(QUAD_RESULTS)/5_2_route.odb \
                             $(call stamp,eco-quad,$(PNR_ROUTED_REPAIR_TCL) flow/pre_fill.tcl flow/route_cleanup.tcl \
                               flow/eco_route.tcl $(RC_RULES_INPUTS))
	rm -f $(QUAD_RESULTS)/5_3_fillcell.odb
	$(write_rc_rules)
	$(QUAD_FLOW) route

# FINAL DATABASE, GDS AND EXTRACTION
$(QUAD_RESULTS)/6_final.gds: private FLOW_THREADS = $(QUAD_THREADS)
$(QUAD_RESULTS)/6_final.gds: $(QUAD_RESULTS)/5_route.odb
	rm -f $(QUAD_RESULTS)/6_*
	$(QUAD_FLOW) finish
$(QUAD_RESULTS)/6_final.odb: | $(QUAD_RESULTS)/6_final.gds

# Deliverables: DEF, netlist, GDS, parasitics, scan chains and a picture. The
# netlist keeps the antenna diodes, whose pins the parasitics name. The DEF is
# written first and the GDS last.
QUAD_DELIVERED  = $(addprefix $(QUAD_FINAL)/epd_quad.,v spef chains gds) $(RC_CORNERS:%=$(QUAD_FINAL)/epd_quad_%.spef)
final-quad: $(QUAD_FINAL)/epd_quad.gds $(QUAD_FINAL)/epd_quad.png
$(QUAD_FINAL)/epd_quad.def: $(QUAD_RESULTS)/6_final.gds $(call stamp,final-netlist,flow/final_netlist.tcl)
	mkdir -p $(QUAD_FINAL)
	cp $(QUAD_RESULTS)/6_final.def $@
	NETLIST_ODB=$(QUAD_RESULTS)/6_final.odb NETLIST_FILE=$(QUAD_FINAL)/epd_quad.v \
	  $(call layout_script,flow/final_netlist.tcl,$(QUAD_FINAL)/netlist.log)
	cp $(QUAD_RESULTS)/6_final.spef $(QUAD_FINAL)/epd_quad.spef
	$(foreach corner,$(RC_CORNERS),$(call corner_spef,$(QUAD_RESULTS)/6_final.spef,$(corner),$(QUAD_FINAL)/epd_quad_$(corner).spef) && ) true
	cp $(QUAD)/scan/epd_quad.chains $(QUAD_FINAL)/epd_quad.chains
	cp $< $(QUAD_FINAL)/epd_quad.gds
$(QUAD_DELIVERED): $(QUAD_FINAL)/epd_quad.def
	$(written_after)

image-final-quad: $(QUAD_FINAL)/epd_quad.png
$(QUAD_FINAL)/epd_quad.png: $(QUAD_FINAL)/epd_quad.gds $(call stamp,image,flow/save_image.tcl)
	IMAGE_LEFS="$(STDCELL_LEFS) $(QUAD_LEFS)" IMAGE_DEF=$(QUAD_FINAL)/epd_quad.def IMAGE_PNG=$@ IMAGE_RESOLUTION=1.5 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_image.tcl > $(QUAD_FINAL)/image.log 2>&1

# PARTITION VIEWS FROM THE ROUTED LAYOUT
# The SDC loses its driving cells, which would count the clock port's driver
# into every arc, and the flow's own hold margin on the memory clock pins. Each
# corner's view reads that corner's SPEF. The mark is set before the views are
# written.
# Another grade's views leave out setup uncertainty as well: the timing model
# folds the largest uncertainty of the clocks on vclk (sclk's 0.6 ns) into the
# partition's minimum period, which then reads 0.4 ns over vclk's own, and the
# top applies its own uncertainty. Every other arc is the same without it. The
# released views keep it, as released.
VIEW_SDC_DROPS = -e set_driving_cell -e 'set_clock_uncertainty -hold .* \[get_pins' \
                 $(if $(GRADE_SUFFIX),-e 'set_clock_uncertainty -setup')
views-quad: $(QUAD_ABSTRACT)/routed.done
$(QUAD_ABSTRACT)/routed.done: $(QUAD_FINAL)/epd_quad.gds $(RC_CORNERS:%=$(QUAD_FINAL)/epd_quad_%.spef) \
                              $(call stamp,views-routed,flow/partition_views.tcl)
	mkdir -p $(QUAD_ABSTRACT)
	touch $@
	grep -v $(VIEW_SDC_DROPS) $(QUAD_RESULTS)/6_final.sdc > $(QUAD_ABSTRACT)/epd_quad.sdc
	for corner in fast typ slow; do \
	  case $$corner in \
	    slow) libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS)" ;; \
	    typ)  libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(TAP_MEMORY)_typ_1p20V_25C.lib" ;; \
	    fast) libs="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(TAP_MEMORY)_fast_1p32V_m55C.lib" ;; \
	  esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_ODB=$(QUAD_RESULTS)/6_final.odb VIEW_SDC=$(QUAD_ABSTRACT)/epd_quad.sdc \
	  VIEW_SPEF=$(QUAD_FINAL)/epd_quad_$$corner.spef VIEW_NAME=epd_quad VIEW_DIR=$(QUAD_ABSTRACT) \
	    $(call layout_script,flow/partition_views.tcl,$(QUAD_ABSTRACT)/$$corner.log) || exit 1; \
	done
