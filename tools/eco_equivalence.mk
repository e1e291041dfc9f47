# EQUIVALENCE OF THE TOP
# $(call top_equivalence,JOB_DIR,TOP,CLOCKS,CONSTANTS,LIBS,GOLDEN) proves
# JOB_DIR/in/net.v equal to JOB_DIR/in/ref.v as the equivalence macro does,
# with the boxes of JOB_DIR/in/ref.v.boxes compared at their pins. The checker
# refuses a golden with several clocks under its rule against pulses on
# clocks and resets, so that rule is off, as in the sequential proofs. GOLDEN
# is rtl for a reference written from the RTL, whose synthesis stages in
# JOB_DIR/in/stages guide the search, or netlist for a gate netlist. Only
# exit 0 passes, and EQUIV_REFUTED is the verdict of a proof that found a
# difference.
EQUIV_REFUTED = Verdict: NOT-EQUIVALENT (exit 1)
define top_equivalence
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: $(if $(filter rtl,$(6)),true,false)"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(3)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(strip $(4))))}"; \
	  $(if $(filter rtl,$(6)),echo "hints: ['in/stages']";) \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; grep 'Verdict' equivalence.log | tail -1; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL: exit $$status"; exit 1; fi
endef
