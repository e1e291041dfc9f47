# SELF-TESTS OF THE PROJECT CHECKS
# Each target plants one fault in a copy of a real input under build/selftest
# and runs a check on it through scripts/expect_failure.sh, which succeeds
# only when the check fails. A planting step that changes nothing stops the
# target, so that no self-test runs on an unchanged input.
SELFTEST       := $(BUILD)/selftest
EXPECT_FAILURE  = scripts/expect_failure.sh

.PHONY: selftest selftest-floorplan selftest-flow-logs selftest-hold-buffers selftest-flat-timing \
        selftest-flat-timing-spef selftest-flat-timing-reference selftest-clock-report selftest-hold-analysis \
        selftest-liberty-check selftest-handoff-gds selftest-handoff-views selftest-handoff-names selftest-handoff-sdc
selftest: selftest-floorplan selftest-flow-logs selftest-hold-buffers selftest-flat-timing \
          selftest-flat-timing-spef selftest-flat-timing-reference selftest-clock-report selftest-reset-x \
          selftest-scan-shift selftest-scan-chain-cut selftest-antenna-strict selftest-correlation selftest-power \
          selftest-hold-analysis selftest-liberty-check selftest-handoff-gds selftest-handoff-views \
          selftest-handoff-names selftest-handoff-sdc

# $(call changed,ORIGINAL,COPY) stops when the planting left the copy unchanged
changed = if cmp -s $(1) $(2); then echo "SELFTEST: planting changed nothing in $(2)"; exit 1; fi

# FLOORPLAN: tap memory u_mem0 turned from W to E, its pins away from its lanes
selftest-floorplan: $(QUAD_PLACED)/epd_quad.def $(FLOORPLAN_QUAD_INPUTS) $(EXPECT_FAILURE)
	mkdir -p $(SELFTEST)/floorplan
	sed -E '/^ *- u_mem0\\\/u_macro RM_/s/\) W ;/) E ;/' $< > $(SELFTEST)/floorplan/epd_quad.def
	$(call changed,$<,$(SELFTEST)/floorplan/epd_quad.def)
	$(EXPECT_FAILURE) floorplan $(SELFTEST)/floorplan/check.log \
	  $(PYTHON) scripts/check_floorplan.py --level partition --def $(SELFTEST)/floorplan/epd_quad.def \
	  --lef $(STDCELL_LEFS) $(QUAD_LEFS) --settings flow/common.mk flow/epd_quad/config.mk \
	  --floorplan $(QUAD)/floorplan.mk

# FLOW CHECK: one placed cell's VDD pin left open
selftest-flow-logs: $(QUAD_RESULTS)/3_place.odb $(QUAD_RESULTS)/3_place.sdc $(QUAD_LIBS) $(CHECK_FLOW_INPUTS) \
                    scripts/plant_open_supply.tcl $(EXPECT_FAILURE)
	mkdir -p $(SELFTEST)/flow_logs/results
	PLANT_ODB_IN=$< PLANT_ODB_OUT=$(SELFTEST)/flow_logs/results/3_place.odb \
	  $(call layout_script,scripts/plant_open_supply.tcl,$(SELFTEST)/flow_logs/plant.log)
	cp $(QUAD_RESULTS)/3_place.sdc $(SELFTEST)/flow_logs/results/3_place.sdc
	$(EXPECT_FAILURE) flow-logs $(SELFTEST)/flow_logs/check.log \
	  $(MAKE) -s --no-print-directory selftest-flow-logs-run
.PHONY: selftest-flow-logs-run
selftest-flow-logs-run:
	$(call check_flow,$(SELFTEST)/flow_logs,$(SELFTEST)/flow_logs/results,$(QUAD)/logs/ihp-sg13g2/epd_quad/base,\
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS),4)

# FLAT TIMING: every buffer of the routed partition turned into a delay cell,
# whose pins have the same names, so that the parasitics still apply
# Both flat timing self-tests run the check through selftest-flat-timing-run,
# which has no prerequisites, because the second leaves out an input on
# purpose. The real inputs are prerequisites of the self-tests.
FINAL_FLAT_INPUTS = $(QUAD_FINAL)/epd_quad.v $(TOP_FINAL)/esraj_epd.v $(TOP_FINAL)/esraj_epd_slow.spef $(TOP_FINAL)/esraj_epd_fast.spef \
                    $(CHECK_LIBS_slow) $(CHECK_LIBS_fast) $(TOP_CONSTRAINTS) scripts/flat_design.tcl
FLAT_TIMING_SELFTEST_INPUTS = $(FINAL_FLAT_INPUTS) $(QUAD_ABSTRACT)/epd_quad_slow.lib \
                              $(QUAD_ABSTRACT)/epd_quad_fast.lib flow/handoff_sdc.py scripts/flat_timing.tcl \
                              $(EXPECT_FAILURE)
