# RELEASE 1.3.2: THE RESET MEND, AS A FUNCTIONAL ECO
# The register block, the pattern stage's RULE_FLAGS and the capture FIFO
# take the copies of the vclk and mclk resets whose assertion is synchronized
# (eco/rtl-1.3.2.patch). Release 1.3.2 is the ECO eco132 on release 1.3.1's
# routed top, and the 150 MHz grade takes the same patch as the ECO eco150 on
# its own routed top. The patch moves reset pins and adds two flops, which no
# cone comparison finds, so flow/eco_resets.py writes it from the start's
# netlist by the rules of the change. The stage proves it against the patched
# RTL before anything is placed, as every ECO stage does.
ECO_RESET_SETTINGS = ECO_HOLD_MARGIN=0.06 ECO_PLACE_DENSITY=0.25 ECO_ADJUST_METAL2=0.3 ECO_ADJUST_METAL3=0.3 \
                     ECO_CONGESTION_ITERATIONS=0 ECO_OPEN_LIMIT_NETS=0 SLEW_MARGIN=10 CAP_MARGIN=10
BENCH_PATCHES_1.3.1 = eco/tb.patch eco/tb-1.2.patch eco/tb-1.3.1.patch
BENCH_PATCHES_1.2   = eco/tb.patch eco/tb-1.2.patch

ifeq ($(RELEASE),1.3)
ECO132_NAME          := eco132
ECO132               := $(FLOW_BUILD)/esraj_epd_eco132
ECO132_RTL_PATCHES   := eco/rtl-1.3.1.patch eco/rtl-1.3.2.patch
ECO132_TB_PATCHES    := eco/tb.patch eco/tb-1.2.patch eco/tb-1.3.1.patch eco/tb-1.3.2.patch
ECO132_OLD_SYNTH     := $(ECO131)/synth
ECO132_START_ODB      = $(ECO131_RESULTS)/6_final.odb
ECO132_START_SDC      = $(ECO131_RESULTS)/6_1_fill.sdc
ECO132_START_CHAINS   = $(TOP)/scan/esraj_epd.chains
ECO132_START_DEF      = $(ECO131_FINAL)/esraj_epd.def
ECO132_START_NETLIST  = $(ECO131_FINAL)/esraj_epd.v
ECO132_PATCH_SCRIPT  := flow/eco_resets.py
ECO132_SETTINGS       = $(ECO_RESET_SETTINGS)
ECO132_BENCHES       := 1.3.1
ECO132_BEFORE        :=
ECO_RESET_STAGE      := ECO132
endif

ifeq ($(GRADE),150)
ECO150_NAME          := eco150
ECO150               := $(FLOW_BUILD)/esraj_epd_eco150
ECO150_RTL_PATCHES   := eco/rtl-1.3.2.patch
ECO150_TB_PATCHES    := eco/tb.patch eco/tb-1.2.patch eco/tb-1.3.2.patch
ECO150_OLD_SYNTH     := $(TOP)/synth
ECO150_START_ODB      = $(TOP_RESULTS)/6_final.odb
ECO150_START_SDC      = $(TOP_RESULTS)/6_final.sdc
ECO150_START_CHAINS   = $(TOP)/scan/esraj_epd.chains
ECO150_START_DEF      = $(TOP_FINAL)/esraj_epd.def
ECO150_START_NETLIST  = $(TOP_FINAL)/esraj_epd.v
ECO150_PATCH_SCRIPT  := flow/eco_resets.py
ECO150_SETTINGS       = $(ECO_RESET_SETTINGS)
ECO150_BENCHES       := 1.2
ECO150_BEFORE        :=
ECO_RESET_STAGE      := ECO150
endif

