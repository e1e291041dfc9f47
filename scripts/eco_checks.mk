# PROJECT CHECKS ON AN ECO'D TOP
# Release 1.0's checks on the top of an ECO release and on release 1.0's
# partition, and the checks of the change, made for each ECO by the template
# at the end. Release 1.1 is the ECO eco on release 1.0's routed top, and
# release 1.2 the ECO eco12 on release 1.1's. Results go to build/checks/ECO
# and build/selftest/ECO, so that release 1.0's stay as they are.
ECO_RELEASES = $(foreach stage,$(ECO_STAGES),$($(stage)_NAME))

# FOLDERS BY ECO
# The ECO stage's own variables, found from the ECO's name. An empty name
# stands for release 1.0. eco_chain lists the ECOs from release 1.0 up to the
# one named, in their order.
eco_stage_value   = $($(ECO_PREFIX_$(1))_$(2))
eco_before        = $(if $(call eco_stage_value,$(1),BEFORE),$($(call eco_stage_value,$(1),BEFORE)_NAME))
eco_build_dir     = $($(ECO_PREFIX_$(1)))
eco_final_dir     = $(call eco_stage_value,$(1),FINAL)
eco_results_dir   = $(call eco_stage_value,$(1),RESULTS)
eco_checks_dir    = $(BUILD)/checks/$(1)
eco_selftest_dir  = $(SELFTEST)/$(1)
eco_chain         = $(if $(1),$(call eco_chain,$(call eco_before,$(1))) $(1))
eco_chain_files   = $(foreach stage,$(call eco_chain,$(1)),$(call eco_build_dir,$(stage))/$(2))
release_rtl_files = $(if $(1),$(call eco_stage_value,$(1),RTL_FILES),$(RTL_FILES))
release_rtl_mark  = $(if $(1),$(call eco_stage_value,$(1),SRC)/rtl.applied,$(RTL_FILES))
release_synth_dir = $(if $(1),$(call eco_build_dir,$(1)),$(TOP))/synth

ECO_CHECK_NAMES  = flat-timing clock-report hold-buffers hold-analysis reset-x-rtl reset-x-netlist scan-chains \
                   scan-shift power-bench antenna-strict liberty-check equivalence equivalence-synth crossing

# Release 1.0's checks run in a make of their own with the ECO'd top as input.
# make -o does not reach such a make, so files that the checks must read as
# they stand, where a date misleads make, are named in CHECKS_AS_IS.
CHECKS_AS_IS   ?=
AS_IS           = --no-print-directory $(foreach file,$(CHECKS_AS_IS),-o $(file))
eco_final_checks = CHECKS=$(call eco_checks_dir,$(1)) CHECK_CLOCK_TREE=1 \
                   CHECK_QUAD_NETLIST=$(QUAD_FINAL)/epd_quad.v CHECK_QUAD_SPEF=$(QUAD_FINAL)/epd_quad_%corner%.spef \
                   CHECK_TOP_NETLIST=$(call eco_final_dir,$(1))/esraj_epd.v \
                   CHECK_TOP_SPEF=$(call eco_final_dir,$(1))/esraj_epd_%corner%.spef

# Every check runs and is timed, and the target fails at the end if any failed.
define run_eco_checks
	status=0; failed=""; \
	for check in $(addprefix $(1)-,$(ECO_CHECK_NAMES)); do \
	  start=$$(date +%s); \
	  $(RUN_MAKE) $(AS_IS) $$check || { status=1; failed="$$failed $$check"; }; \
	  echo "checks-$(1): $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$status -ne 0 ]; then echo "checks-$(1): FAIL:$$failed"; else echo "checks-$(1): PASS"; fi; \
	exit $$status
endef

# HOLD BUFFERS
# The top's stages are those of the release flow, then the ECO stage and the
# final stage of each ECO up to this one. An ECO stage must remove exactly the
# hold buffers that its list of removed cells names.
# $(call eco_hold_buffers,ECO,WORK[,LISTS]) takes the ECO stages' lists from
# LISTS (removed_ECO.txt), where given.
eco_hold_stages  = $(foreach stage,$(call eco_chain,$(1)),\
                     --stage $(stage)/6_1_fill $(call eco_results_dir,$(stage))/6_1_fill.odb \
                     $(call eco_build_dir,$(stage))/eco_route.log \
                     --removed $(stage)/6_1_fill $(if $(2),$(2)/removed_$(stage).txt,$(call eco_build_dir,$(stage))/removed.txt) \
                     --stage $(stage)/6_final $(call eco_results_dir,$(stage))/6_final.odb \
                     $(TOP)/logs/ihp-sg13g2/esraj_epd/$(stage)/6_report.log \
                     --logs '$(TOP)/logs/ihp-sg13g2/esraj_epd/$(stage)/*.log')