selftest-flat-timing: $(FLAT_TIMING_SELFTEST_INPUTS) $(QUAD_FINAL)/epd_quad_slow.spef $(QUAD_FINAL)/epd_quad_fast.spef
	mkdir -p $(SELFTEST)/flat_timing
	sed -E 's/^( *)sg13g2_buf_[0-9]+ /\1sg13g2_dlygate4sd3_1 /' $(QUAD_FINAL)/epd_quad.v \
	  > $(SELFTEST)/flat_timing/epd_quad.v
	$(call changed,$(QUAD_FINAL)/epd_quad.v,$(SELFTEST)/flat_timing/epd_quad.v)
	$(EXPECT_FAILURE) flat-timing $(SELFTEST)/flat_timing/check.log \
	  $(MAKE) -s --no-print-directory selftest-flat-timing-run CHECKS=$(SELFTEST)/flat_timing/checks CHECK_CLOCK_TREE=1 \
	  CHECK_QUAD_NETLIST=$(SELFTEST)/flat_timing/epd_quad.v CHECK_TOP_NETLIST=$(TOP_FINAL)/esraj_epd.v \
	  CHECK_QUAD_SPEF=$(QUAD_FINAL)/epd_quad_%corner%.spef CHECK_TOP_SPEF=$(TOP_FINAL)/esraj_epd_%corner%.spef

# FLAT TIMING: the partition's parasitics missing, a figure it cannot compute
selftest-flat-timing-spef: $(FLAT_TIMING_SELFTEST_INPUTS)
	mkdir -p $(SELFTEST)/flat_timing_spef
	$(EXPECT_FAILURE) flat-timing-spef $(SELFTEST)/flat_timing_spef/check.log \
	  $(MAKE) -s --no-print-directory selftest-flat-timing-run CHECKS=$(SELFTEST)/flat_timing_spef/checks \
	  CHECK_CLOCK_TREE=1 CHECK_QUAD_NETLIST=$(QUAD_FINAL)/epd_quad.v CHECK_TOP_NETLIST=$(TOP_FINAL)/esraj_epd.v \
	  CHECK_QUAD_SPEF=$(SELFTEST)/flat_timing_spef/missing.spef CHECK_TOP_SPEF=$(TOP_FINAL)/esraj_epd_%corner%.spef
.PHONY: selftest-flat-timing-run
selftest-flat-timing-run:
	$(flat_timing)

# FLAT TIMING: the constraints read as they stand on the routed levels, so
# that the port budgets would count from the mean over the partitions'
# registers as well
selftest-flat-timing-reference: $(FLAT_TIMING_SELFTEST_INPUTS) $(QUAD_FINAL)/epd_quad_slow.spef \
                                $(QUAD_FINAL)/epd_quad_fast.spef
	rm -rf $(SELFTEST)/flat_timing_reference
	$(EXPECT_FAILURE) flat-timing-reference $(SELFTEST)/flat_timing_reference/check.log \
	  $(MAKE) -s --no-print-directory selftest-flat-timing-reference-run CHECKS=$(SELFTEST)/flat_timing_reference \
	  CHECK_QUAD_NETLIST=$(QUAD_FINAL)/epd_quad.v CHECK_TOP_NETLIST=$(TOP_FINAL)/esraj_epd.v \
	  CHECK_QUAD_SPEF=$(QUAD_FINAL)/epd_quad_%corner%.spef CHECK_TOP_SPEF=$(TOP_FINAL)/esraj_epd_%corner%.spef
.PHONY: selftest-flat-timing-reference-run
selftest-flat-timing-reference-run:
	$(call flat_sessions,scripts/flat_timing.tcl,$(CHECKS),1)

# CLOCK REPORT: every u_quad0 sink of the routed top 0.3 ns later at the slow
# corner in functional mode, with the other arrivals as measured
# The arrivals are measured here on the routed netlists and parasitics, and
# again only when one of them, or the content of the session scripts or
# constraints, changes. The sessions write func_slow.txt first.
MEASURED          = $(SELFTEST)/clock_arrivals
MEASURED_LATER    = $(addprefix $(MEASURED)/,func_fast.txt shift_slow.txt shift_fast.txt)
$(MEASURED)/func_slow.txt: private CHECK_TOP_NETLIST = $(TOP_FINAL)/esraj_epd.v
$(MEASURED)/func_slow.txt: private CHECK_QUAD_NETLIST = $(QUAD_FINAL)/epd_quad.v
$(MEASURED)/func_slow.txt: private CHECK_TOP_SPEF = $(TOP_FINAL)/esraj_epd_%corner%.spef
$(MEASURED)/func_slow.txt: private CHECK_QUAD_SPEF = $(QUAD_FINAL)/epd_quad_%corner%.spef
MEASURED_SCRIPTS  = scripts/flat_design.tcl scripts/clock_report.tcl $(TOP_CONSTRAINTS)
$(MEASURED)/func_slow.txt: $(FINAL_FLAT_INPUTS) $(QUAD_FINAL)/epd_quad_slow.spef $(QUAD_FINAL)/epd_quad_fast.spef \
                           $(call stamp,selftest-arrivals,$(MEASURED_SCRIPTS))
	rm -rf $(MEASURED)
	$(call flat_sessions,scripts/clock_report.tcl,$(MEASURED),1)
