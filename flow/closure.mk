# CLOSURE EXCERPTS
# The worst path of each group in a whole sign-off run is timed again, one
# corner a session on sign-off's own extraction, so that its wire delay can be
# read apart from the cells'.
CLOSURE_SIGNOFF ?= $(BUILD)/signoff
CLOSURE := $(BUILD)/closure

.PHONY: closure-excerpts

closure-excerpts:
	python3 scripts/closure_excerpts.py lists --signoff $(CLOSURE_SIGNOFF) --work $(CLOSURE)
	for mode in func shift; do for corner in SS FF TT; do \
	  FLOW_DIR=flow FLOW_CORNER=$$corner FLOW_INPUT=$(ROUTED_DB) FLOW_SDC=constraints/$$mode.sdc \
	  FLOW_PARASITICS=$(CLOSURE_SIGNOFF)/parasitics/$$corner.spef FLOW_PATHS=$(CLOSURE)/$${mode}_$$corner.list \
	  FLOW_OUTPUT=$(CLOSURE)/$${mode}_$$corner.paths FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) \
	  $(call layout_script,flow/path_report.tcl,$(CLOSURE)/$${mode}_$$corner.log) \
	  || { tail -20 $(CLOSURE)/$${mode}_$$corner.log; exit 1; }; done; done
	python3 scripts/closure_excerpts.py record --signoff $(CLOSURE_SIGNOFF) --work $(CLOSURE) \
	  --clock-report $(CLOCK_SIGNOFF)/clock_report.rpt > $(CLOSURE)/excerpts.rst.new
	mv $(CLOSURE)/excerpts.rst.new $(CLOSURE)/excerpts.rst
