# RELEASE 1.1: PROJECT CHECKS ON THE ECO'D TOP
# Release 1.0's checks on the ECO'd top and release 1.0's partition, and the
# checks of the change. Results go to build/checks/eco, so that release 1.0's
# stay as they are.
ECO_CHECKS     := $(BUILD)/checks/eco
ECO_SUMMARY     = $(ECO)/patch/summary.txt
ECO_TOP_LOGS    = $(TOP)/logs/ihp-sg13g2/esraj_epd/base/*.log $(ECO)/eco_route.log

ECO_CHECK_TARGETS = eco-flat-timing eco-clock-report eco-hold-buffers eco-hold-analysis eco-reset-x-rtl \
                    eco-reset-x-netlist eco-scan-chains eco-scan-shift eco-power-bench eco-antenna-strict \
                    eco-liberty-check eco-equivalence eco-equivalence-synth eco-crossing

# Release 1.0's checks run in a make of their own with the ECO'd top as input.
# make -o does not reach such a make, so files that the checks must read as
# they stand, where a date misleads make, are named in CHECKS_AS_IS.
CHECKS_AS_IS   ?=
AS_IS           = --no-print-directory $(foreach file,$(CHECKS_AS_IS),-o $(file))
ECO_FINAL_CHECKS = CHECKS=$(ECO_CHECKS) CHECK_QUAD_NETLIST=$(QUAD_FINAL)/epd_quad.v CHECK_TOP_NETLIST=$(ECO_FINAL)/esraj_epd.v \
                   CHECK_QUAD_SPEF=$(QUAD_FINAL)/epd_quad_%corner%.spef \
                   CHECK_TOP_SPEF=$(ECO_FINAL)/esraj_epd_%corner%.spef CHECK_CLOCK_TREE=1

# Every check runs and is timed, and the target fails at the end if any failed.
.PHONY: checks-eco $(ECO_CHECK_TARGETS)
checks-eco:
	@status=0; failed=""; \
	for check in $(ECO_CHECK_TARGETS); do \
	  start=$$(date +%s); \
	  $(MAKE) $(AS_IS) $$check || { status=1; failed="$$failed $$check"; }; \
	  echo "checks-eco: $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$status -ne 0 ]; then echo "checks-eco: FAIL:$$failed"; else echo "checks-eco: PASS"; fi; \
	exit $$status

# FLAT TIMING AND CLOCKS
eco-flat-timing:
	$(MAKE) $(AS_IS) flat-timing $(ECO_FINAL_CHECKS)
eco-clock-report:
	$(MAKE) $(AS_IS) clock-report $(ECO_FINAL_CHECKS)

# HOLD BUFFERS
# The top's hold buffers are those of the release flow's logs, less those
# that the ECO removed with the old cones, and the ECO stage's own.
eco-hold-buffers: $(QUAD_FINAL)/epd_quad.def $(ECO_FINAL)/esraj_epd.def $(ECO)/removed.txt $(HOLD_BUFFER_INPUTS)
	rm -rf $(ECO_CHECKS)/hold_buffers
	mkdir -p $(ECO_CHECKS)/hold_buffers
	status=0; \
	$(hold_buffers) --level epd_quad --def $(QUAD_FINAL)/epd_quad.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(QUAD_LEFS) --logs '$(QUAD)/logs/ihp-sg13g2/epd_quad/base/*.log' --out $(ECO_CHECKS)/hold_buffers/epd_quad.txt \
	  || status=1; \
	$(hold_buffers) --level esraj_epd_eco --def $(ECO_FINAL)/esraj_epd.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef \
	  --logs $(foreach log,$(ECO_TOP_LOGS),'$(log)') --removed $(ECO)/removed.txt \
	  --out $(ECO_CHECKS)/hold_buffers/esraj_epd_eco.txt || status=1; \
	exit $$status

# HOLD BY EXPOSURE
# The analysis reads a build folder with the flow's folders and sign-off's run
# of each level. The ECO's is made of links: the release's flow folders, and
# sign-off's run of the ECO'd top in place of the top's. Before repair is
# therefore the release's tree stage.
ECO_SIGNOFF      ?= $(SIGNOFF_OUT)/esraj_epd_eco
ECO_HOLD_INPUTS   = $(TOP_RESULTS)/4_1_cts.odb $(ECO_SIGNOFF)/layout/final.odb $(ECO)/removed.txt \
                    $(TOP)/floorplan.mk $(QUAD_ABSTRACT)/epd_quad_fast.lib flow/layer_rc.tcl scripts/hold_exposure.tcl \
                    scripts/hold_exposure.py scripts/hold_exposure_eco.py scripts/correlation.py
# $(call eco_hold_analysis,OUT,REMOVED)
define eco_hold_analysis
	rm -rf $(1)
	mkdir -p $(1)/build/flow $(1)/build/signoff
	ln -s $(TOP) $(1)/build/flow/esraj_epd
	ln -s $(QUAD) $(1)/build/flow/epd_quad
	ln -s $(abspath $(ECO_SIGNOFF)) $(1)/build/signoff/esraj_epd
	$(PYTHON) scripts/hold_exposure_eco.py --eco-log $(ECO)/eco_route.log --removed $(2) \
	  --build $(1)/build --out $(1) --levels esraj_epd --flow-timer "$(FLOW_TIMER)" \
	  --signoff-timer "$(HOLD_SIGNOFF_TIMER)" --layer-rc flow/layer_rc.tcl --taken-back '$(REPAIR_TAKEN_BACK)'
endef
eco-hold-analysis: $(ECO_HOLD_INPUTS)
	$(call eco_hold_analysis,$(ECO_CHECKS)/hold_analysis,$(ECO)/removed.txt)

# FOUR-STATE RESET
# The patched sources are older than the mark that their patch step leaves
# last, so the mark stands for them as a prerequisite.
eco-reset-x-rtl: $(ECO_SRC)/rtl.applied $(TOP_MODELS) $(RESET_X_INPUTS)
	$(reset_x_top) --label esraj_epd_eco_rtl --files $(TOP_MODELS) $(ECO_RTL_FILES) \
	  --work $(ECO_CHECKS)/reset_x/esraj_epd_eco_rtl
eco-reset-x-netlist:
	$(MAKE) $(AS_IS) reset-x-top-netlist $(ECO_FINAL_CHECKS)

# SCAN CHAINS
# The chain file of the ECO'd top against the chains traced in its netlist,
# with every added register on a chain, and then the shift through them all.
scan_chain_file = $(PYTHON) scripts/scan_chain_file.py --top esraj_epd --scan-in scan_in --scan-out scan_out \
                  --scan-data SCD --liberty $(CHECK_LIBS_slow) --netlist $(ECO_FINAL)/esraj_epd.v $(QUAD_FINAL)/epd_quad.v
ECO_CHAIN_INPUTS = $(ECO_FINAL)/esraj_epd.v $(QUAD_FINAL)/epd_quad.v $(ECO_SUMMARY) $(CHECK_LIBS_slow) \
                   scripts/scan_chain_file.py scripts/scan_shift.py scripts/netlist.py
eco-scan-chains: $(ECO_FINAL)/esraj_epd.chains $(ECO_CHAIN_INPUTS)
	$(scan_chain_file) --label esraj_epd_eco --chains $< --registers $(ECO_SUMMARY)
eco-scan-shift:
	$(MAKE) $(AS_IS) scan-shift-top $(ECO_FINAL_CHECKS)

# POWER CHECKS IN THE BENCH
# The patched RTL and bench, with the cases of the error limit.
eco-power-bench: $(ECO_SRC)/rtl.applied $(ECO_SRC)/tb.applied designs/esraj_epd_eco.json tb/epd_power_check.sv \
                 scripts/power_bench.py
	$(PYTHON) scripts/power_bench.py --design designs/esraj_epd_eco.json --simulator $(BENCH_SIM) \
	  --models $(TOP_MODELS) --checks tb/epd_power_check.sv --out $(ECO_CHECKS)/power_bench

# STRICT ANTENNA CHECK
# The partitions' GDS is release 1.0's, and the top's merged GDS holds them.
eco-antenna-strict: $(ECO_FINAL)/esraj_epd.gds $(ANTENNA_INPUTS)
	$(antenna_strict) --gds $< --top esraj_epd --label esraj_epd_eco --work $(ECO_CHECKS)/antenna_strict/esraj_epd

# TIMING MODELS AGAINST THE ECO'D TOP
# The models are written as make handoff writes them, one session a corner
# on the ECO'd database and extraction, and compared as liberty-check does.
ECO_MODELS    := $(ECO_CHECKS)/models
ECO_MODEL_SDC := $(ECO_MODELS)/model_sdc/func.sdc
$(ECO_MODEL_SDC): $(TOP_CONSTRAINTS) flow/handoff_sdc.py
	rm -rf $(dir $@)
	$(PYTHON) flow/handoff_sdc.py constraints/esraj_epd/func.sdc --out $(dir $@) --drop set_driving_cell \
	  --external /opt/signoff/sdc.tcl=keep

ECO_MODEL_VIEWS = $(LIBERTY_CORNERS:%=$(ECO_MODELS)/views/esraj_epd_%.lib)
$(firstword $(ECO_MODEL_VIEWS)): $(ECO_FINAL)/esraj_epd.def $(ECO_RESULTS)/6_final.odb \
                                 $(LIBERTY_CORNERS:%=$(ECO_FINAL)/esraj_epd_%.spef) $(QUAD_VIEWS) $(ECO_MODEL_SDC) \
                                 flow/handoff_views.tcl
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(foreach corner,$(LIBERTY_CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(call top_corner_libs,$(corner))" VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(ECO_FINAL)/esraj_epd_$(corner).spef VIEW_SDC=$(ECO_MODEL_SDC) VIEW_NAME=esraj_epd VIEW_DIR=$(dir $@) \
	  $(call layout_script,flow/handoff_views.tcl,$(dir $@)$(corner).log);)
$(wordlist 2,$(words $(ECO_MODEL_VIEWS)),$(ECO_MODEL_VIEWS)): $(firstword $(ECO_MODEL_VIEWS))
	$(written_after)
$(ECO_MODELS)/lib/%.lib: $(ECO_MODELS)/views/%.lib
	mkdir -p $(dir $@)
	$(call unstamp,$<,$@)

$(ECO_CHECKS)/liberty/%.txt: $(ECO_FINAL)/esraj_epd.v $(ECO_FINAL)/esraj_epd_%.spef $(QUAD_ABSTRACT)/epd_quad_%.lib \
                             $(TOP_CONSTRAINTS) scripts/liberty_check.tcl
	mkdir -p $(dir $@)
	CHECK_CORNER=$* CHECK_LIBS="$(call top_corner_libs,$*)" CHECK_TOP=esraj_epd CHECK_NETLIST=$< \
	CHECK_SPEF=$(ECO_FINAL)/esraj_epd_$*.spef CHECK_SDC=constraints/esraj_epd/func.sdc CHECK_REPORT=$@.tmp \
	  $(call layout_script,scripts/liberty_check.tcl,$(dir $@)$*.log)
	mv $@.tmp $@

eco-liberty-check: $(LIBERTY_CORNERS:%=$(ECO_CHECKS)/liberty/%.txt) $(LIBERTY_CORNERS:%=$(ECO_MODELS)/lib/esraj_epd_%.lib) \
                   scripts/liberty_check.py
	status=0; for corner in $(LIBERTY_CORNERS); do \
	  $(liberty_compare) --session $(ECO_CHECKS)/liberty/$$corner.txt --model $(ECO_MODELS)/lib/esraj_epd_$$corner.lib \
	    || status=1; \
	done; exit $$status

# EQUIVALENCE
# The ECO'd netlist against the patched RTL, as the partition's placed netlist
# against its RTL in CI, with the partitions as boxes and the record memory by
# its model: scan held off in functional mode and the scan outputs removed.
# The partitions' scan inputs are taken off their box in both designs, and
# in the synthesis stages that guide the search, because the netlist stitches
# them into the top's chains while the RTL ties them to the scan ports. The
# partition's own proof shows that with scan_en at 0 they reach nothing but
# its scan outputs. The second job proves the ECO'd netlist equal to the
# patched RTL's synthesized netlist.
ECO_EQUIV          := $(shell mkdir -p $(ECO_CHECKS) && realpath $(ECO_CHECKS))/equivalence
ECO_EQUIV_LIBS      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS)
ECO_EQUIV_CONSTANTS = test_mode=0 scan_en=0 sclk=0
ECO_EQUIV_INPUTS    = $(ECO_FINAL)/esraj_epd.v $(TOP_LIBS) scripts/remove_ports.py scripts/remove_box_pins.py

# $(call box_scan_inputs,FILES) takes the partitions' scan inputs off FILES in place
define box_scan_inputs
	for file in $(1); do \
	  $(PYTHON) scripts/remove_box_pins.py $$file $$file.tmp --module epd_quad --pin scan_in && mv $$file.tmp $$file \
	    || exit 1; \
	done
endef

# $(call eco_rtl_equivalence,JOB_DIR,NETLIST,RTL_FILES,STAGES)
define eco_rtl_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(call reference,esraj_epd,$(1)/in/ref.v,$(3),epd_quad,$(TOP_LIBS),scan_out)
	$(PYTHON) scripts/remove_ports.py $(2) $(1)/in/net.v --port scan_out
	cp -r $(4) $(1)/in/stages
	$(call box_scan_inputs,$(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/net.v $$(grep -l '^ *epd_quad ' $(1)/in/stages/*.v))
	$(call top_equivalence,$(1),esraj_epd,vclk mclk,$(ECO_EQUIV_CONSTANTS),$(ECO_EQUIV_LIBS),rtl)
endef

# $(call eco_netlist_equivalence,JOB_DIR,NETLIST,GOLDEN_NETLIST,RTL_FILES)
# The boxes come from a reference of RTL_FILES.
define eco_netlist_equivalence
	rm -rf $(1) && mkdir -p $(1)/in $(1)/boxes
	$(call reference,esraj_epd,$(1)/boxes/ref.v,$(4),epd_quad,$(TOP_LIBS),scan_out)
	cp $(1)/boxes/ref.v.boxes $(1)/in/ref.v.boxes
	$(PYTHON) scripts/remove_ports.py $(3) $(1)/in/ref.v --port scan_out
	$(PYTHON) scripts/remove_ports.py $(2) $(1)/in/net.v --port scan_out
	$(call box_scan_inputs,$(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/net.v)
	$(call top_equivalence,$(1),esraj_epd,vclk mclk,$(ECO_EQUIV_CONSTANTS),$(ECO_EQUIV_LIBS),netlist)
endef

eco-equivalence: $(ECO_EQUIV_INPUTS) $(ECO_SRC)/rtl.applied $(ECO)/synth/netlist.v
	$(call eco_rtl_equivalence,$(ECO_EQUIV)/rtl,$(ECO_FINAL)/esraj_epd.v,$(ECO_RTL_FILES),$(ECO)/synth/stages)
eco-equivalence-synth: $(ECO_EQUIV_INPUTS) $(ECO_SRC)/rtl.applied $(ECO)/synth/netlist.v
	$(call eco_netlist_equivalence,$(ECO_EQUIV)/synth,$(ECO_FINAL)/esraj_epd.v,$(ECO)/synth/netlist.v,$(ECO_RTL_FILES))

# THE NEW REGISTER'S PATHS
# Setup and hold of every path from ERR_LIMIT in the register block to its
# copy in the LMS engine, and of every path from and into the registers that
# the change adds or changes, on the ECO'd netlist and extraction with the
# partitions by their views, in both modes at the slow and fast corners.
ECO_PATHS_INPUTS = $(ECO_FINAL)/esraj_epd.v $(call corner_files,$(ECO_FINAL)/esraj_epd_%corner%.spef) \
                   $(call corner_files,$(CHECK_QUAD_VIEWS)) $(CHECK_LIBS_slow) $(CHECK_LIBS_fast) $(TOP_CONSTRAINTS) \
                   scripts/flat_design.tcl scripts/eco_paths.tcl
# $(call eco_paths,OUT,SDC_DIR)
define eco_paths
	rm -rf $(1) && mkdir -p $(1)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) libs="$(CHECK_LIBS_slow)" ;; fast) libs="$(CHECK_LIBS_fast)" ;; esac; \
	  ( FLAT_TOP=esraj_epd FLAT_PARTITIONS="$(PARTITIONS)" FLAT_TOP_NETLIST=$(ECO_FINAL)/esraj_epd.v \
	    FLAT_PARTITION_VIEWS=$(subst %corner%,$$corner,$(CHECK_QUAD_VIEWS)) \
	    FLAT_TOP_SPEF=$(ECO_FINAL)/esraj_epd_$$corner.spef FLAT_PROPAGATED=1 FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SDC=$(2)/$$mode.sdc FLAT_LIBS="$$libs" ECO_SUMMARY=$(ECO_SUMMARY) \
	    ECO_CROSSING_FROM='u_regs/err_limit*' ECO_CROSSING_TO='u_lms/err_limit_q*' \
	    ECO_CROSSING_CLOCKS_func="aclk vclk" ECO_CROSSING_CLOCKS_shift="sclk sclk" \
	    ECO_PATHS_REPORT=$(1)/paths.txt FLAT_FIGURES=$(1)/figures.txt \
	    $(call layout_script,scripts/eco_paths.tcl,$(1)/$${mode}_$$corner.log) ) > /dev/null || status=1; \
	  sed -n 's/^FIGURE //p; /^FLAT-ERROR/p; /: no .* path into /p; /no single-cycle path/p' \
	    $(1)/$${mode}_$$corner.log; \
	done; done; exit $$status
endef
eco-crossing: $(ECO_PATHS_INPUTS) $(ECO_SUMMARY)
	$(call eco_paths,$(ECO_CHECKS)/paths,constraints/esraj_epd)

# SELF-TESTS
# Each new check of the change on one planted fault, as in selftest.mk.
ECO_SELFTEST := $(SELFTEST)/eco
.PHONY: selftest-eco selftest-eco-hold-buffers selftest-eco-hold-analysis selftest-eco-scan-chains \
        selftest-eco-equivalence selftest-eco-crossing
selftest-eco: selftest-eco-hold-buffers selftest-eco-scan-chains selftest-eco-equivalence selftest-eco-crossing \
              selftest-eco-hold-analysis

# HOLD BUFFERS: the ECO's list of removed cells without its hold buffers
selftest-eco-hold-buffers: $(ECO_FINAL)/esraj_epd.def $(ECO)/removed.txt $(HOLD_BUFFER_INPUTS) $(EXPECT_FAILURE)
	rm -rf $(ECO_SELFTEST)/hold_buffers
	mkdir -p $(ECO_SELFTEST)/hold_buffers
	grep -Ev '^hold[0-9]+$$' $(ECO)/removed.txt > $(ECO_SELFTEST)/hold_buffers/removed.txt || true
	$(call changed,$(ECO)/removed.txt,$(ECO_SELFTEST)/hold_buffers/removed.txt)
	$(EXPECT_FAILURE) eco-hold-buffers $(ECO_SELFTEST)/hold_buffers/check.log \
	  $(hold_buffers) --level esraj_epd_eco --def $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef \
	  --logs $(foreach log,$(ECO_TOP_LOGS),'$(log)') --removed $(ECO_SELFTEST)/hold_buffers/removed.txt

# HOLD BY EXPOSURE: the same list, which the count of the final layout's hold
# buffers against the logs must catch
selftest-eco-hold-analysis: $(ECO_HOLD_INPUTS) $(EXPECT_FAILURE)
	rm -rf $(ECO_SELFTEST)/hold_analysis
	mkdir -p $(ECO_SELFTEST)/hold_analysis
	grep -Ev '^hold[0-9]+$$' $(ECO)/removed.txt > $(ECO_SELFTEST)/hold_analysis/removed.txt || true
	$(call changed,$(ECO)/removed.txt,$(ECO_SELFTEST)/hold_analysis/removed.txt)
	$(EXPECT_FAILURE) eco-hold-analysis $(ECO_SELFTEST)/hold_analysis/check.log \
	  $(MAKE) -s --no-print-directory selftest-eco-hold-analysis-run
.PHONY: selftest-eco-hold-analysis-run
selftest-eco-hold-analysis-run:
	$(call eco_hold_analysis,$(ECO_SELFTEST)/hold_analysis/out,$(ECO_SELFTEST)/hold_analysis/removed.txt)

# SCAN CHAINS: the chain file without the added registers of the register block
selftest-eco-scan-chains: $(ECO_FINAL)/esraj_epd.chains $(ECO_CHAIN_INPUTS) $(EXPECT_FAILURE)
	rm -rf $(ECO_SELFTEST)/scan_chains
	mkdir -p $(ECO_SELFTEST)/scan_chains
	awk '$$3 !~ /^u_regs\/err_limit\[/ { print $$1, ++at[$$1], $$3, $$4 }' $< > $(ECO_SELFTEST)/scan_chains/esraj_epd.chains
	$(call changed,$<,$(ECO_SELFTEST)/scan_chains/esraj_epd.chains)
	$(EXPECT_FAILURE) eco-scan-chains $(ECO_SELFTEST)/scan_chains/check.log \
	  $(scan_chain_file) --label esraj_epd_eco --chains $(ECO_SELFTEST)/scan_chains/esraj_epd.chains \
	  --registers $(ECO_SUMMARY)
	@grep -Eq '^scan_chain_file_esraj_epd_eco_added_registers_off_chains [1-9][0-9]* 0 FAIL$$' \
	  $(ECO_SELFTEST)/scan_chains/check.log || \
	  { echo "SELFTEST eco-scan-chains: FAIL: the check failed without counting the added registers"; exit 1; }

# EQUIVALENCE: release 1.0's RTL, which has no ERR_LIMIT, as the reference
selftest-eco-equivalence: $(ECO_EQUIV_INPUTS) $(RTL_FILES) $(TOP)/synth/netlist.v $(EXPECT_FAILURE)
	rm -rf $(ECO_SELFTEST)/equivalence
	$(EXPECT_FAILURE) eco-equivalence $(ECO_SELFTEST)/equivalence.log \
	  $(MAKE) -s --no-print-directory selftest-eco-equivalence-run
	@grep -q 'NOT-EQUIVALENT (exit 1)' $(ECO_SELFTEST)/equivalence.log || \
	  { echo "SELFTEST eco-equivalence: FAIL: the proof failed without finding a difference"; exit 1; }
.PHONY: selftest-eco-equivalence-run
selftest-eco-equivalence-run:
	$(call eco_rtl_equivalence,$(ECO_SELFTEST)/equivalence/rtl,$(ECO_FINAL)/esraj_epd.v,$(RTL_FILES),$(TOP)/synth/stages)

# NEW REGISTER'S PATHS: the register block's ERR_LIMIT cut from the LMS engine by a false path
selftest-eco-crossing: $(ECO_PATHS_INPUTS) $(ECO_SUMMARY) $(EXPECT_FAILURE)
	rm -rf $(ECO_SELFTEST)/crossing
	mkdir -p $(ECO_SELFTEST)/crossing/constraints/esraj_epd
	cp constraints/environment.sdc $(ECO_SELFTEST)/crossing/constraints/
	cp constraints/esraj_epd/*.sdc $(ECO_SELFTEST)/crossing/constraints/esraj_epd/
	echo 'set_false_path -from [get_cells {u_regs/err_limit*}] -to [get_cells {u_lms/err_limit_q*}]' \
	  >> $(ECO_SELFTEST)/crossing/constraints/esraj_epd/func.sdc
	$(call changed,constraints/esraj_epd/func.sdc,$(ECO_SELFTEST)/crossing/constraints/esraj_epd/func.sdc)
	$(EXPECT_FAILURE) eco-crossing $(ECO_SELFTEST)/crossing/check.log \
	  $(MAKE) -s --no-print-directory selftest-eco-crossing-run
	@grep -q '^eco_crossing_setup_func_slow none 0.000 FAIL$$' $(ECO_SELFTEST)/crossing/check.log || \
	  { echo "SELFTEST eco-crossing: FAIL: the check failed without missing the crossing"; exit 1; }
.PHONY: selftest-eco-crossing-run
selftest-eco-crossing-run:
	$(call eco_paths,$(ECO_SELFTEST)/crossing/out,$(ECO_SELFTEST)/crossing/constraints/esraj_epd)
