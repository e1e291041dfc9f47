# PROJECT CHECKS
# Each check prints one line per figure (name, value, limit, PASS or FAIL).
# Inputs default to the placed views; later stages are given on the command
# line (CHECK_QUAD_NETLIST, CHECK_QUAD_SPEF, CHECK_CLOCK_TREE=1 and so on).
# In a SPEF name, %corner% stands for the corner of each session.
CHECKS           := $(BUILD)/checks
FOUR_STATE_SIM   ?= tools/simulate_four_state.sh
STDCELL_MODELS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
QUAD_MODELS       = $(SRAM_DIR)/verilog/$(TAP_MEMORY).v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(STDCELL_MODELS)
TOP_MODELS        = $(QUAD_MODELS) $(SRAM_DIR)/verilog/$(RECORD_MEMORY).v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
PARTITIONS        = u_quad0 u_quad1 u_quad2 u_quad3

CHECK_QUAD_NETLIST ?= $(QUAD_PLACED)/epd_quad.v
CHECK_TOP_NETLIST  ?= $(TOP_PLACED)/esraj_epd.v
CHECK_QUAD_DEF     ?= $(QUAD_PLACED)/epd_quad.def
CHECK_TOP_DEF      ?= $(TOP_PLACED)/esraj_epd.def
CHECK_QUAD_LOGS    ?= $(QUAD)/logs/ihp-sg13g2/epd_quad/base/*.log
CHECK_TOP_LOGS     ?= $(TOP)/logs/ihp-sg13g2/esraj_epd/base/*.log
CHECK_QUAD_SPEF    ?=
CHECK_TOP_SPEF     ?=
CHECK_QUAD_VIEWS   ?= $(QUAD_ABSTRACT)/epd_quad_%corner%.lib
CHECK_CLOCK_TREE   ?= 0

# One corner per session, because a session with several corners mixes
# their latencies on generated clocks.
CHECK_LIBS_slow   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_DIR)/lib/$(TAP_MEMORY)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(RECORD_MEMORY)_slow_1p08V_125C.lib
CHECK_LIBS_fast   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(SRAM_DIR)/lib/$(TAP_MEMORY)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(RECORD_MEMORY)_fast_1p32V_m55C.lib

# INPUTS
# Every file that a check reads is a prerequisite, so that make brings a
# product up to date before a check judges it. The flow's logs come with the
# database of the stage that writes them, which stands for them here.
SIMULATOR_SCRIPT  = $(wildcard $(firstword $(FOUR_STATE_SIM)))
corner_files      = $(sort $(foreach corner,slow fast,$(subst %corner%,$(corner),$(1))))
FLAT_INPUTS       = $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST) $(call corner_files,$(CHECK_TOP_SPEF) $(CHECK_QUAD_SPEF)) \
                    $(CHECK_LIBS_slow) $(CHECK_LIBS_fast) $(TOP_CONSTRAINTS) scripts/flat_design.tcl
FLAT_TIMING_INPUTS  = $(FLAT_INPUTS) scripts/flat_timing.tcl \
                      $(if $(filter 1,$(CHECK_CLOCK_TREE)),$(call corner_files,$(CHECK_QUAD_VIEWS)) flow/handoff_sdc.py)
CLOCK_REPORT_INPUTS = $(FLAT_INPUTS) scripts/clock_report.tcl scripts/clock_report.py scripts/netlist.py
HOLD_BUFFER_INPUTS  = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(QUAD_LEFS) $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef \
                      scripts/hold_buffers.py scripts/stage_cells.tcl scripts/lef.py
RESET_X_INPUTS    = scripts/reset_x_check.py scripts/netlist.py scripts/simulation.py $(SIMULATOR_SCRIPT)
SCAN_SHIFT_INPUTS = $(CHECK_LIBS_slow) scripts/scan_shift.py scripts/netlist.py scripts/simulation.py $(SIMULATOR_SCRIPT)

.PHONY: checks flat-timing clock-report hold-buffers reset-x reset-x-quad reset-x-top reset-x-netlist \
        reset-x-quad-netlist reset-x-top-netlist scan-shift scan-shift-quad scan-shift-top power-bench
checks: flat-timing clock-report hold-buffers reset-x reset-x-netlist scan-shift power-bench

# FLAT SESSIONS
# $(call flat_sessions,SCRIPT,DIR,PROPAGATED[,SDC_DIR]) runs SCRIPT once for
# each mode and corner on both levels read as one design, with the modes'
# constraints from SDC_DIR (default the top's own), and fails after
# the last session if any of them failed.
define flat_sessions
	mkdir -p $(2)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) libs="$(CHECK_LIBS_slow)" ;; fast) libs="$(CHECK_LIBS_fast)" ;; esac; \
	  ( FLAT_TOP=esraj_epd FLAT_PARTITIONS="$(PARTITIONS)" FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	    FLAT_PARTITION_NETLIST=$(CHECK_QUAD_NETLIST) FLAT_TOP_SPEF=$(subst %corner%,$$corner,$(CHECK_TOP_SPEF)) \
	    FLAT_PARTITION_SPEF=$(subst %corner%,$$corner,$(CHECK_QUAD_SPEF)) FLAT_PROPAGATED=$(3) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SDC=$(or $(4),$(TOP_SDC_DIR))/$$mode.sdc FLAT_LIBS="$$libs" CLOCK_ARRIVALS=$(2)/$${mode}_$$corner.txt \
	    FLAT_FIGURES=$(2)/figures.txt $(call layout_script,$(1),$(2)/$${mode}_$$corner.log) ) > /dev/null || status=1; \
	  sed -n 's/^FIGURE //p; /^FLAT-ERROR/p; /^FLAT: /p' $(2)/$${mode}_$$corner.log; \
	done; done; exit $$status
endef

# SKEW AND THE LATE PATH INTO THE RECORD, TRACED
# The vclk tree from its root to the record read registers and the output
# registers, each end's arrival, and the path from the partitions into
# u_record/hold_data_q, at both corners in the functional mode, read flat. A
# report, not a check: it fails only when it cannot run. CHECK_TOP_DEF gives
# the places and routed lengths.
SKEW_PATH_THROUGH ?= u_quad0/hist_data[45]
SKEW_PATH_TO      ?= u_record/hold_data_q[49]$$_DFFE_PP_/D
.PHONY: skew-trace
skew-trace: $(FLAT_INPUTS) $(CHECK_TOP_DEF) scripts/skew_trace.tcl scripts/flat_design.tcl
	mkdir -p $(CHECKS)/skew_trace
	for corner in slow fast; do \
	  case $$corner in slow) libs="$(CHECK_LIBS_slow)" ;; fast) libs="$(CHECK_LIBS_fast)" ;; esac; \
	  FLAT_TOP=esraj_epd FLAT_PARTITIONS="$(PARTITIONS)" FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_PARTITION_NETLIST=$(CHECK_QUAD_NETLIST) FLAT_TOP_SPEF=$(subst %corner%,$$corner,$(CHECK_TOP_SPEF)) \
	  FLAT_PARTITION_SPEF=$(subst %corner%,$$corner,$(CHECK_QUAD_SPEF)) FLAT_PROPAGATED=1 FLAT_MODE=func \
	  FLAT_CORNER=$$corner FLAT_SDC=$(TOP_SDC_DIR)/func.sdc FLAT_LIBS="$$libs" SKEW_TOP_DEF=$(CHECK_TOP_DEF) \
	  SKEW_PATH_THROUGH='$(SKEW_PATH_THROUGH)' SKEW_PATH_TO='$(SKEW_PATH_TO)' \
	    $(call layout_script,scripts/skew_trace.tcl,$(CHECKS)/skew_trace/$$corner.log) || exit 1; \
	done

# PORT BUDGET REFERENCES
# The top's port budgets count from the mean clock arrival at the top's own
# registers, which sign-off finds with the partitions read through their
# views. Read flat, the constraints' helper would take the partitions'
# registers into that mean as well. $(call flat_references,DIR) therefore
# finds the register of each clock, mode and corner on the top alone, and
# copies the modes' constraints into DIR/sdc with those registers in place of
# the helper.
define flat_references
	mkdir -p $(1)/references
	for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) libs="$(CHECK_LIBS_slow)" ;; fast) libs="$(CHECK_LIBS_fast)" ;; esac; \
	  FLAT_TOP=esraj_epd FLAT_PARTITIONS="$(PARTITIONS)" FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_PARTITION_VIEWS=$(subst %corner%,$$corner,$(CHECK_QUAD_VIEWS)) \
	  FLAT_TOP_SPEF=$(subst %corner%,$$corner,$(CHECK_TOP_SPEF)) FLAT_PROPAGATED=1 FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_SDC=$(TOP_SDC_DIR)/$$mode.sdc FLAT_LIBS="$$libs" FLAT_REFERENCES=$(1)/references/$${mode}_$$corner.txt \
	    $(call layout_script,scripts/flat_timing.tcl,$(1)/references/$${mode}_$$corner.log); \
	  sed -n '/^FLAT-ERROR/p; s/^FLAT: /FLAT: '$$mode' '$$corner' /p' $(1)/references/$${mode}_$$corner.log; \
	done; done
	$(PYTHON) flow/handoff_sdc.py $(TOP_SDC_DIR)/func.sdc $(TOP_SDC_DIR)/shift.sdc --out $(1)/sdc \
	  --helper mean_arrival.tcl --arrivals $(1)/references/*.txt --corners slow fast \
	  --external /opt/signoff/sdc.tcl=mean_arrival.tcl
endef

# FLAT TIMING
# Before the tree the clocks are ideal and every budget counts from the clock
# edge, so the constraints are read as they stand. The figures file names
# the inputs, so that runs on other layouts of the top can be set beside it.
define flat_timing
	rm -rf $(CHECKS)/flat_timing
	mkdir -p $(CHECKS)/flat_timing
	printf 'input %s\n' "top_netlist $(CHECK_TOP_NETLIST)" "partition_netlist $(CHECK_QUAD_NETLIST)" \
	  "top_spef $(or $(CHECK_TOP_SPEF),none)" "partition_spef $(or $(CHECK_QUAD_SPEF),none)" \
	  "partition_views $(if $(filter 1,$(CHECK_CLOCK_TREE)),$(CHECK_QUAD_VIEWS),none)" > $(CHECKS)/flat_timing/figures.txt
	$(if $(filter 1,$(CHECK_CLOCK_TREE)),$(call flat_references,$(CHECKS)/flat_timing))
	$(call flat_sessions,scripts/flat_timing.tcl,$(CHECKS)/flat_timing,$(CHECK_CLOCK_TREE),$(FLAT_TIMING_SDC))
endef
FLAT_TIMING_SDC = $(if $(filter 1,$(CHECK_CLOCK_TREE)),$(CHECKS)/flat_timing/sdc)
flat-timing: $(FLAT_TIMING_INPUTS)
	$(flat_timing)

# CLOCK SKEW, INSERTION AND OFFSETS
# Clocks are always propagated here, and the spread over every sink, memory
# clock pins included, is judged against the specification's limits. The
# aclk offset from vclk is held to the skew limit, because both trees share
# one insertion target.
clock-report: $(CLOCK_REPORT_INPUTS)
	rm -rf $(CHECKS)/clock_report
	$(call flat_sessions,scripts/clock_report.tcl,$(CHECKS)/clock_report,1)
	$(PYTHON) scripts/clock_report.py --arrivals $(CHECKS)/clock_report/*.txt \
	  --netlist $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST) --liberty $(CHECK_LIBS_slow) \
	  --top esraj_epd --partitions $(PARTITIONS) --skew-limit 0.6 --insertion-limit 5.1 \
	  --aclk-offset-limit 0.3 --partition-offset-limit 0.1 --forwarded-offset-limit 0.3

# HOLD BUFFERS
# The hold buffers are found by the repair's instance names in the DEF and in
# the database of every stage up to it. A stage may add no more buffers than
# its logs keep once a repair that the router took back is left out, and the
# DEF must hold those of the last stage. A stage may remove hold buffers
# without a log line (a setup repair that rebuilds a cone), its own included,
# except that an ECO stage's list of removed cells must name those of earlier
# stages. Spare cells are left out of the standard-cell area.
HOLD_NAME          = hold[0-9]+
HOLD_SPARES        = spare_.*
HOLD_PLACED_STAGES = 3_5_place_dp
HOLD_FLOW_STAGES   = 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final
hold_stage_log     = $(if $(filter 6_final,$(1)),6_report,$(1)).log
hold_placed        = $(filter $(QUAD_PLACED)/% $(TOP_PLACED)/%,$(1))
# $(call hold_stages,RESULTS,LOGS,DEF) gives the stages of the flow up to
# DEF, each with its database in RESULTS and its log beside the pattern LOGS,
# and the flow's logs up to DEF. A placed view ends with placement.
hold_stages        = $(foreach stage,$(if $(call hold_placed,$(3)),$(HOLD_PLACED_STAGES),$(HOLD_FLOW_STAGES)),\
                       --stage $(stage) $(1)/$(stage).odb $(dir $(2))$(call hold_stage_log,$(stage))) \
                     --logs '$(if $(call hold_placed,$(3)),$(dir $(2))[123]_*.log,$(2))'
hold_buffers       = $(PYTHON) scripts/hold_buffers.py --taken-back '$(REPAIR_TAKEN_BACK)' --timer '$(FLOW_TIMER)' \
                     --name '$(HOLD_NAME)' --spares '$(HOLD_SPARES)' --limit 10
hold-buffers: $(CHECK_QUAD_DEF) $(CHECK_TOP_DEF) $(HOLD_BUFFER_INPUTS)
	rm -rf $(CHECKS)/hold_buffers
	mkdir -p $(CHECKS)/hold_buffers
	status=0; \
	$(hold_buffers) --level epd_quad --def $(CHECK_QUAD_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(QUAD_LEFS) \
	  $(call hold_stages,$(QUAD_RESULTS),$(CHECK_QUAD_LOGS),$(CHECK_QUAD_DEF)) --work $(CHECKS)/hold_buffers/epd_quad \
	  --out $(CHECKS)/hold_buffers/epd_quad.txt || status=1; \
	$(hold_buffers) --level esraj_epd --def $(CHECK_TOP_DEF) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef \
	  $(call hold_stages,$(TOP_RESULTS),$(CHECK_TOP_LOGS),$(CHECK_TOP_DEF)) --work $(CHECKS)/hold_buffers/esraj_epd \
	  --out $(CHECKS)/hold_buffers/esraj_epd.txt || status=1; \
	exit $$status

# Self-test on copies of the routed partition. Two removals without a log
# line must pass: a later stage that takes one hold buffer out (a setup
# repair), counted as that stage's removal, and a tree stage whose log keeps
# one buffer more than its database gained, counted as removed within it. The
# faults: a cell named like a hold buffer in the DEF that no stage logged, a
# stage that adds more hold buffers than its log keeps, a stage database or a
# log that is missing, a log outside the stages that inserts hold buffers, an
# insertion reported in other words, a hold repair's table whose buffers no
# line reports, and every hold buffer given a 16x master.
HOLD_SELFTEST = $(SELFTEST)/hold_buffers
HOLD_LOGS     = $(QUAD)/logs/ihp-sg13g2/epd_quad/base
hold_selftest = $(hold_buffers) --level epd_quad --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(QUAD_LEFS) \
                $(call hold_stages,$(QUAD_RESULTS),$(HOLD_LOGS)/*.log,$(QUAD_FINAL)/epd_quad.def)
hold_repaired = --stage setup_repair $(HOLD_SELFTEST)/setup_repair.odb $(HOLD_SELFTEST)/setup_repair.log \
                --def $(HOLD_SELFTEST)/setup_repair/epd_quad.def

# $(call plant_hold_buffers,MODE,STAGE) writes STAGE's database, log and DEF
define plant_hold_buffers
	mkdir -p $(HOLD_SELFTEST)/$(2)
	PLANT_ODB_IN=$(QUAD_RESULTS)/6_final.odb PLANT_MODE=$(1) PLANT_NAME='$(HOLD_NAME)' PLANT_MASTER=sg13g2_buf_16 \
	PLANT_ODB_OUT=$(HOLD_SELFTEST)/$(2).odb PLANT_DEF_OUT=$(HOLD_SELFTEST)/$(2)/epd_quad.def \
	  $(call layout_script,scripts/plant_hold_buffers.tcl,$(HOLD_SELFTEST)/$(2).log)
endef

# $(call hold_logs,CASE,LOG,EDIT) copies the partition's logs into CASE_logs
# with LOG passed through the command EDIT, and $(call hold_edited,CASE) is
# the check on the final layout with those logs
define hold_logs
	mkdir -p $(HOLD_SELFTEST)/$(1)_logs
	cp $(HOLD_LOGS)/*.log $(HOLD_SELFTEST)/$(1)_logs/
	$(3) $(HOLD_LOGS)/$(2) > $(HOLD_SELFTEST)/$(1)_logs/$(2)
	$(call changed,$(HOLD_LOGS)/$(2),$(HOLD_SELFTEST)/$(1)_logs/$(2))
endef
hold_edited = $(subst $(HOLD_LOGS)/,$(HOLD_SELFTEST)/$(1)_logs/,$(hold_selftest)) --def $(QUAD_FINAL)/epd_quad.def
hold_one_more = awk '{ print } /Inserted [0-9]+ hold buffers/ { line = $$0 } END { sub(/[0-9]+ hold/, "1 hold", line); print line }'

# $(call hold_fault,CASE,MESSAGE,CHECK) expects CHECK to fail with MESSAGE
define hold_fault
	$(EXPECT_FAILURE) hold-buffers-$(1) $(HOLD_SELFTEST)/$(1).log $(3) --work $(HOLD_SELFTEST)/$(1)
	@grep -Eq '$(2)' $(HOLD_SELFTEST)/$(1).log || \
	  { echo "SELFTEST hold-buffers-$(1): FAIL: the check failed for another reason (log $(HOLD_SELFTEST)/$(1).log)"; exit 1; }
endef

selftest-hold-buffers: $(QUAD_FINAL)/epd_quad.def $(HOLD_BUFFER_INPUTS) scripts/plant_hold_buffers.tcl \
                       scripts/expect_failure.sh
	rm -rf $(HOLD_SELFTEST)
	$(call plant_hold_buffers,remove,setup_repair)
	$(call plant_hold_buffers,resize,resize)
	$(hold_selftest) $(hold_repaired) --work $(HOLD_SELFTEST)/removed > $(HOLD_SELFTEST)/removed.log 2>&1 || \
	  { cat $(HOLD_SELFTEST)/removed.log; echo "SELFTEST hold-buffers-removed: FAIL: the check failed a correct layout"; exit 1; }
	@grep -q ': setup_repair: 0 added .*, 1 removed (hold' $(HOLD_SELFTEST)/removed.log || \
	  { echo "SELFTEST hold-buffers-removed: FAIL: the removed hold buffer is not counted as setup_repair's"; exit 1; }
	@echo "SELFTEST hold-buffers-removed: PASS: $$(grep -o '1 removed (hold[0-9]*)' $(HOLD_SELFTEST)/removed.log) by setup_repair"

# Hold buffer removed within the stage that logged it
	$(call hold_logs,within,4_1_cts.log,$(hold_one_more))
	$(call hold_edited,within) --work $(HOLD_SELFTEST)/within > $(HOLD_SELFTEST)/within.log 2>&1 || \
	  { cat $(HOLD_SELFTEST)/within.log; echo "SELFTEST hold-buffers-within: FAIL: the check failed a correct layout"; exit 1; }
	@grep -q ': 4_1_cts: .*, 1 removed within the stage)' $(HOLD_SELFTEST)/within.log && \
	  grep -q ', 1 of them removed by later repairs' $(HOLD_SELFTEST)/within.log || \
	  { echo "SELFTEST hold-buffers-within: FAIL: the buffer is not counted as removed within 4_1_cts"; exit 1; }
	@echo "SELFTEST hold-buffers-within: PASS: $$(grep -o '[0-9]* hold buffers logged and kept.*' $(HOLD_SELFTEST)/within.log)"

# Unlogged cell in the DEF
	mkdir -p $(HOLD_SELFTEST)/extra
	awk '{ print } /^COMPONENTS [0-9]+ ;/ { print "    - hold0 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;" }' \
	  $(HOLD_SELFTEST)/setup_repair/epd_quad.def > $(HOLD_SELFTEST)/extra/epd_quad.def
	$(call changed,$(HOLD_SELFTEST)/setup_repair/epd_quad.def,$(HOLD_SELFTEST)/extra/epd_quad.def)
	$(call hold_fault,extra,named like hold buffers that no stage logged,\
	  $(hold_selftest) $(hold_repaired:$(HOLD_SELFTEST)/setup_repair/epd_quad.def=$(HOLD_SELFTEST)/extra/epd_quad.def))

# Stage that adds more hold buffers than its log keeps
	$(call hold_fault,stage,stage 4_1_cts adds [0-9]+ cells .* so no stage logged [0-9]+ of them,\
	  $(subst $(HOLD_LOGS)/4_1_cts.log,$(HOLD_LOGS)/5_3_fillcell.log,$(hold_selftest)) --def $(QUAD_FINAL)/epd_quad.def)

# Missing stage database and log
	$(call hold_fault,database,no database .*/absent/5_2_route.odb,\
	  $(subst $(QUAD_RESULTS)/5_2_route.odb,$(HOLD_SELFTEST)/absent/5_2_route.odb,$(hold_selftest)) $(hold_repaired))
	$(call hold_fault,log,No such file .*/absent/4_1_cts.log,\
	  $(subst $(QUAD)/logs/ihp-sg13g2/epd_quad/base/4_1_cts.log,$(HOLD_SELFTEST)/absent/4_1_cts.log,$(hold_selftest)) \
	  $(hold_repaired))

