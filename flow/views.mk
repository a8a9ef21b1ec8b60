# HAND-OFF VIEWS
# Every view is written from the routed database and its extraction, and the
# copies are made again only when the flow's file changes in content.
VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_DATABASE := $(ROUTED_DB)
VIEW_PARASITICS := $(ROUTED_SPEF)
VIEW_NETLIST := $(FINAL_NETLIST)
VIEW_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/views.tcl
VIEW_MODES := func shift
VIEW_MODELS := func:SS func:TT func:FF shift:SS shift:TT shift:FF
VIEW_CONSTRAINT_CORNERS := SS TT FF

.PHONY: views view-files view-reports views-commit check-views check-views-committed check-views-case

$(VIEW_PARASITICS): $(VIEW_DATABASE)
$(VIEW_NETLIST): $(FINAL_DEF)

# $(call view_session,VIEW,MODE,CORNERS,SDC,OUTPUT,LOG)
view_session = mkdir -p $(VIEW_WORK) && FLOW_DIR=flow FLOW_VIEW=$(1) FLOW_MODE=$(2) FLOW_CORNERS='$(3)' \
  FLOW_SDC=$(4) FLOW_OUTPUT=$(5) FLOW_INPUT=$(VIEW_DATABASE) FLOW_PARASITICS=$(VIEW_PARASITICS) \
  FLOW_RESULTS=$(VIEW_WORK) FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) $(call layout_script,flow/views.tcl,$(6)) \
  || { grep -v '^read ' $(6) | tail -30; exit 1; }

# COPIES OF THE FLOW'S FILES
# $(call view_copy,NAME,SOURCE)
define view_copy
$(VIEW_WORK)/$(1).sha256: FORCE $(2)
	$$(call content_stamp,$(2),copy $(1))

$(VIEWS)/$(1): $(VIEW_WORK)/$(1).sha256 $(2)
	cp $(2) $$@.new
	mv $$@.new $$@
endef

$(eval $(call view_copy,mce.gds,$(FINAL_GDS)))
$(eval $(call view_copy,mce.v,$(VIEW_NETLIST)))
$(eval $(call view_copy,mce.spef,$(VIEW_PARASITICS)))

# ABSTRACT
$(VIEW_WORK)/mce.lef.sha256: FORCE $(VIEW_DATABASE)
	$(call content_stamp,$(VIEW_SCRIPTS) $(VIEW_DATABASE),abstract)

$(VIEWS)/mce.lef: $(VIEW_WORK)/mce.lef.sha256 $(VIEW_DATABASE)
	$(call view_session,abstract,,,,$@.new,$(VIEW_WORK)/mce.lef.log)
	mv $@.new $@

# PIN ORDER
$(VIEW_WORK)/mce_pins.csv.sha256: FORCE $(FINAL_DEF)
	$(call content_stamp,scripts/pin_order.py scripts/def_pins.py $(FINAL_DEF),pins)

$(VIEWS)/mce_pins.csv: $(VIEW_WORK)/mce_pins.csv.sha256 $(FINAL_DEF)
	python3 scripts/pin_order.py $(FINAL_DEF) $@.new
	mv $@.new $@

# CONSTRAINTS FOR INTEGRATION
# Written after the mode's own constraints are read on the routed design, so
# that each budget names the register nearest the mean clock arrival and no
# longer needs the sign-off procedures.
# $(call view_constraints,MODE)
define view_constraints
$(VIEW_WORK)/mce_$(1).sdc.sha256: FORCE $(VIEW_DATABASE) $(VIEW_PARASITICS)
	$$(call content_stamp,$(VIEW_SCRIPTS) $(VIEW_DATABASE) $(VIEW_PARASITICS) constraints/$(1).sdc,constraints $(1))

$(VIEWS)/mce_$(1).sdc: $(VIEW_WORK)/mce_$(1).sdc.sha256 $(VIEW_DATABASE) $(VIEW_PARASITICS)
	$$(call view_session,constraints,$(1),$(VIEW_CONSTRAINT_CORNERS),constraints/$(1).sdc,$$@.new,$(VIEW_WORK)/mce_$(1).sdc.log)
	mv $$@.new $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(mode))))

# TIMING MODELS
# Each model is written in a session of its own with one corner loaded, from a
# copy of the mode's constraints without set_driving_cell. The model would
# otherwise count the clock port's driver into every arc, and the chip's own
# driver would be counted twice.
$(VIEW_WORK)/%.undriven.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.new
	if grep -q 'set_driving_cell' $@.new; then echo "$@ still sets a driving cell"; exit 1; fi
	mv $@.new $@

# $(call view_model,MODE,CORNER)
define view_model
$(VIEW_WORK)/mce_$(1)_$(2).lib.sha256: FORCE $(VIEW_DATABASE) $(VIEW_PARASITICS)
	$$(call content_stamp,$(VIEW_SCRIPTS) $(VIEW_DATABASE) $(VIEW_PARASITICS) constraints/$(1).sdc,model $(1) $(2))

