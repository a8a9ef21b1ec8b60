# GRADE STUDY
# The released layout is read where it stands and never named as a
# prerequisite, so that no rule of the study can build it again.
GRADE := $(BUILD)/grade
GRADE_RESULTS := study/grade/results
GRADE_FREQUENCIES := 1000 1100 1200
GRADE_RELEASED_DEF := b43d79b1f6a499eb
GRADE_DEF := $(FINAL_DEF)
GRADE_DB := $(ROUTED_DB)
GRADE_SWAP_DB := $(FLOW_BUILD)/scan_swap/scan_swap.odb
GRADE_SIGNOFF := $(GRADE)/signoff
GRADE_TIMING_SCRIPTS := study/grade/grade_timing.tcl study/grade/endpoints.tcl study/grade/grade_report.py \
  scripts/closure_excerpts.py $(FLOW_COMMON)
# Setup WNS of the release run in func at SS (record 021), for the control
GRADE_RECORD_WNS := 20.7
GRADE_EARLIER_SIGNOFF := $(BUILD)/signoff-slack

.PHONY: grade-study

# RELEASED LAYOUT AND EXTRACTION
# Sign-off's parasitics check is the smallest set that extracts the layout. It
# also times the committed SDCs, and the control compares with those tables.
$(GRADE)/released.sha256: FORCE
	@test -f $(GRADE_DEF) -a -f $(GRADE_DB) -a -f $(GRADE_SWAP_DB) || { echo "the released layout is not built"; exit 1; }
	@sha256sum $(GRADE_DEF) | grep -q '^$(GRADE_RELEASED_DEF)' || { echo "$(GRADE_DEF) is not the released layout"; exit 1; }
	$(call content_stamp,$(GRADE_DEF) $(GRADE_DB) $(SIGNOFF_CONFIG) constraints/func.sdc constraints/shift.sdc,grade)

$(GRADE_SIGNOFF)/parasitics/SS.spef: $(GRADE)/released.sha256
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 4 --out $(GRADE_SIGNOFF)
	test -s $@ -a -s $(GRADE_SIGNOFF)/parasitics/FF.spef

# SDCS OF EACH GRADE
$(GRADE)/sdc_%/func.sdc: study/grade/grade_sdc.py constraints/func.sdc constraints/shift.sdc
	python3 study/grade/grade_sdc.py $* --out $(@D)

$(GRADE)/sdc_%/shift.sdc: $(GRADE)/sdc_%/func.sdc
	test -s $@

# ROUTED TIMING
# Sign-off's own timer reads the final DEF, and the flow's timer the routed
# database, one corner a session on the same extraction. Shift is timed by the
# flow's timer alone. On the kit's Liberty, sign-off's timer passes no clock
# through a clock gate whose test enable is held at 1, so most registers would
# go untimed.
grade_signoff_timer = openroad -no_splash -no_init -threads 4 -exit study/grade/grade_timing.tcl > $(1) 2>&1
grade_flow_timer = $(call layout_script,study/grade/grade_timing.tcl,$(1))

# $(call grade_session,FREQUENCY,TIMER,MODE,CORNER,DATABASE)
define grade_session
$(GRADE)/route_$(1)/$(2)_$(3)_$(4).tsv: $(GRADE)/sdc_$(1)/$(3).sdc $(GRADE_SIGNOFF)/parasitics/SS.spef $(GRADE_TIMING_SCRIPTS)
	mkdir -p $$(@D)
	FLOW_DIR=flow FLOW_CORNER=$(4) FLOW_INPUT=$(5) FLOW_PARASITICS=$(GRADE_SIGNOFF)/parasitics/$(4).spef \
	  FLOW_SDC=$(GRADE)/sdc_$(1)/$(3).sdc FLOW_OUTPUT=$$@ $$(call grade_$(2)_timer,$$(@:.tsv=.log)) \
	  || { grep -v '^read ' $$(@:.tsv=.log) | tail -20; exit 1; }

