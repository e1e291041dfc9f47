# SPARE CELLS
# The spare check holds each level's spare clusters to their plan, to the table
# that the placement writes and to the scan chains, on the placed layout, on
# the clock tree's layout and on the routed one. It is read after the back-end
# makefiles, whose folders it names.
SPARE_QUAD_LEFS   = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(QUAD_LEFS)
SPARE_TOP_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef
SPARE_QUAD_INPUTS = $(SPARE_QUAD_LEFS) flow/epd_quad/spares.plan $(QUAD)/spares/epd_quad.spares \
                    $(QUAD)/scan/epd_quad.chains scripts/check_spares.py
SPARE_TOP_INPUTS  = $(SPARE_TOP_LEFS) flow/esraj_epd/spares.plan $(TOP)/spares/esraj_epd.spares \
                    $(TOP)/scan/esraj_epd.chains scripts/check_spares.py

# The top's keep-out holds each pattern and output register's row for this
# many um on either side; empty holds whole rows.
SPARE_KEEPOUT_MARGIN ?= 20

# $(call check_spares,LEVEL,FOLDER,LEFS,STAGE,DEF) runs the check on one DEF
check_spares = $(PYTHON) scripts/check_spares.py --level $(1) --stage $(4) --def $(5) --lef $(3) \
                 --plan flow/$(1)/spares.plan --spares $(2)/spares/$(1).spares --chains $(2)/scan/$(1).chains \
                 $(if $(SPARE_KEEPOUT_MARGIN),--keepout-margin $(SPARE_KEEPOUT_MARGIN))
spares_quad  = $(call check_spares,epd_quad,$(QUAD),$(SPARE_QUAD_LEFS),$(1),$(2))
spares_top   = $(call check_spares,esraj_epd,$(TOP),$(SPARE_TOP_LEFS),$(1),$(2))

# The table and the chains are written during placement, before its database,
# so they are only looked for once the placement is up to date.
$(QUAD)/spares/epd_quad.spares $(QUAD)/scan/epd_quad.chains: $(QUAD_RESULTS)/3_place.odb
	@test -f $@ || { echo "$@ is missing after the partition's placement"; exit 1; }
$(TOP)/spares/esraj_epd.spares $(TOP)/scan/esraj_epd.chains: $(TOP_RESULTS)/3_place.odb
	@test -f $@ || { echo "$@ is missing after the top's placement"; exit 1; }

.PHONY: check-spares-placed check-spares-placed-quad check-spares-placed-top check-spares-tree-quad \
        check-spares-tree-top check-spares-routed-quad check-spares-routed-top spare-tables selftest-spares
check-spares-placed: check-spares-placed-quad check-spares-placed-top
check-spares-placed-quad: $(QUAD_PLACED)/epd_quad.def $(SPARE_QUAD_INPUTS)
	$(call spares_quad,placed,$<)
check-spares-placed-top: $(TOP_PLACED)/esraj_epd.def $(SPARE_TOP_INPUTS)
	$(call spares_top,placed,$<)

# CLOCK TREE
$(QUAD)/tree/epd_quad.def: $(QUAD_RESULTS)/4_cts.odb $(call stamp,views-placed,flow/write_views.tcl)
	mkdir -p $(QUAD)/tree
	VIEW_ODB=$< VIEW_DEF=$@ VIEW_NETLIST=$(QUAD)/tree/epd_quad.v \
	  $(call layout_script,flow/write_views.tcl,$(QUAD)/tree/views.log)
$(TOP)/tree/esraj_epd.def: $(TOP_RESULTS)/4_cts.odb $(call stamp,views-placed,flow/write_views.tcl)
	mkdir -p $(TOP)/tree
	VIEW_ODB=$< VIEW_DEF=$@ VIEW_NETLIST=$(TOP)/tree/esraj_epd.v \
	  $(call layout_script,flow/write_views.tcl,$(TOP)/tree/views.log)

check-spares-tree-quad: $(QUAD)/tree/epd_quad.def $(SPARE_QUAD_INPUTS)
	$(call spares_quad,tree,$<)
check-spares-tree-top: $(TOP)/tree/esraj_epd.def $(SPARE_TOP_INPUTS)
	$(call spares_top,tree,$<)

