# VIEWS FOR CHIP INTEGRATION
# The router stamps its name and version into what it writes: a generated-by
# line in Liberty and LEF, and the program and version of a SPEF header.
# The views handed over lose them, and a view that still names a tool stops
# the handoff.
# $(call unstamp,IN,OUT)
unstamp = sed -e 's/^\*PROGRAM ".*"$$/*PROGRAM ""/' -e 's/^\*VERSION ".*"$$/*VERSION ""/' -e '/generated-by: /d' \
          $(1) > $(2).tmp && mv $(2).tmp $(2)
NAME_NO_TOOL = $(TOOLS_DIR)/name_no_tool.sh