# SELF-TESTS
# The chain file without the added flops, and a patch whose FIFO head reads
# the vclk reset's first copy again, which the scan chain check and the
# patch's proof must refuse. The stage removes no hold buffer, so the hold
# checks' planting, which takes hold buffers off its list, has nothing to take.
ECO_RESET_CHAIN_CUT    = awk '$$3 !~ /^u_capture\/u_(read|write)_reset\/delayed/ { print $$1, ++at[$$1], $$3, $$4 }'
ECO_RESET_CONES_JOINED = sed '0,/{net {u_crg\/u_vclk_reset\/delayed}}/s//{net {u_crg\/u_vclk_reset\/chain[1]}}/'
# The ECO's flops launch and capture on their own side's clock, and
# ERR_LIMIT's crossing is release 1.1's, which this ECO neither adds nor
# changes, so the paths check judges its registers' paths alone and has no
# crossing to plant a fault in.
eco132_NO_CROSSING      = 1
eco150_NO_CROSSING      = 1
eco132_CHAIN_CUT        = $(ECO_RESET_CHAIN_CUT)
eco132_CONES_JOINED     = $(ECO_RESET_CONES_JOINED)
eco150_CHAIN_CUT        = $(ECO_RESET_CHAIN_CUT)
eco150_CONES_JOINED     = $(ECO_RESET_CONES_JOINED)

ifneq ($(ECO_RESET_STAGE),)
ECO_STAGES += $(ECO_RESET_STAGE)
ECO_PREFIX_$($(ECO_RESET_STAGE)_NAME) := $(ECO_RESET_STAGE)
$(eval $(call eco_stage,$(ECO_RESET_STAGE)))
$(eval $(call eco_release,$($(ECO_RESET_STAGE)_NAME)))

# SIGN-OFF OF THE ECO'D TOP
# The ECO, its sign-off run, the check that sign-off's list of removed cells
# is the stage's own, the earlier release's bench on it and the project's
# checks, each run whatever the one before it gave.
ECO_RESET := $($(ECO_RESET_STAGE)_NAME)
.PHONY: signoff-$(ECO_RESET)
signoff-$(ECO_RESET):
	$(MAKE) final-$(ECO_RESET) $(ECO_RESET)-sources
	status=0; \
	$(SIGNOFF_WHOLE) signoff/esraj_epd_$(ECO_RESET).toml --out $(SIGNOFF_OUT)/esraj_epd_$(ECO_RESET) -j 8 $(SIGNOFF_ARGS) \
	  || status=1; \
	$(RUN_MAKE) -k $(ECO_RESET)-frozen-check $(addprefix $(ECO_RESET)-bench-,$($(ECO_RESET_STAGE)_BENCHES)) || status=1; \
	$(RUN_MAKE) -k checks-$(ECO_RESET) $(ECO_RESET)-reset-edges || status=1; \
	$(RUN_MAKE) -k $(addprefix selftest-$(ECO_RESET)-,scan-chains equivalence patch-proof reset-edges) \
	  || status=1; \
	exit $$status

# RESET EDGES IN THE BENCH
# Every bench run of the release with the checks of tb/epd_reset_edge_check.sv
# bound into the top beside the power checks, so that the run that carries
# reset_edges judges the nets inside as well as the ports. That run must print
# the checks' counts, or they were not in the build. The self-test runs the
# same on the RTL before the mend (release 1.3.1's, or the grade's own), which
# must fail.
ECO_RESET_SRC   = $($(ECO_RESET_STAGE)_SRC)
ECO_RESET_EDGES = $(call eco_checks_dir,$(ECO_RESET))/reset_edges
ECO_RESET_BEFORE_RTL = $(if $(filter ECO132,$(ECO_RESET_STAGE)),$(ECO131_SRC)/rtl,$(RTL_DIR))
# $(call reset_edges_bench,DESIGN,OUT)
define reset_edges_bench
	$(PYTHON) scripts/power_bench.py --design $(1) --simulator $(BENCH_SIM) --models $(TOP_MODELS) \
	  --checks tb/epd_power_check.sv $(ECO_RESET_SRC)/tb/epd_reset_edge_check.sv --out $(2)
	grep -q 'edge checks: rst_mclk_n asserted' $(2)/run.*.log || \
	  { echo "$(ECO_RESET)-reset-edges: FAIL: no run printed the reset edge checks' counts"; exit 1; }