# Hold buffers logged outside the stages
	mkdir -p $(HOLD_SELFTEST)/logs
	cp $(QUAD)/logs/ihp-sg13g2/epd_quad/base/5_1_grt.log $(HOLD_SELFTEST)/logs/5_1_grt_repair.log
	$(call hold_fault,unread,5_1_grt_repair.log reports [0-9]+ hold buffers inserted,\
	  $(hold_selftest) $(hold_repaired) --logs '$(HOLD_SELFTEST)/logs/*.log')

# Insertions reported in other words, and a hold repair's table whose buffers no line reports
	$(call hold_logs,reworded,4_1_cts.log,sed -E 's/Inserted ([0-9]+) hold buffers/Added \1 hold buffers/')
	$(call hold_fault,reworded,4_1_cts.log:[0-9]+: unparsed count of hold buffers,$(call hold_edited,reworded))
	$(call hold_logs,untold,4_1_cts.log,grep -Ev 'Inserted [0-9]+ hold buffers')
	$(call hold_fault,untold,4_1_cts.log:[0-9]+: a hold repair ends with [0-9]+ buffers,$(call hold_edited,untold))

# 16x hold buffers
	$(call hold_fault,share,^hold_buffer_share_pct_epd_quad [0-9.]+ 10.00 FAIL,\
	  $(hold_selftest) --stage resize $(HOLD_SELFTEST)/resize.odb $(HOLD_SELFTEST)/resize.log \
	  --def $(HOLD_SELFTEST)/resize/epd_quad.def)