# ROUTED LAYOUT AND HAND-OFF TABLES
check-spares-routed-quad: $(QUAD)/final/epd_quad.def $(SPARE_QUAD_INPUTS)
	$(call spares_quad,routed,$<)
check-spares-routed-top: $(TOP_FINAL)/esraj_epd.def $(SPARE_TOP_INPUTS)
	$(call spares_top,routed,$<)

# A table is written only when its level passes the routed check.
spare-tables: $(HANDOFF)/spares/epd_quad.spares $(HANDOFF)/spares/esraj_epd.spares
$(HANDOFF)/spares/epd_quad.spares: $(QUAD)/final/epd_quad.def $(SPARE_QUAD_INPUTS)
	mkdir -p $(dir $@)
	$(call spares_quad,routed,$<) --table $@
# A release made in metal on release 1.3 gives its edits in HANDOFF_SPARES_USED,
# and its table marks each spare used or free.
HANDOFF_TOP_DEF ?= $(TOP_FINAL)/esraj_epd.def
$(HANDOFF)/spares/esraj_epd.spares: $(HANDOFF_TOP_DEF) $(SPARE_TOP_INPUTS) $(HANDOFF_SPARES_USED)
	mkdir -p $(dir $@)
	$(call spares_top,routed,$<) --table $@ $(if $(HANDOFF_SPARES_USED),--used $(HANDOFF_SPARES_USED))

# SELF-TESTS
# Each fault is planted in a copy of a layout, and the check must fail on it
# with a message that names the fault, so that a failure for another reason
# does not pass the self-test.
SPARE_SELFTEST = $(BUILD)/selftest/spares
SPARE_CLUSTER  = $(shell awk '$$1 == "cluster" { print $$2; exit }' flow/epd_quad/spares.plan)
spares_changed = if cmp -s $(1) $(2); then echo "SELFTEST: planting changed nothing in $(2)"; exit 1; fi
spares_named   = grep -q -E '$(2)' $(SPARE_SELFTEST)/$(1)/check.log || { echo "SELFTEST spares-$(1): FAIL: the check \
                   failed, but not on the planted fault (log $(SPARE_SELFTEST)/$(1)/check.log)"; exit 1; }

selftest-spares: selftest-spares-cluster selftest-spares-floating selftest-spares-metal1 selftest-spares-clock
.PHONY: selftest-spares-cluster selftest-spares-floating selftest-spares-metal1 selftest-spares-clock

# (a) the partition's first cluster of the plan removed with its nets
selftest-spares-cluster: $(QUAD_PLACED)/epd_quad.def $(SPARE_QUAD_INPUTS) scripts/expect_failure.sh
	mkdir -p $(SPARE_SELFTEST)/cluster
	awk -v cluster='spare_$(SPARE_CLUSTER)_' \
	  '/^NETS / { nets = 1 } \
	   skipping { if (/;[ ]*$$/) skipping = 0; next } \
	   $$1 == "-" && index($$2, cluster) == 1 { if (nets && !/;[ ]*$$/) skipping = 1; next } \
	   nets { while (match($$0, "[(] " cluster "[^ ]* [^ ]* [)] ?")) \
	            $$0 = substr($$0, 1, RSTART - 1) substr($$0, RSTART + RLENGTH) } \
	   { print }' $< > $(SPARE_SELFTEST)/cluster/epd_quad.def
	$(call spares_changed,$<,$(SPARE_SELFTEST)/cluster/epd_quad.def)
	scripts/expect_failure.sh spares-cluster $(SPARE_SELFTEST)/cluster/check.log \
	  $(call spares_quad,placed,$(SPARE_SELFTEST)/cluster/epd_quad.def)
	$(call spares_named,cluster,mix: cluster $(SPARE_CLUSTER) has no cell)

