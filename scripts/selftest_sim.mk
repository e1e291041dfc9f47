# SELF-TESTS OF THE SIMULATION CHECKS
SELFTEST       ?= $(BUILD)/selftest
EXPECT_FAILURE ?= scripts/expect_failure.sh

.PHONY: selftest-reset-x selftest-scan-shift selftest-scan-chain-cut

# RESET-X: out_valid of the lane left without its reset value
# The lane clock is gated off while the inputs stay at 0, so out_valid keeps
# its unknown start value through every checked cycle. The check is called
# here rather than through reset-x-quad with another RTL_DIR, because make
# evaluates the synthesis stamps at every start and would record the faulty
# sources in them.
SELFTEST_RESET_X_RTL = $(patsubst $(RTL_DIR)/%,$(SELFTEST)/reset_x/rtl/%,$(QUAD_RTL))
selftest-reset-x: $(QUAD_RTL) $(QUAD_MODELS) $(RESET_X_INPUTS) scripts/plant_fault.py $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/reset_x
	mkdir -p $(SELFTEST)/reset_x/rtl
	cp $(QUAD_RTL) $(SELFTEST)/reset_x/rtl/
	$(PYTHON) scripts/plant_fault.py text --find "out_valid <= 1'b0;" --replace "" \
	  $(RTL_DIR)/epd_lane.sv $(SELFTEST)/reset_x/rtl/epd_lane.sv
	$(EXPECT_FAILURE) reset-x $(SELFTEST)/reset_x/check.log \
	  $(reset_x_quad) --label epd_quad_planted --files $(QUAD_MODELS) $(SELFTEST_RESET_X_RTL) \
	  --work $(SELFTEST)/reset_x/epd_quad_planted

# SCAN SHIFT: one scan flop with its scan enable tied low
# The flop still stands on the traced chain through its SCD pin but loads its
# functional D input during shift, so only the simulation can find it.
SELFTEST_SCAN_FLOP = u_lane1/stage4_tap0[5]$$_DFF_P_
selftest-scan-shift: $(QUAD_FINAL)/epd_quad.v $(QUAD_MODELS) $(SCAN_SHIFT_INPUTS) scripts/plant_fault.py \
                     $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/scan_shift
	$(PYTHON) scripts/plant_fault.py pin --instance '$(SELFTEST_SCAN_FLOP)' --pin SCE --net "1'b0" \
	  $< $(SELFTEST)/scan_shift/epd_quad.v
	$(EXPECT_FAILURE) scan-shift $(SELFTEST)/scan_shift/check.log \
	  $(MAKE) -s --no-print-directory scan-shift-quad CHECKS=$(SELFTEST)/scan_shift/checks \
	  CHECK_QUAD_NETLIST=$(SELFTEST)/scan_shift/epd_quad.v

# SCAN SHIFT: one scan flop cut out of its chain
# The next flop on the chain takes the scan data of the cut one, so the chain
# still shifts cleanly, one flop shorter, and only the count of scan flops on
# no chain can find it.
SELFTEST_SCAN_NEXT = u_lane1/stage5_tap0[6]$$_DFF_P_
selftest-scan-chain-cut: $(QUAD_FINAL)/epd_quad.v $(QUAD_MODELS) $(SCAN_SHIFT_INPUTS) scripts/plant_fault.py \
                         $(EXPECT_FAILURE)
	rm -rf $(SELFTEST)/scan_chain_cut
	$(PYTHON) scripts/plant_fault.py pin --instance '$(SELFTEST_SCAN_NEXT)' --pin SCD \
	  --net-of '$(SELFTEST_SCAN_FLOP)/SCD' $< $(SELFTEST)/scan_chain_cut/epd_quad.v
	$(EXPECT_FAILURE) scan-chain-cut $(SELFTEST)/scan_chain_cut/check.log \
	  $(MAKE) -s --no-print-directory scan-shift-quad CHECKS=$(SELFTEST)/scan_chain_cut/checks \
	  CHECK_QUAD_NETLIST=$(SELFTEST)/scan_chain_cut/epd_quad.v
