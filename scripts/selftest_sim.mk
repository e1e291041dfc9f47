# SELF-TESTS OF THE SIMULATION CHECKS
SELFTEST       ?= $(BUILD)/selftest
EXPECT_FAILURE ?= scripts/expect_failure.sh

.PHONY: selftest-reset-x selftest-scan-shift selftest-scan-chain-cut selftest-power selftest-power-gate \
        selftest-power-port-a selftest-power-reads selftest-power-port-b selftest-power-test-enable \
        selftest-power-test-inverted selftest-power-busy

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

# POWER CHECKS: the lane clock gate held open, the macro's port-A enable high in
# every cycle, the lane's read request high in every cycle, and port B enabled
# and reading in every cycle that writes nothing
# Each runs the bench with the power checks on a copy of the RTL, which is
# given to the check directly for the reason above, and must fail with the
# message of its own rule. The port-A enable alone leaves the count of macro
# reads as it was, since the macro reads only with its read enable, so the
# read request and port B must fail the counts of the workload as well.
# $(call selftest_power,NAME,FILE,MESSAGE,FIND,REPLACE[,FIND,REPLACE])
define selftest_power
	rm -rf $(SELFTEST)/power_$(1)
	mkdir -p $(SELFTEST)/power_$(1)/rtl
	cp $(RTL_FILES) $(SELFTEST)/power_$(1)/rtl/
	$(PYTHON) scripts/plant_fault.py text --find "$(4)" --replace "$(5)" $(RTL_DIR)/$(2) $(SELFTEST)/power_$(1)/rtl/$(2)
	$(if $(6),$(PYTHON) scripts/plant_fault.py text --find "$(6)" --replace "$(7)" \
	  $(SELFTEST)/power_$(1)/rtl/$(2) $(SELFTEST)/power_$(1)/$(2) && \
	  mv $(SELFTEST)/power_$(1)/$(2) $(SELFTEST)/power_$(1)/rtl/)
	$(EXPECT_FAILURE) power-$(1) $(SELFTEST)/power_$(1)/check.log \
	  $(power_bench) --rtl-dir $(SELFTEST)/power_$(1)/rtl --out $(SELFTEST)/power_$(1)/bench
	grep -q -E '$(3)' $(SELFTEST)/power_$(1)/check.log || \
	  { echo "SELFTEST power-$(1): FAIL: the log has no line matching '$(3)'"; exit 1; }
	grep -E '$(3)' $(SELFTEST)/power_$(1)/check.log | head -1
endef

selftest-power: selftest-power-gate selftest-power-port-a selftest-power-reads selftest-power-port-b \
                selftest-power-test-enable selftest-power-test-inverted selftest-power-busy
selftest-power-gate: $(RTL_FILES) tb/epd_power_check.sv
	$(call selftest_power,gate,epd_lane.sv,clock ran$(comma) expected to be stopped,\
	  .enable      (lane_en | busy | ~idle)$(comma),.enable      (1'b1)$(comma))
selftest-power-port-a: $(RTL_FILES) tb/epd_power_check.sv
	$(call selftest_power,port_a,epd_tap_mem.sv,port A: enable 1 read 0$(comma) expected read 0,\
	  assign a_enable       = a_read & ~test_mode;,assign a_enable       = ~test_mode;)
selftest-power-reads: $(RTL_FILES) tb/epd_power_check.sv
	$(call selftest_power,reads,epd_lane.sv,power count: [0-9]+ port-A tap reads,\
	  mem_read     <= in_valid | stage1_valid;,mem_read     <= 1'b1;)
selftest-power-port-b: $(RTL_FILES) tb/epd_power_check.sv
	$(call selftest_power,port_b,epd_tap_mem.sv,power count: [0-9]+ port-B tap reads,\
	  assign b_enable       = b_select & ~test_mode;,assign b_enable       = ~test_mode;,\
	  assign b_read_enable  = b_select & ~b_write;,assign b_read_enable  = ~b_write;)

# The lane gate's test enable held high or inverted, and the lane's busy term
# inverted in the gate enable, each of which leaves the ports as they were.
# The test enable is changed in the lane, because a change in the gate module
# would reach the aclk gate as well.
selftest-power-test-enable: $(RTL_FILES) tb/epd_power_check.sv
	$(call selftest_power,test_enable,epd_lane.sv,clock ran$(comma) expected to be stopped,\
	  .test_enable (scan_en)$(comma),.test_enable (1'b1)$(comma))
selftest-power-test-inverted: $(RTL_FILES) tb/epd_power_check.sv
	$(call selftest_power,test_inverted,epd_lane.sv,clock ran$(comma) expected to be stopped,\
	  .test_enable (scan_en)$(comma),.test_enable (~scan_en)$(comma))
selftest-power-busy: $(RTL_FILES) tb/epd_power_check.sv
	$(call selftest_power,busy,epd_lane.sv,clock ran$(comma) expected to be stopped,\
	  .enable      (lane_en | busy | ~idle)$(comma),.enable      (lane_en | ~busy | ~idle)$(comma))
