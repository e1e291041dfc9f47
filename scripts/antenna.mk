# STRICT ANTENNA CHECK
# The partition's abstract carries no antenna values, so the router cannot see
# a gate inside a partition that a top-level wire joins. The kit's deck counts
# a diode on every layer once any metal joins it, and so passes most of these.
# This check counts a diode only on the layers that already join it.
ANTENNA_WORK      = $(BUILD)/checks/antenna_strict
ANTENNA_SELFTEST  = $(BUILD)/selftest/antenna
ANTENNA_DIODE     = $(BUILD)/selftest/antenna_diode
ANTENNA_QUAD_GDS ?= $(BUILD)/flow/epd_quad/final/epd_quad.gds
ANTENNA_TOP_GDS  ?= $(BUILD)/flow/esraj_epd/final/esraj_epd.gds
ANTENNA_DECKS     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna_strict    = $(PYTHON) scripts/antenna_strict.py --deck-dir $(ANTENNA_DECKS)
ANTENNA_INPUTS    = $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DECKS)/sg13g2_tech_default.json \
                    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
                    scripts/antenna_strict.py

# The GDS files are prerequisites, so a final GDS older than the layout it
# comes from is written again, and that can mean running the back end.
.PHONY: antenna-strict selftest-antenna-strict selftest-antenna-strict-diode
antenna-strict: $(ANTENNA_QUAD_GDS) $(ANTENNA_TOP_GDS) $(ANTENNA_INPUTS)
	status=0; \
	$(antenna_strict) --gds $(ANTENNA_QUAD_GDS) --top epd_quad --label epd_quad \
	  --work $(ANTENNA_WORK)/epd_quad || status=1; \
	$(antenna_strict) --gds $(ANTENNA_TOP_GDS) --top esraj_epd --label esraj_epd \
	  --work $(ANTENNA_WORK)/esraj_epd || status=1; \
	exit $$status

# SELF-TEST: one inverter whose input carries a large Metal1 plate
# The layout is drawn with the klayout module, which PYTHON_EXE has; python3
# serves when it has the module too.
LAYOUT_PYTHON = $(or $(PYTHON_EXE),$(shell python3 -c 'import klayout.db' > /dev/null 2>&1 && echo python3))

selftest-antenna-strict: selftest-antenna-strict-diode $(ANTENNA_INPUTS) scripts/antenna_bad_gds.py \
                         scripts/expect_failure.sh
	@test -n "$(LAYOUT_PYTHON)" || \
	  { echo "SELFTEST antenna-strict: FAIL: no Python with the klayout module (set PYTHON_EXE)"; exit 1; }
	rm -rf $(ANTENNA_SELFTEST)
	$(LAYOUT_PYTHON) scripts/antenna_bad_gds.py --output $(ANTENNA_SELFTEST)/antenna_bad.gds --top antenna_bad
	scripts/expect_failure.sh antenna-strict $(ANTENNA_SELFTEST)/check.log \
	  $(antenna_strict) --gds $(ANTENNA_SELFTEST)/antenna_bad.gds --top antenna_bad --label antenna_bad \
	  --work $(ANTENNA_SELFTEST)/work
	@grep -Eq '^antenna_strict_markers_antenna_bad [1-9][0-9]* 0 FAIL$$' $(ANTENNA_SELFTEST)/check.log || \
	  { echo "SELFTEST antenna-strict: FAIL: the check failed without an antenna marker"; exit 1; }

# SELF-TEST: a diode joined to the plated input through Metal2 only
# The kit's deck must pass this layout, or the case no longer shows a fault
# that only the strict deck catches.
selftest-antenna-strict-diode: $(ANTENNA_INPUTS) scripts/antenna_bad_gds.py scripts/expect_failure.sh
	@test -n "$(LAYOUT_PYTHON)" || \
	  { echo "SELFTEST antenna-strict-diode: FAIL: no Python with the klayout module (set PYTHON_EXE)"; exit 1; }
	rm -rf $(ANTENNA_DIODE)
	$(LAYOUT_PYTHON) scripts/antenna_bad_gds.py --case late-diode --output $(ANTENNA_DIODE)/antenna_diode.gds \
	  --top antenna_diode
	$(antenna_strict) --kit-deck --gds $(ANTENNA_DIODE)/antenna_diode.gds --top antenna_diode --label antenna_diode \
	  --work $(ANTENNA_DIODE)/kit || \
	  { echo "SELFTEST antenna-strict-diode: FAIL: the kit's deck did not pass the layout"; exit 1; }
	scripts/expect_failure.sh antenna-strict-diode $(ANTENNA_DIODE)/check.log \
	  $(antenna_strict) --gds $(ANTENNA_DIODE)/antenna_diode.gds --top antenna_diode --label antenna_diode \
	  --work $(ANTENNA_DIODE)/work
	@grep -Eq '^antenna_strict_markers_antenna_diode [1-9][0-9]* 0 FAIL$$' $(ANTENNA_DIODE)/check.log || \
	  { echo "SELFTEST antenna-strict-diode: FAIL: the check failed without an antenna marker"; exit 1; }