# HOLD BY EXPOSURE
# Fast-corner hold of each exposure before any hold repair (the tree stage's
# database without its hold buffers, placement estimates) and on sign-off's
# final layout and extraction, with the hold buffers that each exposure took.
# HOLD_BUILD names the build folder of the run to read (its flow/ and signoff/).
HOLD_BUILD         ?= $(BUILD)
HOLD_BUILD_ROOT    ?= $(patsubst %/release-$(RELEASE),%,$(patsubst %/grade-$(GRADE),%,$(HOLD_BUILD)))
HOLD_OUT           ?= $(CHECKS)/hold_analysis
HOLD_LEVELS        ?= epd_quad esraj_epd
HOLD_SIGNOFF_TIMER  = openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit
hold_results        = $(HOLD_BUILD)/flow/$(1)/results/ihp-sg13g2/$(1)/base
HOLD_INPUTS         = $(foreach level,$(HOLD_LEVELS),$(call hold_results,$(level))/4_1_cts.odb \
                        $(HOLD_BUILD)/signoff/$(level)$(LEVEL_SUFFIX)/layout/final.odb) \
                      $(HOLD_BUILD)/flow/esraj_epd/floorplan.mk $(HOLD_BUILD)/flow/epd_quad/abstract/epd_quad_fast.lib \
                      flow/layer_rc.tcl scripts/hold_exposure.tcl scripts/hold_exposure.py scripts/correlation.py
