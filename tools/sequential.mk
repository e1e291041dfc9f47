# SEQUENTIAL EQUIVALENCE FROM RESET
# $(call sequential_equivalence,JOB_DIR,TOP,CLOCKS,CONSTANTS,RESETS,LIBS) proves
# JOB_DIR/in/net.v equal to JOB_DIR/in/ref.v after RESETS have been held for 16
# ticks, with registers free and the registers that no reset sets powering up
# alike in both. The resets are free again after that. Only exit 0 passes, and
# exit 2 is no answer.
define sequential_equivalence
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(6),'$(lib)'))]"; \
	  echo "mode: reset"; \
	  echo "reset: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(strip $(5))))}"; \
	  echo "reset_cycles: 16"; \
	  echo "unset_registers: coupled"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(3)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(strip $(4))))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; grep 'Verdict' equivalence.log | tail -1; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status"; exit 1; fi
endef