# (b) one input of a NAND2 of that cluster taken off its tie
selftest-spares-floating: $(QUAD_PLACED)/epd_quad.def $(SPARE_QUAD_INPUTS) scripts/plant_fault.py \
                          scripts/expect_failure.sh
	$(PYTHON) scripts/plant_fault.py text --find '( spare_$(SPARE_CLUSTER)_nand2_1_0 B )' --replace '' \
	  $< $(SPARE_SELFTEST)/floating/epd_quad.def
	scripts/expect_failure.sh spares-floating $(SPARE_SELFTEST)/floating/check.log \
	  $(call spares_quad,placed,$(SPARE_SELFTEST)/floating/epd_quad.def)
	$(call spares_named,floating,spare_$(SPARE_CLUSTER)_nand2_1_0/B is floating)

# (c) a Metal1 wire of 2 um added to that cluster's first tie-low net
selftest-spares-metal1: $(QUAD)/final/epd_quad.def $(SPARE_QUAD_INPUTS) scripts/expect_failure.sh
	mkdir -p $(SPARE_SELFTEST)/metal1
	awk -v net='spare_$(SPARE_CLUSTER)_low_0' \
	  '$$1 == "-" { inside = ($$2 == net) } \
	   inside && !done && /[+] ROUTED/ && match($$0, /[(] [0-9]+ [0-9]+ /) { \
	     split(substr($$0, RSTART + 2, RLENGTH - 3), point, " "); closing = sub(/ *;[ ]*$$/, ""); print; \
	     printf "      NEW Metal1 ( %d %d ) ( %d * )%s\n", point[1], point[2], point[1] + 2000, closing ? " ;" : ""; \
	     done = 1; next } \
	   { print }' $< > $(SPARE_SELFTEST)/metal1/epd_quad.def
	$(call spares_changed,$<,$(SPARE_SELFTEST)/metal1/epd_quad.def)
	scripts/expect_failure.sh spares-metal1 $(SPARE_SELFTEST)/metal1/check.log \
	  $(call spares_quad,routed,$(SPARE_SELFTEST)/metal1/epd_quad.def)
	$(call spares_named,metal1,spare_$(SPARE_CLUSTER)_low_0 has a Metal1 wire)

# (d) the first flop of the top's cluster vclk_00 moved to the aclk root net
selftest-spares-clock: $(TOP_PLACED)/esraj_epd.def $(SPARE_TOP_INPUTS) scripts/plant_fault.py scripts/expect_failure.sh
	$(PYTHON) scripts/plant_fault.py text --find '( spare_vclk_00_sdfrbpq_1_0 CLK )' --replace '' \
	  $< $(SPARE_SELFTEST)/clock/esraj_epd_open.def
	$(PYTHON) scripts/plant_fault.py text --find '( u_crg\/u_aclk_mux\/u_cell X )' \
	  --replace '( u_crg\/u_aclk_mux\/u_cell X ) ( spare_vclk_00_sdfrbpq_1_0 CLK )' \
	  $(SPARE_SELFTEST)/clock/esraj_epd_open.def $(SPARE_SELFTEST)/clock/esraj_epd.def
	scripts/expect_failure.sh spares-clock $(SPARE_SELFTEST)/clock/check.log \
	  $(call spares_top,placed,$(SPARE_SELFTEST)/clock/esraj_epd.def)
	$(call spares_named,clock,spare_vclk_00_sdfrbpq_1_0/CLK is on .* \(from aclk\))

# PICTURE
# The routed top with its spare cells in red and their nets in orange, drawn
# against a copy of the layout without them.
.PHONY: image-spares
image-spares: $(TOP_FINAL)/esraj_epd_spares.png
$(TOP_FINAL)/esraj_epd_spares.png: $(TOP_FINAL)/esraj_epd.def $(QUAD_ABSTRACT)/epd_quad.lef flow/eco_picture.py
	awk '/^COMPONENTS/ { cells = 1 } /^END COMPONENTS/ { cells = 0 } /^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
	     (cells || nets) && /^ *- spare_/ { skip = 1 } !skip { print } skip && /; *$$/ { skip = 0 }' \
	  $< > $(TOP_FINAL)/esraj_epd_without_spares.def
	$(PYTHON) flow/eco_picture.py --start $(TOP_FINAL)/esraj_epd_without_spares.def --final $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_LEFS) $(QUAD_ABSTRACT)/epd_quad.lef \
	  --output $@ --zoom-output $(TOP_FINAL)/esraj_epd_spares_zoom.png
