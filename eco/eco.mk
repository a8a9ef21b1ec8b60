# RELEASE 1.2 ECO
# The frozen RTL and bench stay as they are. Copies of them under build/eco
# take the release's patches, and the change is made on the base's routed
# database from the gate-level patch, on spare cells and in metal alone.
ECO_BUILD := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN := designs/eco.json
ECO_RTL_FILES := $(call design_files,$(ECO_DESIGN))
ECO_SYNTH_DIR := $(BUILD)/synth_eco
ECO_GATES := eco/unlisted_error.gates

.PHONY: eco-sources eco-synth

# PATCHED SOURCES
$(ECO_BUILD)/sources.sha256: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES),eco sources)

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $@
	cp -r rtl tb $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_BUILD)/sources.done

# SYNTHESIS OF THE CHANGED RTL
# Only sign-off's equivalence reads this netlist. The layout stays the base's.
$(eval $(call synthesis_rules,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),$(ECO_BUILD)/sources.done))

eco-synth: $(ECO_SYNTH_DIR)/mce.synth.v

# METAL-ONLY ECO
METAL_ECO_INPUTS := $(FLOW_COMMON) flow/corners.tcl flow/timing_summary.tcl eco/metal_eco.tcl $(ECO_GATES) $(FLOW_SDC)

$(FLOW_BUILD)/metal_eco/inputs.sha256: FORCE $(BASE_ROUTED_DB)
	$(call content_stamp,$(METAL_ECO_INPUTS) $(BASE_ROUTED_DB),metal_eco)

$(ECO_ROUTED_DB): $(FLOW_BUILD)/metal_eco/inputs.sha256 $(BASE_ROUTED_DB)
	if grep -q 'violation type' $(FLOW_BUILD)/eco/drc.rpt; then echo "router violations stand in $(FLOW_BUILD)/eco/drc.rpt"; exit 1; fi
	FLOW_PATCH=$(ECO_GATES) $(call flow_stage,metal_eco,$(BASE_ROUTED_DB),eco/metal_eco.tcl)
	grep '^METAL ECO:' $(FLOW_BUILD)/metal_eco/metal_eco.log

$(ECO_ROUTED_DB:.odb=.spef): $(ECO_ROUTED_DB)

metal-eco: $(ECO_ROUTED_DB)
	cat $(FLOW_BUILD)/metal_eco/metal_eco.rpt
