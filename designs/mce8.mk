# EIGHT-LANE DERIVATIVE SOURCES
# The derivative carries the six-lane block's latest behaviour: the frozen RTL
# and bench with release 1.2's patches, and LANES set to 8 in the top module.
DERIVATIVE_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: sources

$(BUILD)/src/sources.sha256: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv tb/*.sv) $(DERIVATIVE_PATCHES),sources LANES $(DERIVATIVE_LANES))

$(SOURCES_DONE): $(BUILD)/src/sources.sha256
	rm -rf $(@D)/rtl $(@D)/tb $@
	cp -r rtl tb $(@D)/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(@D) < $$patch || exit 1; done
	sed -i 's/parameter int LANES *= *[0-9]*/parameter int LANES = $(DERIVATIVE_LANES)/' $(@D)/rtl/mce.sv
	test "$$(grep -c 'parameter int LANES = $(DERIVATIVE_LANES)$$' $(@D)/rtl/mce.sv)" -eq 1
	touch $@

sources: $(SOURCES_DONE)
