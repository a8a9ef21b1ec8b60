# EIGHT-LANE DERIVATIVE SOURCES
# The derivative's sources are copies of the RTL and bench with LANES set to 8 in the top module.
.PHONY: sources

$(BUILD)/src/sources.sha256: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv),sources LANES $(DERIVATIVE_LANES))

$(SOURCES_DONE): $(BUILD)/src/sources.sha256
	rm -rf $(@D)/rtl $(@D)/tb $@
	cp -r rtl tb $(@D)/
	sed -i 's/parameter int LANES *= *[0-9]*/parameter int LANES = $(DERIVATIVE_LANES)/' $(@D)/rtl/mce.sv
	test "$$(grep -c 'parameter int LANES = $(DERIVATIVE_LANES)$$' $(@D)/rtl/mce.sv)" -eq 1
	touch $@

sources: $(SOURCES_DONE)