define hold_analysis
	rm -rf $(HOLD_OUT)
	$(PYTHON) scripts/hold_exposure.py --build $(HOLD_BUILD) --out $(HOLD_OUT) --levels $(HOLD_LEVELS) \
	  --flow-timer "$(FLOW_TIMER)" --signoff-timer "$(HOLD_SIGNOFF_TIMER)" --layer-rc flow/layer_rc.tcl \
	  --taken-back '$(REPAIR_TAKEN_BACK)' --run-suffix '$(LEVEL_SUFFIX)' --build-root $(HOLD_BUILD_ROOT)
endef

.PHONY: hold-analysis hold-analysis-run
hold-analysis: $(HOLD_INPUTS)
	$(hold_analysis)
hold-analysis-run:
	$(hold_analysis)

# CONTROL OUTPUTS AFTER RESET
# Inputs are held at 0 and every flop and memory word starts unknown. Scan is
# off, so test_mode and scan_en stay at 0 with the other inputs.
CONTROL_OUTPUTS   = valid|ready|ack
reset_x_quad      = $(PYTHON) scripts/reset_x_check.py --top epd_quad --clock vclk=$(VCLK_PERIOD) --reset rst_n srst_n \
                    --watch '$(CONTROL_OUTPUTS)' --simulator $(FOUR_STATE_SIM)