$(MEASURED_LATER): $(MEASURED)/func_slow.txt
	$(written_after)

selftest-clock-report: $(MEASURED)/func_slow.txt $(MEASURED_LATER) scripts/clock_report.py scripts/netlist.py \
                       $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/clock_report
	mkdir -p $(SELFTEST)/clock_report
	cp $(MEASURED)/*.txt $(SELFTEST)/clock_report/
	awk '$$1 == "sink" && $$2 ~ /^u_quad0\// { $$5 += 0.3; $$6 += 0.3 } { print }' $< \
	  > $(SELFTEST)/clock_report/func_slow.txt
	$(call changed,$<,$(SELFTEST)/clock_report/func_slow.txt)
	$(EXPECT_FAILURE) clock-report $(SELFTEST)/clock_report/check.log \
	  $(PYTHON) scripts/clock_report.py --arrivals $(SELFTEST)/clock_report/*.txt \
	  --netlist $(TOP_FINAL)/esraj_epd.v $(QUAD_FINAL)/epd_quad.v --liberty $(CHECK_LIBS_slow) \
	  --top esraj_epd --partitions $(PARTITIONS) --skew-limit 0.6 --insertion-limit 5.1 \
	  --aclk-offset-limit 0.3 --partition-offset-limit 0.1 --forwarded-offset-limit 0.3

# HOLD BY EXPOSURE: the partition of a copy of HOLD_BUILD without its tree
# stage's database, and one whose sign-off SDC for func at the fast corner has
# lost half the vclk hold uncertainty, which the check of its session against
# sign-off's own slacks must catch
# Both run the analysis through hold-analysis-run, which has no prerequisites,
# so that the analysis itself must notice the missing database.
HOLD_COPIED = flow/epd_quad/results flow/epd_quad/logs flow/epd_quad/abstract signoff/epd_quad/timing \
              signoff/epd_quad/layout signoff/epd_quad/parasitics signoff/epd_quad/liberty
selftest-hold-analysis: $(HOLD_INPUTS) $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/hold_analysis
	for fault in odb sdc; do \
	  for part in $(HOLD_COPIED); do \
	    mkdir -p $(SELFTEST)/hold_analysis/$$fault/$$(dirname $$part) && \
	    cp -rs $(abspath $(HOLD_BUILD))/$$part $(SELFTEST)/hold_analysis/$$fault/$$part || exit 1; \
	  done; \
	done
	rm $(SELFTEST)/hold_analysis/odb/flow/epd_quad/results/ihp-sg13g2/epd_quad/base/4_1_cts.odb
	cd $(SELFTEST)/hold_analysis/sdc/signoff/epd_quad/timing/func/fast_* && \
	  sed 's/^set_clock_uncertainty -hold 0.050000 vclk$$/set_clock_uncertainty -hold 0.025000 vclk/' \
	    $$(readlink effective.sdc) > effective.new && rm effective.sdc && mv effective.new effective.sdc && \
	  grep -q 'hold 0.025000 vclk' effective.sdc
	for fault in odb sdc; do \
	  $(EXPECT_FAILURE) hold-analysis-$$fault $(SELFTEST)/hold_analysis/$$fault.log \
	    $(MAKE) -s --no-print-directory hold-analysis-run HOLD_LEVELS=epd_quad \
	    HOLD_BUILD=$(SELFTEST)/hold_analysis/$$fault HOLD_OUT=$(SELFTEST)/hold_analysis/$$fault/out || exit 1; \
	done

# LIBERTY CHECK: the setup arc of pat_code[0] in the slow model 50 ps later
# The real model may fail on other ports, so the self-test also needs a
# failure that names the changed arc.
selftest-liberty-check: $(CHECKS)/liberty/slow.txt $(HANDOFF)/lib/esraj_epd_slow.lib scripts/liberty_check.py \
                        scripts/plant_fault.py $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/liberty_check
	$(PYTHON) scripts/plant_fault.py table --pin 'pat_code[0]' --timing-type setup_rising --table rise_constraint \
	  --delay 0.05 $(HANDOFF)/lib/esraj_epd_slow.lib $(SELFTEST)/liberty_check/esraj_epd_slow.lib
	$(call changed,$(HANDOFF)/lib/esraj_epd_slow.lib,$(SELFTEST)/liberty_check/esraj_epd_slow.lib)
	$(EXPECT_FAILURE) liberty-check $(SELFTEST)/liberty_check/check.log \
	  $(liberty_compare) --session $(CHECKS)/liberty/slow.txt --model $(SELFTEST)/liberty_check/esraj_epd_slow.lib \
	  --show 10000
	@grep -q 'FAIL: slow: setup pat_code\[0\] rise to vclk: .* off by +50.0 ps' $(SELFTEST)/liberty_check/check.log || \
	  { echo "SELFTEST liberty-check: FAIL: no failure names the changed arc"; exit 1; }

# HANDOFF GDS: one shape of the partition removed from the top's GDS
selftest-handoff-gds: $(TOP_FINAL)/esraj_epd.gds $(QUAD_FINAL)/epd_quad.gds $(HANDOFF_KIT_GDS) flow/handoff_gds.py \
                      scripts/plant_fault.py $(EXPECT_FAILURE)
	@test -n "$(LAYOUT_PYTHON)" || \
	  { echo "SELFTEST handoff-gds: FAIL: no Python with the klayout module (set PYTHON_EXE)"; exit 1; }
	rm -rf $(SELFTEST)/handoff_gds
	$(LAYOUT_PYTHON) scripts/plant_fault.py shape --cell epd_quad --layer 8/0 $< $(SELFTEST)/handoff_gds/esraj_epd.gds
	$(EXPECT_FAILURE) handoff-gds $(SELFTEST)/handoff_gds/check.log \
	  $(LAYOUT_PYTHON) flow/handoff_gds.py --gds $(SELFTEST)/handoff_gds/esraj_epd.gds \
	  --output $(SELFTEST)/handoff_gds/handoff.gds --top esraj_epd --partition epd_quad \
	  --partition-gds $(QUAD_FINAL)/epd_quad.gds --instances 4 --kit-gds $(HANDOFF_KIT_GDS) \
	  --summary $(SELFTEST)/handoff_gds/summary.md

# HANDOFF VIEWS: the top's VDD pin moved from TopMetal2 to TopMetal1
selftest-handoff-views: $(HANDOFF)/lef/esraj_epd.lef $(HANDOFF_LIBS) $(HANDOFF)/netlist/esraj_epd.v \
                        scripts/handoff_views.py $(EXPECT_FAILURE)
	mkdir -p $(SELFTEST)/handoff_views
	sed '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER TopMetal2 ;/LAYER TopMetal1 ;/' $< > $(SELFTEST)/handoff_views/esraj_epd.lef
	$(call changed,$<,$(SELFTEST)/handoff_views/esraj_epd.lef)
	$(EXPECT_FAILURE) handoff-views $(SELFTEST)/handoff_views/check.log \
	  $(PYTHON) scripts/handoff_views.py --top esraj_epd --lef $(SELFTEST)/handoff_views/esraj_epd.lef \
	  --liberty $(HANDOFF_LIBS) --netlist $(HANDOFF)/netlist/esraj_epd.v --supply-layer TopMetal2 \
	  --supplies VDD VSS --summary $(SELFTEST)/handoff_views/summary.md

# HANDOFF NAMES: the router's own parasitics, before their header is cleared
selftest-handoff-names: $(TOP_FINAL)/esraj_epd_slow.spef $(NAME_NO_TOOL) $(EXPECT_FAILURE)
	$(EXPECT_FAILURE) handoff-names $(SELFTEST)/handoff_names/check.log $(NAME_NO_TOOL) $<

# HANDOFF SDC: the environment sourcing a helper that is neither in the
# project nor named as outside it
selftest-handoff-sdc: $(QUAD_CONSTRAINTS) flow/handoff_sdc.py $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/handoff_sdc
	mkdir -p $(SELFTEST)/handoff_sdc/constraints/epd_quad
	cp constraints/epd_quad/*.sdc $(SELFTEST)/handoff_sdc/constraints/epd_quad/
	cp constraints/grade_133.sdc $(SELFTEST)/handoff_sdc/constraints/
	sed 's|^source /opt/signoff/sdc.tcl$$|source /opt/elsewhere/sdc.tcl|' constraints/environment.sdc \
	  > $(SELFTEST)/handoff_sdc/constraints/environment.sdc
	$(call changed,constraints/environment.sdc,$(SELFTEST)/handoff_sdc/constraints/environment.sdc)
	$(EXPECT_FAILURE) handoff-sdc $(SELFTEST)/handoff_sdc/check.log \
	  $(PYTHON) flow/handoff_sdc.py $(SELFTEST)/handoff_sdc/constraints/epd_quad/func.sdc \
	  --out $(SELFTEST)/handoff_sdc/out --external /opt/signoff/sdc.tcl=keep