eco_hold_buffers = $(hold_buffers) --level esraj_epd_$(1) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) \
                   $(QUAD_ABSTRACT)/epd_quad.lef --work $(2) \
                   $(call hold_stages,$(TOP_RESULTS),$(TOP)/logs/ihp-sg13g2/esraj_epd/base/*.log,$(call eco_final_dir,$(1))/esraj_epd.def) \
                   $(call eco_hold_stages,$(1),$(3))
define eco_hold_buffer_check
	rm -rf $(call eco_checks_dir,$(1))/hold_buffers
	mkdir -p $(call eco_checks_dir,$(1))/hold_buffers
	status=0; \
	$(hold_buffers) --level epd_quad --def $(QUAD_FINAL)/epd_quad.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(QUAD_LEFS) $(call hold_stages,$(QUAD_RESULTS),$(QUAD)/logs/ihp-sg13g2/epd_quad/base/*.log,$(QUAD_FINAL)/epd_quad.def) \
	  --work $(call eco_checks_dir,$(1))/hold_buffers/epd_quad --out $(call eco_checks_dir,$(1))/hold_buffers/epd_quad.txt \
	  || status=1; \
	$(call eco_hold_buffers,$(1),$(call eco_checks_dir,$(1))/hold_buffers/esraj_epd_$(1)) \
	  --def $(call eco_final_dir,$(1))/esraj_epd.def --out $(call eco_checks_dir,$(1))/hold_buffers/esraj_epd_$(1).txt \
	  || status=1; \
	exit $$status
endef

# HOLD BY EXPOSURE
# The analysis reads a build folder with the flow's folders and sign-off's run
# of each level. The ECO's is made of links: the release's flow folders, and
# sign-off's run of the ECO'd top in place of the top's. Before repair is
# therefore release 1.0's tree stage.
eco_hold_inputs = $(TOP_RESULTS)/4_1_cts.odb $(SIGNOFF_OUT)/esraj_epd_$(1)/layout/final.odb \
                  $(call eco_chain_files,$(1),removed.txt) $(TOP)/floorplan.mk $(QUAD_ABSTRACT)/epd_quad_fast.lib \
                  flow/layer_rc.tcl scripts/hold_exposure.tcl scripts/hold_exposure.py scripts/hold_exposure_eco.py \
                  scripts/correlation.py
# $(call eco_hold_analysis,ECO,OUT[,PLANTED]) reads the lists of removed
# cells from PLANTED, where given
# Sign-off's sessions of a grade or release 1.3 name the level's views under
# that build's own folder, which the analysis's build holds as well.
ECO_HOLD_FOLDER = $(patsubst $(PROJECT_ROOT)/build/%,%,$(BUILD))
define eco_hold_analysis
	rm -rf $(2)
	mkdir -p $(2)/build/flow $(2)/build/signoff
	ln -s $(TOP) $(2)/build/flow/esraj_epd
	ln -s $(QUAD) $(2)/build/flow/epd_quad
	ln -s $(abspath $(SIGNOFF_OUT)/esraj_epd_$(1)) $(2)/build/signoff/esraj_epd
	$(if $(filter-out $(PROJECT_ROOT)/build,$(BUILD)),mkdir -p $(2)/build/$(ECO_HOLD_FOLDER)/flow && \
	  ln -s $(TOP) $(2)/build/$(ECO_HOLD_FOLDER)/flow/esraj_epd && ln -s $(QUAD) $(2)/build/$(ECO_HOLD_FOLDER)/flow/epd_quad)
	$(PYTHON) scripts/hold_exposure_eco.py --eco-log $(call eco_chain_files,$(1),eco_route.log) \
	  --removed $(if $(3),$(call eco_planted_removed,$(1),$(3)),$(call eco_chain_files,$(1),removed.txt)) \
	  --build $(2)/build --out $(2) --levels esraj_epd --flow-timer "$(FLOW_TIMER)" \
	  --signoff-timer "$(HOLD_SIGNOFF_TIMER)" --layer-rc flow/layer_rc.tcl --taken-back '$(REPAIR_TAKEN_BACK)'
endef

# SCAN CHAINS
# The chain file of the ECO'd top against the chains traced in its netlist,
# with every register that an ECO up to this one added on a chain.
eco_scan_chain_file = $(PYTHON) scripts/scan_chain_file.py --top esraj_epd --scan-in scan_in --scan-out scan_out \
                      --scan-data SCD --liberty $(CHECK_LIBS_slow) \
                      --netlist $(call eco_final_dir,$(1))/esraj_epd.v $(QUAD_FINAL)/epd_quad.v \
                      --label esraj_epd_$(1) --registers $(call eco_chain_files,$(1),patch/summary.txt)
eco_chain_inputs    = $(call eco_final_dir,$(1))/esraj_epd.v $(QUAD_FINAL)/epd_quad.v \
                      $(call eco_chain_files,$(1),patch/summary.txt) $(CHECK_LIBS_slow) \
                      scripts/scan_chain_file.py scripts/scan_shift.py scripts/netlist.py

# TIMING MODELS AGAINST THE ECO'D TOP
# The models are written as make handoff writes them, one session a corner
# on the ECO'd database and extraction, and compared as liberty-check does.
eco_models_dir  = $(call eco_checks_dir,$(1))/models
eco_model_views = $(LIBERTY_CORNERS:%=$(call eco_models_dir,$(1))/views/esraj_epd_%.lib)
define eco_model_sdc
	rm -rf $(dir $@)
	$(PYTHON) flow/handoff_sdc.py $(TOP_SDC_DIR)/func.sdc --out $(dir $@) --drop set_driving_cell \
	  --external /opt/signoff/sdc.tcl=keep
endef
define eco_write_models
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(foreach corner,$(LIBERTY_CORNERS),\
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(call top_corner_libs,$(corner))" VIEW_ODB=$(call eco_results_dir,$(1))/6_final.odb \
	  VIEW_SPEF=$(call eco_final_dir,$(1))/esraj_epd_$(corner).spef VIEW_SDC=$(call eco_models_dir,$(1))/model_sdc/func.sdc \
	  VIEW_NAME=esraj_epd VIEW_DIR=$(dir $@) $(call layout_script,flow/handoff_views.tcl,$(dir $@)$(corner).log);)
endef
define eco_liberty_session
	mkdir -p $(dir $@)
	CHECK_CORNER=$* CHECK_LIBS="$(call top_corner_libs,$*)" CHECK_TOP=esraj_epd CHECK_NETLIST=$< \
	CHECK_SPEF=$(call eco_final_dir,$(1))/esraj_epd_$*.spef CHECK_SDC=$(TOP_SDC_DIR)/func.sdc CHECK_REPORT=$@.tmp \
	  $(call layout_script,scripts/liberty_check.tcl,$(dir $@)$*.log)
	mv $@.tmp $@
endef
define eco_liberty_check
	status=0; for corner in $(LIBERTY_CORNERS); do \
	  $(liberty_compare) --session $(call eco_checks_dir,$(1))/liberty/$$corner.txt \
	    --model $(call eco_models_dir,$(1))/lib/esraj_epd_$$corner.lib || status=1; \
	done; exit $$status
endef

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
ECO_EQUIV_ROOT     := $(call build_path,$(BUILD))/checks
eco_equivalence_dir = $(ECO_EQUIV_ROOT)/$(1)/equivalence
ECO_EQUIV_LIBS      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS)
ECO_EQUIV_CONSTANTS = test_mode=0 scan_en=0 sclk=0
eco_equiv_inputs    = $(call eco_final_dir,$(1))/esraj_epd.v $(TOP_LIBS) scripts/remove_ports.py scripts/remove_box_pins.py

# $(call box_scan_inputs,FILES) takes the partitions' scan inputs off FILES in place
define box_scan_inputs
	for file in $(1); do \
	  $(PYTHON) scripts/remove_box_pins.py $$file $$file.tmp --module epd_quad --pin scan_in && mv $$file.tmp $$file \
	    || exit 1; \
	done
endef

# $(call eco_rtl_equivalence,JOB_DIR,ECO,RELEASE[,NETLIST]) proves NETLIST,
# by default the ECO'd netlist, equal to the RTL of RELEASE, named by its ECO
define eco_rtl_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(call reference,esraj_epd,$(1)/in/ref.v,$(call release_rtl_files,$(3)),epd_quad,$(TOP_LIBS),scan_out)
	$(PYTHON) scripts/remove_ports.py $(or $(4),$(call eco_final_dir,$(2))/esraj_epd.v) $(1)/in/net.v --port scan_out
	cp -r $(call release_synth_dir,$(3))/stages $(1)/in/stages
	$(call box_scan_inputs,$(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/net.v $$(grep -l '^ *epd_quad ' $(1)/in/stages/*.v))
	$(call top_equivalence,$(1),esraj_epd,vclk mclk,$(ECO_EQUIV_CONSTANTS),$(ECO_EQUIV_LIBS),rtl)
endef

# $(call eco_netlist_equivalence,JOB_DIR,ECO) proves the ECO'd netlist equal
# to the synthesized netlist of the ECO's RTL, with the boxes from a reference
# of that RTL
define eco_netlist_equivalence
	rm -rf $(1) && mkdir -p $(1)/in $(1)/boxes
	$(call reference,esraj_epd,$(1)/boxes/ref.v,$(call release_rtl_files,$(2)),epd_quad,$(TOP_LIBS),scan_out)
	cp $(1)/boxes/ref.v.boxes $(1)/in/ref.v.boxes
	$(PYTHON) scripts/remove_ports.py $(call release_synth_dir,$(2))/netlist.v $(1)/in/ref.v --port scan_out
	$(PYTHON) scripts/remove_ports.py $(call eco_final_dir,$(2))/esraj_epd.v $(1)/in/net.v --port scan_out
	$(call box_scan_inputs,$(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/net.v)
	$(call top_equivalence,$(1),esraj_epd,vclk mclk,$(ECO_EQUIV_CONSTANTS),$(ECO_EQUIV_LIBS),netlist)
endef

# ERR_LIMIT'S CROSSING AND THE CHANGED REGISTERS' PATHS
# Setup and hold of every path from ERR_LIMIT in the register block to its
# copy in the LMS engine, which release 1.1 added, and of every path from and
# into the registers that the ECO adds or changes, on the ECO'd netlist and
# extraction with the partitions by their views, in both modes at the slow
# and fast corners. An ECO with NAME_NO_CROSSING set adds no register that
# crosses a clock domain, and its paths are judged alone.
ECO_CROSSING_FROM = u_regs/err_limit*
ECO_CROSSING_TO   = u_lms/err_limit_q*
eco_paths_inputs  = $(call eco_final_dir,$(1))/esraj_epd.v \
                    $(call corner_files,$(call eco_final_dir,$(1))/esraj_epd_%corner%.spef) \
                    $(call corner_files,$(CHECK_QUAD_VIEWS)) $(CHECK_LIBS_slow) $(CHECK_LIBS_fast) $(TOP_CONSTRAINTS) \
                    $(call eco_chain_files,$(1),patch/summary.txt) scripts/flat_design.tcl scripts/eco_paths.tcl
# $(call eco_paths,ECO,OUT,SDC_DIR)
define eco_paths
	rm -rf $(2) && mkdir -p $(2)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) libs="$(CHECK_LIBS_slow)" ;; fast) libs="$(CHECK_LIBS_fast)" ;; esac; \
	  ( FLAT_TOP=esraj_epd FLAT_PARTITIONS="$(PARTITIONS)" FLAT_TOP_NETLIST=$(call eco_final_dir,$(1))/esraj_epd.v \
	    FLAT_PARTITION_VIEWS=$(subst %corner%,$$corner,$(CHECK_QUAD_VIEWS)) \
	    FLAT_TOP_SPEF=$(call eco_final_dir,$(1))/esraj_epd_$$corner.spef FLAT_PROPAGATED=1 FLAT_MODE=$$mode \
	    FLAT_CORNER=$$corner FLAT_SDC=$(3)/$$mode.sdc FLAT_LIBS="$$libs" \
	    ECO_SUMMARY=$(call eco_build_dir,$(1))/patch/summary.txt \
	    ECO_CROSSING_SUMMARIES="$(call eco_chain_files,$(1),patch/summary.txt)" \
	    ECO_CROSSING_FROM='$(if $($(1)_NO_CROSSING),,$(ECO_CROSSING_FROM))' ECO_CROSSING_TO='$(ECO_CROSSING_TO)' \
	    ECO_CROSSING_CLOCKS_func="aclk vclk" ECO_CROSSING_CLOCKS_shift="sclk sclk" \
	    ECO_PATHS_REPORT=$(2)/paths.txt FLAT_FIGURES=$(2)/figures.txt \
	    $(call layout_script,scripts/eco_paths.tcl,$(2)/$${mode}_$$corner.log) ) > /dev/null || status=1; \
	  sed -n 's/^FIGURE //p; /^FLAT-ERROR/p; /: no .* path into /p; /no single-cycle path/p' \
	    $(2)/$${mode}_$$corner.log; \
	done; done; exit $$status
endef

# SELF-TESTS
# Each new check of the change on one planted fault, as in selftest.mk.
# $(call removed_without_holds,ECO,DIR) copies the removed lists of the ECO
# and of those before it into DIR without their hold buffers, and stops when
# that changed none of them.
eco_planted_removed = $(foreach stage,$(call eco_chain,$(1)),$(2)/removed_$(stage).txt)
define removed_without_holds
	rm -rf $(2)
	mkdir -p $(2)
	planted=0; for stage in $(foreach stage,$(call eco_chain,$(1)),$(stage):$(call eco_build_dir,$(stage))); do \
	  grep -Ev '^hold[0-9]+$$' $${stage#*:}/removed.txt > $(2)/removed_$${stage%%:*}.txt; \
	  cmp -s $${stage#*:}/removed.txt $(2)/removed_$${stage%%:*}.txt || planted=1; \
	done; \
	if [ $$planted -eq 0 ]; then echo "SELFTEST: planting changed nothing in $(2)"; exit 1; fi
endef

# The register block's ERR_LIMIT taken off the chain file. A stage may plant
# its own cut as NAME_CHAIN_CUT, and its own fault in the patch as
# NAME_CONES_JOINED.
ECO_CHAIN_CUT = awk '$$3 !~ /^u_regs\/err_limit\[/ { print $$1, ++at[$$1], $$3, $$4 }'

# The second register whose data pin the patch moves to a new net is moved
# to the first one's net instead, so that the two cones are joined
ECO_CONES_JOINED = awk '/^set eco_register_pins/ { pins = 1 } \
                        pins && $$2 == "D" && match($$0, /[{]new [^}]*[}]$$/) { \
                          if (net == "") net = substr($$0, RSTART); \
                          else if (!planted++) { sub(/[{]new [^}]*[}]$$/, net); print "planted:" $$0 > "/dev/stderr" } } \
                        { print }'
ECO_SELFTEST_REAL := $(call build_path,$(SELFTEST))

# False path that cuts ERR_LIMIT from the LMS engine
ECO_CROSSING_CUT = set_false_path -from [get_cells {$(ECO_CROSSING_FROM)}] -to [get_cells {$(ECO_CROSSING_TO)}]

# RELEASE TEMPLATE
# $(call eco_release,ECO) makes the targets of one ECO release. Prerequisites
# are expanded once with the template, recipes only when they run.
define eco_release
.PHONY: checks-$(1) $(addprefix $(1)-,$(ECO_CHECK_NAMES))
checks-$(1):
	@+$$(call run_eco_checks,$(1))

# FLAT TIMING AND CLOCKS
$(1)-flat-timing:
	$$(MAKE) $$(AS_IS) flat-timing $$(call eco_final_checks,$(1))
$(1)-clock-report:
	$$(MAKE) $$(AS_IS) clock-report $$(call eco_final_checks,$(1))

# HOLD
$(1)-hold-buffers: $(QUAD_FINAL)/epd_quad.def $(call eco_final_dir,$(1))/esraj_epd.def \
                   $(call eco_chain_files,$(1),removed.txt) $(HOLD_BUFFER_INPUTS)
	$$(call eco_hold_buffer_check,$(1))
$(1)-hold-analysis: $(call eco_hold_inputs,$(1))
	$$(call eco_hold_analysis,$(1),$(call eco_checks_dir,$(1))/hold_analysis)

# FOUR-STATE RESET
# The patched sources are older than the mark that their patch step leaves
# last, so the mark stands for them as a prerequisite.
$(1)-reset-x-rtl: $(call release_rtl_mark,$(1)) $(TOP_MODELS) $(RESET_X_INPUTS)
	$$(reset_x_top) --label esraj_epd_$(1)_rtl --files $$(TOP_MODELS) $$(call release_rtl_files,$(1)) \
	  --work $(call eco_checks_dir,$(1))/reset_x/esraj_epd_$(1)_rtl
$(1)-reset-x-netlist:
	$$(MAKE) $$(AS_IS) reset-x-top-netlist $$(call eco_final_checks,$(1))

# SCAN CHAINS, then the shift through them all
$(1)-scan-chains: $(call eco_final_dir,$(1))/esraj_epd.chains $(call eco_chain_inputs,$(1))
	$$(call eco_scan_chain_file,$(1)) --chains $$<
$(1)-scan-shift:
	$$(MAKE) $$(AS_IS) scan-shift-top $$(call eco_final_checks,$(1))

# POWER CHECKS IN THE BENCH
# The patched RTL and bench, with the release's cases.
$(1)-power-bench: $(call eco_stage_value,$(1),SRC)/rtl.applied $(call eco_stage_value,$(1),SRC)/tb.applied \
                  designs/esraj_epd_$(1).json tb/epd_power_check.sv scripts/power_bench.py
	$$(PYTHON) scripts/power_bench.py --design designs/esraj_epd_$(1).json --simulator $$(BENCH_SIM) \
	  --models $$(TOP_MODELS) --checks tb/epd_power_check.sv --out $(call eco_checks_dir,$(1))/power_bench

# STRICT ANTENNA CHECK
# The partitions' GDS is release 1.0's, and the top's merged GDS holds them.
$(1)-antenna-strict: $(call eco_final_dir,$(1))/esraj_epd.gds $(ANTENNA_INPUTS)
	$$(antenna_strict) --gds $$< --top esraj_epd --label esraj_epd_$(1) \
	  --work $(call eco_checks_dir,$(1))/antenna_strict/esraj_epd

# TIMING MODELS
$(call eco_models_dir,$(1))/model_sdc/func.sdc: $(TOP_CONSTRAINTS) flow/handoff_sdc.py
	$$(eco_model_sdc)
$(firstword $(call eco_model_views,$(1))): $(call eco_final_dir,$(1))/esraj_epd.def \
                                           $(call eco_results_dir,$(1))/6_final.odb \
                                           $(LIBERTY_CORNERS:%=$(call eco_final_dir,$(1))/esraj_epd_%.spef) \
                                           $(QUAD_VIEWS) $(call eco_models_dir,$(1))/model_sdc/func.sdc \
                                           flow/handoff_views.tcl
	$$(call eco_write_models,$(1))
$(wordlist 2,$(words $(call eco_model_views,$(1))),$(call eco_model_views,$(1))): $(firstword $(call eco_model_views,$(1)))
	$$(written_after)
$(call eco_models_dir,$(1))/lib/%.lib: $(call eco_models_dir,$(1))/views/%.lib
	mkdir -p $$(dir $$@)
	$$(call unstamp,$$<,$$@)

$(call eco_checks_dir,$(1))/liberty/%.txt: $(call eco_final_dir,$(1))/esraj_epd.v \
                                           $(call eco_final_dir,$(1))/esraj_epd_%.spef $(QUAD_ABSTRACT)/epd_quad_%.lib \
                                           $(TOP_CONSTRAINTS) scripts/liberty_check.tcl
	$$(call eco_liberty_session,$(1))
$(1)-liberty-check: $(LIBERTY_CORNERS:%=$(call eco_checks_dir,$(1))/liberty/%.txt) \
                    $(LIBERTY_CORNERS:%=$(call eco_models_dir,$(1))/lib/esraj_epd_%.lib) scripts/liberty_check.py
	$$(call eco_liberty_check,$(1))

# EQUIVALENCE
$(1)-equivalence: $(call eco_equiv_inputs,$(1)) $(call release_rtl_mark,$(1)) $(call release_synth_dir,$(1))/netlist.v
	$$(call eco_rtl_equivalence,$(call eco_equivalence_dir,$(1))/rtl,$(1),$(1))
$(1)-equivalence-synth: $(call eco_equiv_inputs,$(1)) $(call release_rtl_mark,$(1)) \
                        $(call release_synth_dir,$(1))/netlist.v
	$$(call eco_netlist_equivalence,$(call eco_equivalence_dir,$(1))/synth,$(1))

# CROSSING AND PATHS
$(1)-crossing: $(call eco_paths_inputs,$(1))
	$$(call eco_paths,$(1),$(call eco_checks_dir,$(1))/paths,$(TOP_SDC_DIR))

# SELF-TESTS
.PHONY: selftest-$(1) selftest-$(1)-hold-buffers selftest-$(1)-hold-analysis selftest-$(1)-scan-chains \
        selftest-$(1)-equivalence selftest-$(1)-crossing selftest-$(1)-hold-analysis-run \
        selftest-$(1)-equivalence-run selftest-$(1)-crossing-run selftest-$(1)-patch-proof \
        selftest-$(1)-patch-proof-run
selftest-$(1): selftest-$(1)-hold-buffers selftest-$(1)-scan-chains selftest-$(1)-equivalence selftest-$(1)-crossing \
               selftest-$(1)-hold-analysis selftest-$(1)-patch-proof

# HOLD BUFFERS: the lists of removed cells without their hold buffers
selftest-$(1)-hold-buffers: $(call eco_final_dir,$(1))/esraj_epd.def $(call eco_chain_files,$(1),removed.txt) \
                            $(HOLD_BUFFER_INPUTS) $(EXPECT_FAILURE)
	$$(call removed_without_holds,$(1),$(call eco_selftest_dir,$(1))/hold_buffers)
	$$(EXPECT_FAILURE) $(1)-hold-buffers $(call eco_selftest_dir,$(1))/hold_buffers/check.log \
	  $$(call eco_hold_buffers,$(1),$(call eco_selftest_dir,$(1))/hold_buffers/work,$(call eco_selftest_dir,$(1))/hold_buffers) \
	  --def $$<
	@grep -q 'hold buffers that .*/removed_.*\.txt does not name' $(call eco_selftest_dir,$(1))/hold_buffers/check.log || \
	  { echo "SELFTEST $(1)-hold-buffers: FAIL: the check failed without finding the unlisted hold buffers"; exit 1; }

# HOLD BY EXPOSURE: the same lists, which the count of the final layout's
# hold buffers against the logs must catch
selftest-$(1)-hold-analysis: $(call eco_hold_inputs,$(1)) $(EXPECT_FAILURE)
	$$(call removed_without_holds,$(1),$(call eco_selftest_dir,$(1))/hold_analysis)
	$$(EXPECT_FAILURE) $(1)-hold-analysis $(call eco_selftest_dir,$(1))/hold_analysis/check.log \
	  $$(MAKE) -s --no-print-directory selftest-$(1)-hold-analysis-run
selftest-$(1)-hold-analysis-run:
	$$(call eco_hold_analysis,$(1),$(call eco_selftest_dir,$(1))/hold_analysis/out,$(call eco_selftest_dir,$(1))/hold_analysis)

# SCAN CHAINS: the chain file without the register block's ERR_LIMIT
selftest-$(1)-scan-chains: $(call eco_final_dir,$(1))/esraj_epd.chains $(call eco_chain_inputs,$(1)) $(EXPECT_FAILURE)
	rm -rf $(call eco_selftest_dir,$(1))/scan_chains
	mkdir -p $(call eco_selftest_dir,$(1))/scan_chains
	$$(or $$($(1)_CHAIN_CUT),$$(ECO_CHAIN_CUT)) $$< > $(call eco_selftest_dir,$(1))/scan_chains/esraj_epd.chains
	$$(call changed,$$<,$(call eco_selftest_dir,$(1))/scan_chains/esraj_epd.chains)
	$$(EXPECT_FAILURE) $(1)-scan-chains $(call eco_selftest_dir,$(1))/scan_chains/check.log \
	  $$(call eco_scan_chain_file,$(1)) --chains $(call eco_selftest_dir,$(1))/scan_chains/esraj_epd.chains
	@grep -Eqx 'scan_chain_file_esraj_epd_$(1)_added_registers_off_chains [1-9][0-9]* 0 FAIL' \
	  $(call eco_selftest_dir,$(1))/scan_chains/check.log || \
	  { echo "SELFTEST $(1)-scan-chains: FAIL: the check failed without counting the added registers"; exit 1; }

# EQUIVALENCE: the RTL of the release before, which lacks the change, as the
# reference
selftest-$(1)-equivalence: $(call eco_equiv_inputs,$(1)) $(call release_rtl_mark,$(call eco_before,$(1))) \
                           $(call release_synth_dir,$(call eco_before,$(1)))/netlist.v $(EXPECT_FAILURE)
	rm -rf $(call eco_selftest_dir,$(1))/equivalence
	$$(EXPECT_FAILURE) $(1)-equivalence $(call eco_selftest_dir,$(1))/equivalence.log \
	  $$(MAKE) -s --no-print-directory selftest-$(1)-equivalence-run
	@grep -qF '$$(EQUIV_REFUTED)' $(call eco_selftest_dir,$(1))/equivalence.log || \
	  { echo "SELFTEST $(1)-equivalence: FAIL: the proof failed without finding a difference"; exit 1; }
selftest-$(1)-equivalence-run:
	$$(call eco_rtl_equivalence,$(call eco_selftest_dir,$(1))/equivalence/rtl,$(1),$(call eco_before,$(1)))

# PATCH PROOF: two registers' cones joined on one net in a copy of the
# patch, which the stage's own netlist session and proof must refute
selftest-$(1)-patch-proof: $(call eco_build_dir,$(1))/patched/esraj_epd.v $(call release_rtl_mark,$(1)) \
                           $(call release_synth_dir,$(1))/netlist.v $(EXPECT_FAILURE)
	rm -rf $(call eco_selftest_dir,$(1))/patch_proof
	mkdir -p $(call eco_selftest_dir,$(1))/patch_proof
	$$(or $$($(1)_CONES_JOINED),$$(ECO_CONES_JOINED)) $(call eco_build_dir,$(1))/patch/patch.tcl \
	  > $(call eco_selftest_dir,$(1))/patch_proof/patch.tcl
	$$(call changed,$(call eco_build_dir,$(1))/patch/patch.tcl,$(call eco_selftest_dir,$(1))/patch_proof/patch.tcl)
	$$(EXPECT_FAILURE) $(1)-patch-proof $(call eco_selftest_dir,$(1))/patch_proof/check.log \
	  $$(MAKE) -s --no-print-directory selftest-$(1)-patch-proof-run
	@grep -qF '$$(EQUIV_REFUTED)' $(call eco_selftest_dir,$(1))/patch_proof/check.log || \
	  { echo "SELFTEST $(1)-patch-proof: FAIL: the proof failed without finding a difference"; exit 1; }
selftest-$(1)-patch-proof-run: private PLANTED = $(call eco_selftest_dir,$(1))/patch_proof
selftest-$(1)-patch-proof-run:
	$$(call eco_patched_netlist,$(ECO_PREFIX_$(1)),$$(PLANTED)/patch.tcl,$$(PLANTED)/netlist/esraj_epd.v)
	$$(call eco_patched_proof,$(ECO_PREFIX_$(1)),$(ECO_SELFTEST_REAL)/$(1)/patch_proof/proof,$$(PLANTED)/netlist/esraj_epd.v)

# CROSSING: ERR_LIMIT cut from the LMS engine by a false path
selftest-$(1)-crossing: $(call eco_paths_inputs,$(1)) $(EXPECT_FAILURE)
	rm -rf $(call eco_selftest_dir,$(1))/crossing
	mkdir -p $(call eco_selftest_dir,$(1))/crossing/constraints/esraj_epd
	cp constraints/environment.sdc constraints/grade_133.sdc $(call eco_selftest_dir,$(1))/crossing/constraints/
	cp constraints/esraj_epd/*.sdc $(call eco_selftest_dir,$(1))/crossing/constraints/esraj_epd/
	echo '$$(ECO_CROSSING_CUT)' >> $(call eco_selftest_dir,$(1))/crossing/constraints/esraj_epd/func.sdc
	$$(call changed,constraints/esraj_epd/func.sdc,$(call eco_selftest_dir,$(1))/crossing/constraints/esraj_epd/func.sdc)
	$$(EXPECT_FAILURE) $(1)-crossing $(call eco_selftest_dir,$(1))/crossing/check.log \
	  $$(MAKE) -s --no-print-directory selftest-$(1)-crossing-run
	@grep -qx 'eco_crossing_setup_func_slow none 0.000 FAIL' $(call eco_selftest_dir,$(1))/crossing/check.log || \
	  { echo "SELFTEST $(1)-crossing: FAIL: the check failed without missing the crossing"; exit 1; }
selftest-$(1)-crossing-run:
	$$(call eco_paths,$(1),$(call eco_selftest_dir,$(1))/crossing/out,$(call eco_selftest_dir,$(1))/crossing/constraints/esraj_epd)
endef

$(foreach release,$(ECO_RELEASES),$(eval $(call eco_release,$(release))))

# Every ECO's self-tests join the project's
selftest: $(addprefix selftest-,$(ECO_RELEASES))