reset_x_top       = $(PYTHON) scripts/reset_x_check.py --top esraj_epd --clock vclk=$(VCLK_PERIOD) mclk=8.0 \
                    --reset rst_vclk_n rst_aclk_n rst_mclk_n --watch '$(CONTROL_OUTPUTS)' --simulator $(FOUR_STATE_SIM)

reset-x: reset-x-quad reset-x-top
reset-x-quad: $(QUAD_RTL) $(QUAD_MODELS) $(RESET_X_INPUTS)
	$(reset_x_quad) --label epd_quad_rtl --files $(QUAD_MODELS) $(QUAD_RTL) --work $(CHECKS)/reset_x/epd_quad_rtl
# The top's RTL, or another release's patched copy (CHECK_RTL_FILES), which
# is named apart so that RTL_DIR and the stages that it feeds stay the release's
CHECK_RTL_FILES ?= $(RTL_FILES)
reset-x-top: $(CHECK_RTL_FILES) $(TOP_MODELS) $(RESET_X_INPUTS)
	$(reset_x_top) --label esraj_epd_rtl --files $(TOP_MODELS) $(CHECK_RTL_FILES) --work $(CHECKS)/reset_x/esraj_epd_rtl

reset-x-netlist: reset-x-quad-netlist reset-x-top-netlist
reset-x-quad-netlist: $(CHECK_QUAD_NETLIST) $(QUAD_MODELS) $(RESET_X_INPUTS)
	$(reset_x_quad) --label epd_quad_netlist --files $(QUAD_MODELS) $(CHECK_QUAD_NETLIST) \
	  --work $(CHECKS)/reset_x/epd_quad_netlist
