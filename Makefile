SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# PRODUCTS
# mce is the six-lane block and mce8 the eight-lane derivative, each a layout
# of its own from the same RTL, in a folder of its own: make PRODUCT=mce8 ...
PRODUCT ?= mce
ifeq ($(PRODUCT),mce)
BUILD := build
DESIGN := design.json
else ifeq ($(PRODUCT),mce8)
BUILD := build/mce8
DESIGN := designs/mce8.json
DERIVATIVE_LANES := 8
SOURCES_DONE := $(BUILD)/src/sources.done
else
$(error PRODUCT is mce or mce8, not $(PRODUCT))
endif
export FLOW_PRODUCT := $(PRODUCT)
SIGNOFF_CONFIG := signoff/$(PRODUCT).toml

include tools/tools.mk
-include flow/flow.mk

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_FILES := $(call design_files,$(DESIGN))

# A stamp holds the hashes of its inputs and is rewritten only when they change, so that a stage
# is redone on a change of content and never on a change of date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth lanes equivalence early early-synth ci signoff clean FORCE
FORCE:

all: synth $(if $(filter mce,$(PRODUCT)),lanes) ci

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mce.synth.v
RTL_LANES := $(if $(filter mce8,$(PRODUCT)),$(DERIVATIVE_LANES),$(shell sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/mce.sv))

# $(call synthesis_rules,FOLDER,RTL_FILES[,PREREQUISITE])
define synthesis_rules
$(1)/inputs.sha256: FORCE $(3)
	$$(call content_stamp,$(2) constraints/func.sdc $$(TOOL_FILES) scripts/cell_summary.py,$(2))

$(1)/mce.synth.v: $(1)/inputs.sha256
	rm -rf $(1)/stages $(1)/reports
	$$(call synthesize,$$@.new,$(1)/stages,$(1)/reports,constraints/func.sdc,$(2),$(1)/synth.log) \
	  || { tail -30 $(1)/synth.log; exit 1; }
	python3 scripts/cell_summary.py $$@.new --lanes $$(RTL_LANES) \
	  --json $(1)/summary.json --liberty $$(LIBERTY_SS) | tee $(1)/summary.txt
	mv $$@.new $$@
endef

$(eval $(call synthesis_rules,$(SYNTH_DIR),$(RTL_FILES),$(SOURCES_DONE)))

synth: $(SYNTH_NETLIST)

# LANE COUNT STUDY
# Every other lane count of the range is synthesized from a copy of the RTL whose LANES default is changed.
LANES_STUDIED := $(filter-out $(RTL_LANES),6 7 8 9)

$(BUILD)/lanes/L%/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) constraints/func.sdc $(TOOL_FILES) scripts/cell_summary.py,lanes $*)

$(BUILD)/lanes/L%/mce.synth.v: $(BUILD)/lanes/L%/inputs.sha256
	rm -rf $(@D)/rtl $(@D)/stages $(@D)/reports
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	sed -i 's/parameter int LANES *= *[0-9]*/parameter int LANES = $*/' $(@D)/rtl/mce.sv
	grep -q 'parameter int LANES = $*' $(@D)/rtl/mce.sv
	$(call synthesize,$@.new,$(@D)/stages,$(@D)/reports,constraints/func.sdc,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))),$(@D)/synth.log) \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	python3 scripts/cell_summary.py $@.new --lanes $* --json $(@D)/summary.json --liberty $(LIBERTY_SS) | tee $(@D)/summary.txt
	mv $@.new $@

$(BUILD)/lanes/summary.txt: $(SYNTH_NETLIST) $(foreach lanes,$(LANES_STUDIED),$(BUILD)/lanes/L$(lanes)/mce.synth.v)
	python3 scripts/lanes_summary.py 52000 $(SYNTH_DIR)/summary.json \
	  $(foreach lanes,$(LANES_STUDIED),$(BUILD)/lanes/L$(lanes)/summary.json) | tee $@

lanes: $(BUILD)/lanes/summary.txt

# EQUIVALENCE
# The last netlist of the CI flow is proved when the flow gives one, else the synthesized netlist.
# A stitched netlist drives the scan outputs, which the RTL ties low, so both designs lose them.
EQ_DIR := $(BUILD)/equivalence
EQ_NETLIST := $(or $(FLOW_CI_NETLIST),$(SYNTH_NETLIST))
EQ_SCAN := $(if $(FLOW_CI_NETLIST),scan_out)
EQ_CONSTANTS := $(if $(FLOW_CI_NETLIST),{scan_en: 0})

$(EQ_DIR)/inputs.sha256: FORCE $(EQ_NETLIST)
	$(call content_stamp,$(RTL_FILES) $(EQ_NETLIST) $(TOOL_FILES) scripts/drop_ports.py,$(EQ_NETLIST) $(EQ_SCAN))

$(EQ_DIR)/proved.txt: $(EQ_DIR)/inputs.sha256 $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/in $@
	mkdir -p $(EQ_DIR)/in
	$(call equivalence_reference,$(EQ_DIR)/in/ref.v,$(EQ_DIR)/in/ref.found,$(EQ_SCAN),$(RTL_FILES),$(EQ_DIR)/reference.log) \
	  || { tail -30 $(EQ_DIR)/reference.log; exit 1; }
	python3 scripts/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_SCAN)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/st
	$(call equivalence_job,$(EQ_DIR),$(EQ_DIR)/in/ref.found,$(EQ_CONSTANTS))
	$(call equivalence_check,$(EQ_DIR),check.log) || { tail -5 $(CURDIR)/$(EQ_DIR)/check.log; echo "$(EQ_NETLIST) is not proved equal to the RTL"; exit 1; }
	tail -3 $(EQ_DIR)/check.log
	echo "$(EQ_NETLIST) proved equal to the RTL" > $@

equivalence: $(EQ_DIR)/proved.txt

# EARLY SIGN-OFF
early: $(FLOW_PLACED_DEF)
	@test -n "$(FLOW_PLACED_DEF)" || { echo "the flow gives no placed DEF (FLOW_PLACED_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(FLOW_PLACED_DEF) --out $(BUILD)/signoff-early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# CONTINUOUS INTEGRATION
ci: synth ci-flow equivalence early check-floorplan

# SIGN-OFF
# The flow runs through detailed route to the merged GDS, which the command reads with the final DEF.
# The run records its figures in runs/signoff.csv, which is committed with the layout that made them.
# The hand-off views are written first, since the command compares the committed ones with them.
# The project's own checks and the rest of the views run beside it, the closure excerpts after it,
# and the target fails if any of them does.
# The derivative's larger database runs sign-off on fewer jobs, to stay within memory.
SIGNOFF_JOBS ?= $(if $(filter mce8,$(PRODUCT)),4,8)
SIGNOFF_OUT := $(BUILD)/signoff
signoff: synth gds equivalence view-files
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) & run=$$!; \
	  checks=0; $(MAKE) signoff-checks || checks=1; $(MAKE) views || checks=1; \
	  status=0; wait $$run || status=1; \
	  $(MAKE) closure-excerpts || checks=1; \
	  test $$checks -eq 0 || echo "make signoff: a project check or a view failed ($(BUILD)/checks, $(BUILD)/views)"; \
	  test $$status -eq 0 -a $$checks -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/lanes $(EQ_DIR) $(BUILD)/signoff-early $(BUILD)/signoff-early-synth $(BUILD)/signoff \
	  $(BUILD)/src

-include scripts/checks.mk
-include scripts/power.mk

ifeq ($(PRODUCT),mce8)
-include designs/mce8.mk
endif
-include study/grade/grade.mk