$(VIEWS)/mce_$(1)_$(2).lib: $(VIEW_WORK)/mce_$(1)_$(2).lib.sha256 $(VIEW_WORK)/$(1).undriven.sdc $(VIEW_DATABASE) $(VIEW_PARASITICS)
	$$(call view_session,model,$(1),$(2),$(VIEW_WORK)/$(1).undriven.sdc,$$@.new,$(VIEW_WORK)/mce_$(1)_$(2).lib.log)
	mv $$@.new $$@
endef

$(foreach model,$(VIEW_MODELS),$(eval $(call view_model,$(word 1,$(subst :, ,$(model))),$(word 2,$(subst :, ,$(model))))))

VIEW_FILES := $(addprefix $(VIEWS)/,mce.gds mce.lef mce.v mce.spef mce_pins.csv) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/mce_$(mode).sdc) \
  $(foreach model,$(VIEW_MODELS),$(VIEWS)/mce_$(subst :,_,$(model)).lib)

view-files: $(VIEW_FILES)

# REPORTS
# The per-lane skew report and the idle-power report are copied from their
# checks, which are run again only when the stamp that each left no longer
# matches its inputs.
$(VIEWS)/mce_clock_report.rpt: FORCE $(FINAL_DEF)
	sha256sum $(CLOCK_REPORT_INPUTS) | cmp -s - $(CLOCK_SIGNOFF)/inputs.sha256 || $(MAKE) clock-report-signoff
	cp $(CLOCK_SIGNOFF)/clock_report.rpt $@.new
	mv $@.new $@

$(VIEWS)/mce_idle_power.txt: FORCE $(FINAL_DEF)
	sha256sum $(POWER_INPUTS) | cmp -s - $(POWER_CHECKS)/inputs.sha256 || $(MAKE) check-idle-power
	cp $(POWER_CHECKS)/report.txt $@.new
	mv $@.new $@

VIEW_REPORTS := $(VIEWS)/mce_clock_report.rpt $(VIEWS)/mce_idle_power.txt

view-reports: $(VIEW_REPORTS)

# COMMITTED VIEWS
# The views that the chip team reads first are kept in views/, and sign-off
# compares the LEF, the SDCs and the pin order there with those just built.
VIEW_COMMITTED_DIR := views/$(if $(filter mce8,$(PRODUCT)),mce8/)
VIEW_COMMITTED := mce.lef mce_func.sdc mce_shift.sdc mce_pins.csv mce_clock_report.rpt mce_idle_power.txt

views-commit: $(addprefix $(VIEWS)/,$(VIEW_COMMITTED))
	mkdir -p $(VIEW_COMMITTED_DIR)
	cp $^ $(VIEW_COMMITTED_DIR)

# VIEW CHECK
# Ports that carry no arc in a mode, and why:
#   haddr[1:0]  accesses are words, so the two low address bits are not decoded
#   htrans[0]   SEQ and NONSEQ are treated alike, so only htrans[1] is read
#   scan_en     held by case analysis, at 0 in func and at 1 in shift
#   test_mode   held at 1 by case analysis in shift, and given no delay in func
#   scan_out    each chain end is gated by scan_en, so the ports stay low in func
VIEW_UNTIMED := func='haddr[[]0]' func='haddr[[]1]' func='htrans[[]0]' func=scan_en func='scan_out[[]*]' \
  shift='haddr[[]0]' shift='haddr[[]1]' shift='htrans[[]0]' shift=scan_en shift=test_mode

check-views: $(VIEW_FILES)
	python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEWS)/mce.lef --netlist $(VIEWS)/mce.v \
	  --spef $(VIEWS)/mce.spef --gds $(VIEWS)/mce.gds --pins $(VIEWS)/mce_pins.csv \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEWS)/mce_$(mode).sdc --source-sdc $(mode)=constraints/$(mode).sdc) \
	  $(foreach model,$(VIEW_MODELS),--liberty $(word 1,$(subst :, ,$(model)))=$(VIEWS)/mce_$(subst :,_,$(model)).lib) \
	  $(addprefix --untimed ,$(VIEW_UNTIMED)) | tee $(VIEW_WORK)/check.txt

# The committed LEF, SDCs and pin order against the layout just built.
check-views-committed: $(VIEW_FILES)
	python3 scripts/check_views.py --def $(FINAL_DEF) --lef $(VIEW_COMMITTED_DIR)mce.lef --pins $(VIEW_COMMITTED_DIR)mce_pins.csv \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEW_COMMITTED_DIR)mce_$(mode).sdc --source-sdc $(mode)=constraints/$(mode).sdc) \
	  --netlist $(VIEWS)/mce.v | tee $(VIEW_WORK)/check-committed.txt

# The broken case must fail the check, and for the reasons that it was built with.
check-views-case:
	python3 scripts/check_views.py --def tests/cases/views_bad/mce.def --lef tests/cases/views_bad/mce.lef \
	  --liberty func=tests/cases/views_bad/mce_func_SS.lib --sdc func=tests/cases/views_bad/mce_func.sdc \
	  --source-sdc func=tests/cases/views_bad/func.sdc --pins tests/cases/views_bad/mce_pins.csv \
	  --netlist tests/cases/views_bad/mce.v --spef tests/cases/views_bad/mce.spef --gds tests/cases/views_bad/mce.gds \
	  --expect-failures tests/cases/views_bad/expected.txt

check-cases: check-views-case

views: check-views-case check-views check-views-committed view-reports