reset-x-top-netlist: $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST) $(TOP_MODELS) $(RESET_X_INPUTS)
	$(reset_x_top) --label esraj_epd_netlist --files $(TOP_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST) \
	  --work $(CHECKS)/reset_x/esraj_epd_netlist

# POWER CHECKS IN THE BENCH
# Every run of the top's bench with tb/epd_power_check.sv bound into the
# partitions, which judges the lane clock gates and the tap memory read enables
# in every cycle and counts them over the workload. Sign-off builds its bench
# without that file, because a sign-off bench stays at the ports.
BENCH_SIM        ?= tools/simulate_bench.sh
power_bench       = $(PYTHON) scripts/power_bench.py --design designs/esraj_epd.json --simulator $(BENCH_SIM) \
                    --models $(TOP_MODELS) --checks tb/epd_power_check.sv

power-bench: $(RTL_FILES) tb/epd_power_check.sv
	$(power_bench) --out $(CHECKS)/power_bench

# RECORD CONTROL WITHOUT A VCLK RESET
# Two registers of the record control that no bench run can tell from the RTL
# without their vclk reset: report_pin_q loading pin_q in reset as well, and
# lms_dout_q loading lms_read_q. A job synthesizes the top from a copy of the
# RTL so changed, with the partitions as black boxes, and proves it from reset
# against the RTL in functional mode. The small jobs box more blocks, whose
# outputs are then free. The control target runs the job on an unchanged copy,
# and the fault target on a pin field that never loads, so that the job is
# seen to prove and to refute.
REPORT_PIN       := $(call build_path,$(BUILD))/checks/report_pin
REPORT_PIN_RESETS = rst_vclk_n=0 rst_aclk_n=0 rst_mclk_n=0
REPORT_PIN_BOXES  = epd_quad
REPORT_PIN_SMALL  = epd_quad epd_pattern_stage epd_output_stage epd_capture_fifo epd_lms epd_regs
LMS_DOUT_SMALL    = epd_quad epd_pattern_stage epd_output_stage epd_regs
REPORT_PIN_CUT    = report_pin_q <= '0;
REPORT_PIN_KEPT   = report_pin_q <= pin_q;
LMS_DOUT_CUT      = lms_dout_q      <= 1'b0;
LMS_DOUT_KEPT     = lms_dout_q      <= lms_read_q;

