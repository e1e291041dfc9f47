# FLOW AGAINST SIGN-OFF
# The flow's stock final timing (one nominal SPEF for both corners, as up to run
# M5) of each level beside sign-off's, path by path, the
# extractions against each other, and the top's vclk arrivals estimated and
# extracted. CORRELATION_BUILD names the build folder of the run to compare
# (its flow/ and signoff/), by default this checkout's own.
CORRELATION_BUILD   ?= $(BUILD)
CORRELATION_OUT     ?= $(BUILD)/correlation
CORRELATION_THREADS  = 4
CORRELATION          = $(PYTHON) scripts/correlation.py
RCX_RULES_FILE       = $(PLATFORM_DIR)/rcx_patterns.rules
SETRC_FILE           = $(PLATFORM_DIR)/setRC.tcl

CORRELATION_QUAD_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(QUAD_LIBS)
CORRELATION_QUAD_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(TAP_MEMORY)_fast_1p32V_m55C.lib
CORRELATION_VIEWS     = $(CORRELATION_BUILD)/flow/epd_quad/abstract
CORRELATION_TOP_SLOW  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(CORRELATION_BUILD)/flow/esraj_epd/views/$(RECORD_MEMORY)_slow_1p08V_125C.lib \
                        $(CORRELATION_VIEWS)/epd_quad_slow.lib
CORRELATION_TOP_FAST  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(CORRELATION_BUILD)/flow/esraj_epd/views/$(RECORD_MEMORY)_fast_1p32V_m55C.lib \
                        $(CORRELATION_VIEWS)/epd_quad_fast.lib

# $(call correlate_paths,LEVEL,LEFS,SLOW_LIBS,FAST_LIBS,BUILD,OUT)
define correlate_paths
	$(CORRELATION) paths --level $(1) --build $(5) --out $(6) --lefs $(2) --libs-slow $(3) --libs-fast $(4) \
	  --rc $(SETRC_FILE) --rules $(RCX_RULES_FILE) --flow-timer "$(FLOW_TIMER)" --threads $(CORRELATION_THREADS)
endef

# $(call correlate_parasitics,LEVEL)
define correlate_parasitics
	$(CORRELATION) parasitics --def $(CORRELATION_BUILD)/flow/$(1)/results/ihp-sg13g2/$(1)/base/6_final.def \
	  --spef flow=$(CORRELATION_BUILD)/flow/$(1)/results/ihp-sg13g2/$(1)/base/6_final.spef \
	  flow_cuts=$(CORRELATION_OUT)/$(1)/flow_cuts.spef \
	  signoff=$(wildcard $(CORRELATION_BUILD)/signoff/$(1)/parasitics/typ_*.spef) \
	  --rc $(SETRC_FILE) --output $(CORRELATION_OUT)/$(1)/parasitics.rst
endef

.PHONY: correlation correlation-quad correlation-top correlation-clocks selftest-correlation
correlation: correlation-quad correlation-top correlation-clocks

correlation-quad:
	$(call correlate_paths,epd_quad,$(STDCELL_LEFS) $(QUAD_LEFS),$(CORRELATION_QUAD_SLOW),$(CORRELATION_QUAD_FAST),\
	  $(CORRELATION_BUILD),$(CORRELATION_OUT)/epd_quad)
	$(call correlate_parasitics,epd_quad)

correlation-top:
	$(call correlate_paths,esraj_epd,$(STDCELL_LEFS) $(TOP_LEFS) $(CORRELATION_VIEWS)/epd_quad.lef,\
	  $(CORRELATION_TOP_SLOW),$(CORRELATION_TOP_FAST),$(CORRELATION_BUILD),$(CORRELATION_OUT)/esraj_epd)
	$(call correlate_parasitics,esraj_epd)

# The estimate is tried with the platform's layer values, as the flow of run
# M5 made it, and again with those of flow/layer_rc.tcl, which the flow now reads.
correlation-clocks:
	$(CORRELATION) clocks --build $(CORRELATION_BUILD) --out $(CORRELATION_OUT)/clocks \
	  --libs-slow $(CORRELATION_TOP_SLOW) --libs-fast $(CORRELATION_TOP_FAST) --rc $(SETRC_FILE) \
	  --view $(CORRELATION_VIEWS)/epd_quad_slow.lib --layer-rc flow/layer_rc.tcl --flow-timer "$(FLOW_TIMER)" \
	  --partition-libs-slow $(CORRELATION_QUAD_SLOW) --partition-libs-fast $(CORRELATION_QUAD_FAST)

# SELF-TEST: the partition's comparison on a copy of the run whose sign-off
# slow SPEF is missing, and on one whose effective SDC has lost half the setup
# uncertainty, which the check of the sign-off session against sign-off's own
# slacks must catch
selftest-correlation:
	rm -rf $(SELFTEST)/correlation
	for fault in spef sdc; do \
	  mkdir -p $(SELFTEST)/correlation/$$fault/signoff && \
	  ln -s $(abspath $(CORRELATION_BUILD))/flow $(SELFTEST)/correlation/$$fault/flow && \
	  cp -rs $(abspath $(CORRELATION_BUILD))/signoff/epd_quad $(SELFTEST)/correlation/$$fault/signoff/ || exit 1; \
	done
	rm $(SELFTEST)/correlation/spef/signoff/epd_quad/parasitics/slow_*.spef
	cd $(SELFTEST)/correlation/sdc/signoff/epd_quad/timing/func/slow_* && \
	  sed 's/^set_clock_uncertainty -setup 0.225000 vclk$$/set_clock_uncertainty -setup 0.112500 vclk/' \
	    $$(readlink effective.sdc) > effective.new && rm effective.sdc && mv effective.new effective.sdc && \
	  grep -q 'setup 0.112500 vclk' effective.sdc
	for fault in spef sdc; do \
	  $(EXPECT_FAILURE) correlation-$$fault $(SELFTEST)/correlation/$$fault.log \
	    $(MAKE) -s --no-print-directory correlation-quad CORRELATION_BUILD=$(SELFTEST)/correlation/$$fault \
	    CORRELATION_OUT=$(SELFTEST)/correlation/$$fault/out || exit 1; \
	done