endef
.PHONY: $(ECO_RESET)-reset-edges selftest-$(ECO_RESET)-reset-edges
$(ECO_RESET)-reset-edges: $(ECO_RESET_SRC)/rtl.applied $(ECO_RESET_SRC)/tb.applied designs/esraj_epd_$(ECO_RESET).json \
                          tb/epd_power_check.sv scripts/power_bench.py
	$(call reset_edges_bench,designs/esraj_epd_$(ECO_RESET).json,$(ECO_RESET_EDGES))
selftest-$(ECO_RESET)-reset-edges: $(ECO_RESET_SRC)/tb.applied designs/esraj_epd_$(ECO_RESET).json \
                                   $(if $(filter ECO132,$(ECO_RESET_STAGE)),$(ECO131_SRC)/rtl.applied) $(EXPECT_FAILURE)
	rm -rf $(call eco_selftest_dir,$(ECO_RESET))/reset_edges
	mkdir -p $(call eco_selftest_dir,$(ECO_RESET))/reset_edges
	sed 's#$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RESET_SRC))/rtl/#$(patsubst $(PROJECT_ROOT)/%,%,$(ECO_RESET_BEFORE_RTL))/#' \
	  designs/esraj_epd_$(ECO_RESET).json > $(call eco_selftest_dir,$(ECO_RESET))/reset_edges/design.json
	$(call changed,designs/esraj_epd_$(ECO_RESET).json,$(call eco_selftest_dir,$(ECO_RESET))/reset_edges/design.json)
	$(EXPECT_FAILURE) $(ECO_RESET)-reset-edges $(call eco_selftest_dir,$(ECO_RESET))/reset_edges/check.log \
	  $(PYTHON) scripts/power_bench.py --design $(call eco_selftest_dir,$(ECO_RESET))/reset_edges/design.json \
	  --simulator $(BENCH_SIM) --models $(TOP_MODELS) \
	  --checks tb/epd_power_check.sv $(ECO_RESET_SRC)/tb/epd_reset_edge_check.sv \
	  --out $(call eco_selftest_dir,$(ECO_RESET))/reset_edges/out
	@grep -q 'u_reset_edge_check.edge_fail' $(call eco_selftest_dir,$(ECO_RESET))/reset_edges/check.log || \
	  { echo "SELFTEST $(ECO_RESET)-reset-edges: FAIL: the runs failed without the net checks finding a change between edges"; exit 1; }

# HAND-OFF
# The release's views rules on the ECO'd top, with a note of the change. Release
# 1.3.2's spare table is release 1.3.1's, since the change uses no spare cell.
.PHONY: handoff-$(ECO_RESET)
handoff-$(ECO_RESET): $($(ECO_RESET_STAGE)_DELIVERED)
	+$(MAKE) $(if $(filter ECO132,$(ECO_RESET_STAGE)),RELEASE=1.3,GRADE=150) handoff-views HANDOFF=$(HANDOFF) \
	  HANDOFF_WORK=$($(ECO_RESET_STAGE))/handoff HANDOFF_TOP_RESULTS=$($(ECO_RESET_STAGE)_RESULTS) \
	  HANDOFF_TOP_FINAL=$($(ECO_RESET_STAGE)_FINAL) HANDOFF_TOP_DEF=$($(ECO_RESET_STAGE)_FINAL)/esraj_epd.def \
	  $(if $(filter ECO132,$(ECO_RESET_STAGE)),HANDOFF_SPARES_USED=$(abspath $(ECO131_EDITS))) \
	  HANDOFF_CHANGE_MD=flow/handoff_$(ECO_RESET).md
endif