# $(call prove_report_pin,NAME,BOXES,FIND,REPLACE)
define prove_report_pin
	rm -rf $(REPORT_PIN)/$(1) && mkdir -p $(REPORT_PIN)/$(1)/rtl $(REPORT_PIN)/$(1)/job/in
	cp $(RTL_FILES) $(REPORT_PIN)/$(1)/rtl/
	$(if $(3),$(PYTHON) scripts/plant_fault.py text --find "$(3)" --replace "$(4)" \
	  $(RTL_DIR)/epd_record_ctrl.sv $(REPORT_PIN)/$(1)/rtl/epd_record_ctrl.sv)
	$(call synthesize,esraj_epd,$(REPORT_PIN)/$(1)/synth,$(abspath $(TOP_SDC)),\
	  $(patsubst $(RTL_DIR)/%,$(REPORT_PIN)/$(1)/rtl/%,$(RTL_FILES)),$(2),$(TOP_LIBS),$(TOP_LEFS))
	$(call reference,esraj_epd,$(REPORT_PIN)/$(1)/job/in/ref.v,$(RTL_FILES),$(2),$(TOP_LIBS),scan_out)
	$(PYTHON) scripts/remove_ports.py $(REPORT_PIN)/$(1)/synth/netlist.v $(REPORT_PIN)/$(1)/job/in/net.v \
	  --port scan_out
	cp -r $(REPORT_PIN)/$(1)/synth/stages $(REPORT_PIN)/$(1)/job/in/stages
	$(call sequential_equivalence,$(REPORT_PIN)/$(1)/job,esraj_epd,vclk mclk,test_mode=0 scan_en=0 sclk=0,\
	  $(REPORT_PIN_RESETS),$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LIBS))
endef

.PHONY: prove-report-pin prove-report-pin-small prove-report-pin-control prove-report-pin-fault
.PHONY: prove-lms-dout prove-lms-dout-small
prove-report-pin: $(RTL_FILES)
	$(call prove_report_pin,mutant,$(REPORT_PIN_BOXES),$(REPORT_PIN_CUT),$(REPORT_PIN_KEPT))