GRADE_ROUTED += $(GRADE)/route_$(1)/$(2)_$(3)_$(4).tsv
endef

define grade_rules
$(eval $(call grade_session,$(1),signoff,func,SS,$(GRADE_DEF)))
$(eval $(call grade_session,$(1),signoff,func,FF,$(GRADE_DEF)))
$(eval $(call grade_session,$(1),flow,func,SS,$(GRADE_DB)))
$(eval $(call grade_session,$(1),flow,shift,SS,$(GRADE_DB)))

# TRIAL PLACEMENT
# The flow places the released synthesized netlist from the released scan-swap
# database, which does not depend on the SDC, so make is told not to remake it.
# The placed report's input stamp is copied only when it changes.
$(GRADE)/place_$(1)/placed.sha256: FORCE $(GRADE)/sdc_$(1)/func.sdc $(GRADE)/released.sha256
	mkdir -p $(GRADE)/place_$(1)/flow/scan_swap
	cmp -s $(GRADE_SWAP_DB) $(GRADE)/place_$(1)/flow/scan_swap/scan_swap.odb \
	  || cp $(GRADE_SWAP_DB) $(GRADE)/place_$(1)/flow/scan_swap/scan_swap.odb
	$$(MAKE) PRODUCT=$$(PRODUCT) FLOW_BUILD=$(GRADE)/place_$(1)/flow FLOW_SDC=$(GRADE)/sdc_$(1)/func.sdc \
	  -o $(GRADE)/place_$(1)/flow/scan_swap/scan_swap.odb $(GRADE)/place_$(1)/flow/report_place/report_place.rpt
	cmp -s $(GRADE)/place_$(1)/flow/report_place/inputs.sha256 $$@ \
	  || cp $(GRADE)/place_$(1)/flow/report_place/inputs.sha256 $$@

$(GRADE)/place_$(1)/repair/steps.tsv: $(GRADE)/place_$(1)/placed.sha256 study/grade/grade_repair.tcl \
    study/grade/endpoints.tcl flow/timing_summary.tcl
	mkdir -p $$(@D)
	FLOW_DIR=flow FLOW_INPUT=$(GRADE)/place_$(1)/flow/spares/spares.odb FLOW_SDC=$(GRADE)/sdc_$(1)/func.sdc \
	  FLOW_RESULTS=$$(@D) $$(call layout_script,study/grade/grade_repair.tcl,$$(@D)/repair.log) \
	  || { grep -v '^read ' $$(@D)/repair.log | tail -20; exit 1; }

GRADE_PLACED += $(GRADE)/place_$(1)/repair/steps.tsv
endef

$(foreach frequency,$(GRADE_FREQUENCIES),$(eval $(call grade_rules,$(frequency))))

# RESULTS
$(GRADE)/results/summary.txt: $(GRADE_ROUTED) $(GRADE_PLACED) study/grade/grade_report.py
	python3 study/grade/grade_report.py results --build $(GRADE) --frequencies $(GRADE_FREQUENCIES) \
	  --placements $(GRADE_FREQUENCIES) --def-file $(GRADE_DEF) --routed-db $(GRADE_DB) \
	  --spef $(GRADE_SIGNOFF)/parasitics/SS.spef --netlist $(SYNTH_NETLIST) --signoff-run $(GRADE_SIGNOFF) \
	  $(if $(wildcard $(GRADE_EARLIER_SIGNOFF)/timing/func/FF/sta.tsv),--earlier-run $(GRADE_EARLIER_SIGNOFF)) \
	  --record-wns $(GRADE_RECORD_WNS) --out $(@D)

grade-study: $(GRADE)/results/summary.txt
	mkdir -p $(GRADE_RESULTS)
	cp $(GRADE)/results/*.txt $(GRADE)/results/*.csv $(GRADE_RESULTS)/
	cat $(GRADE_RESULTS)/summary.txt