prove-report-pin-small: $(RTL_FILES)
	$(call prove_report_pin,small,$(REPORT_PIN_SMALL),$(REPORT_PIN_CUT),$(REPORT_PIN_KEPT))
prove-report-pin-control: $(RTL_FILES)
	$(call prove_report_pin,control,$(REPORT_PIN_BOXES))
prove-report-pin-fault: $(RTL_FILES)
	$(call prove_report_pin,fault,$(REPORT_PIN_BOXES),$(REPORT_PIN_KEPT),$(REPORT_PIN_CUT))
prove-lms-dout: $(RTL_FILES)
	$(call prove_report_pin,lms_dout,$(REPORT_PIN_BOXES),$(LMS_DOUT_CUT),$(LMS_DOUT_KEPT))
prove-lms-dout-small: $(RTL_FILES)
	$(call prove_report_pin,lms_dout_small,$(LMS_DOUT_SMALL),$(LMS_DOUT_CUT),$(LMS_DOUT_KEPT))

# SCAN SHIFT
# Chains are traced in the stitched netlists from each scan output back to
# its scan input, and a pattern is shifted through all of them at once.
scan_shift        = $(PYTHON) scripts/scan_shift.py --scan-in scan_in --scan-out scan_out --scan-data SCD \
                    --simulator $(FOUR_STATE_SIM)

scan-shift: scan-shift-quad scan-shift-top
scan-shift-quad: $(CHECK_QUAD_NETLIST) $(QUAD_MODELS) $(SCAN_SHIFT_INPUTS)
	$(scan_shift) --top epd_quad --label epd_quad --netlist $(CHECK_QUAD_NETLIST) \
	  --liberty $(CHECK_LIBS_slow) --models $(QUAD_MODELS) --clock vclk=20.0 \
	  --hold test_mode=1 scan_en=1 rst_n=1 srst_n=1 --work $(CHECKS)/scan_shift/epd_quad
scan-shift-top: $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST) $(TOP_MODELS) $(SCAN_SHIFT_INPUTS)
	$(scan_shift) --top esraj_epd --label esraj_epd --netlist $(CHECK_TOP_NETLIST) $(CHECK_QUAD_NETLIST) \
	  --liberty $(CHECK_LIBS_slow) --models $(TOP_MODELS) --clock sclk=20.0 \
	  --hold test_mode=1 scan_en=1 rst_vclk_n=1 rst_aclk_n=1 rst_mclk_n=1 --work $(CHECKS)/scan_shift/esraj_epd

# TIMING MODEL AGAINST THE BLOCK
# The top's Liberty model at the slow and fast corners against the routed
# top's own timing, in sessions like sign-off's: setup and hold of every
# input, and clock to output of every output. The tolerance of 10 ps is a
# fifth of the 50 ps hold uncertainty that every clock keeps, and far below
# the faults that such models are known to carry: the slow corner's clock to
# output in a fast model is about 1 ns off, and the clock port's driver
# counted into every arc about 25 ps.
LIBERTY_CORNERS   = slow fast
LIBERTY_TOLERANCE = 0.010
liberty_compare   = $(PYTHON) scripts/liberty_check.py --cell esraj_epd --tolerance $(LIBERTY_TOLERANCE)

.PHONY: liberty-check
$(CHECKS)/liberty/%.txt: $(TOP_FINAL)/esraj_epd.v $(TOP_FINAL)/esraj_epd_%.spef $(QUAD_ABSTRACT)/epd_quad_%.lib \
                         $(TOP_CONSTRAINTS) scripts/liberty_check.tcl
	mkdir -p $(dir $@)
	CHECK_CORNER=$* CHECK_LIBS="$(call top_corner_libs,$*)" CHECK_TOP=esraj_epd CHECK_NETLIST=$< \
	CHECK_SPEF=$(TOP_FINAL)/esraj_epd_$*.spef CHECK_SDC=$(TOP_SDC_DIR)/func.sdc CHECK_REPORT=$@.tmp \
	  $(call layout_script,scripts/liberty_check.tcl,$(dir $@)$*.log)
	mv $@.tmp $@

liberty-check: $(LIBERTY_CORNERS:%=$(CHECKS)/liberty/%.txt) $(LIBERTY_CORNERS:%=$(HANDOFF)/lib/esraj_epd_%.lib) \
               scripts/liberty_check.py
	status=0; for corner in $(LIBERTY_CORNERS); do \
	  $(liberty_compare) --session $(CHECKS)/liberty/$$corner.txt --model $(HANDOFF)/lib/esraj_epd_$$corner.lib \
	    || status=1; \
	done; exit $$status

# STRICT ANTENNA CHECK
include scripts/antenna.mk

# SELF-TESTS
include scripts/selftest.mk
include scripts/selftest_sim.mk
