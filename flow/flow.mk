# PHYSICAL FLOW
include tools/flow_tools.mk

FLOW_BUILD := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/mce.synth.v
FLOW_SDC ?= constraints/func.sdc
# The derivative's settings file follows the common one and changes its outline, pins and spare grid.
FLOW_SETTINGS := flow/settings.tcl $(if $(filter mce8,$(PRODUCT)),flow/mce8.tcl)
FLOW_COMMON := $(FLOW_SETTINGS) flow/libraries.tcl tools/flow_tools.mk
FLOW_PLACED_DEF := $(FLOW_BUILD)/spares/spares.def
FLOW_CI_NETLIST := $(FLOW_BUILD)/scan_stitch/mce.stitched.v

# The routed database is that of the port buffer ECO stage, and the final files stand in final/.
ROUTED_DB := $(FLOW_BUILD)/eco/eco.odb
ROUTED_SPEF := $(ROUTED_DB:.odb=.spef)
FINAL_DIR := $(FLOW_BUILD)/final
# The RTL and bench whose behaviour the layout carries, for the checks that simulate them.
CHECK_DESIGN := $(DESIGN)

.PHONY: floorplan place ci-flow check-floorplan check-floorplan-cases layout-image layout-image-routed scan-table cts clock-report \
  clock-report-routed clock-report-signoff route-global route eco final gds

# $(call flow_stage,STAGE,INPUT[,SCRIPT]): run flow/STAGE.tcl, or SCRIPT, with its results in $(FLOW_BUILD)/STAGE
flow_stage = FLOW_DIR=flow FLOW_RESULTS=$(FLOW_BUILD)/$(1) FLOW_INPUT=$(2) FLOW_NETLIST=$(FLOW_NETLIST) \
  FLOW_SDC=$(FLOW_SDC) FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) $(call layout_script,$(or $(3),flow/$(1).tcl),$(FLOW_BUILD)/$(1)/$(1).log) \
  || { grep -v '^read ' $(FLOW_BUILD)/$(1)/$(1).log | tail -30; exit 1; }

# FLOORPLAN
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/scan_rules.tcl flow/floorplan.tcl flow/macro_plan.tcl flow/macros.tcl \
  flow/pins.tcl flow/regions.tcl flow/pdn.tcl

$(FLOW_BUILD)/floorplan/inputs.sha256: FORCE $(FLOW_NETLIST)
	$(call content_stamp,$(FLOORPLAN_SCRIPTS) $(FLOW_NETLIST),floorplan)

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha256 $(FLOW_NETLIST)
	$(call flow_stage,floorplan,)
	grep -E '^(MACROS|OUTLINE|FLOORPLAN|REGIONS):' $(FLOW_BUILD)/floorplan/floorplan.log | tee $(FLOW_BUILD)/floorplan/floorplan.rpt

floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb

# SCAN SWAP
$(FLOW_BUILD)/scan_swap/inputs.sha256: FORCE $(FLOW_BUILD)/floorplan/floorplan.odb
	$(call content_stamp,$(FLOW_COMMON) flow/scan_rules.tcl flow/scan_swap.tcl $(FLOW_BUILD)/floorplan/floorplan.odb,scan_swap)

$(FLOW_BUILD)/scan_swap/scan_swap.odb: $(FLOW_BUILD)/scan_swap/inputs.sha256 $(FLOW_BUILD)/floorplan/floorplan.odb
	$(call flow_stage,scan_swap,$(FLOW_BUILD)/floorplan/floorplan.odb)

# GLOBAL PLACEMENT
$(FLOW_BUILD)/place/inputs.sha256: FORCE $(FLOW_BUILD)/scan_swap/scan_swap.odb
	$(call content_stamp,$(FLOW_COMMON) flow/place.tcl $(FLOW_SDC) $(FLOW_BUILD)/scan_swap/scan_swap.odb,place)

$(FLOW_BUILD)/place/place.odb: $(FLOW_BUILD)/place/inputs.sha256 $(FLOW_BUILD)/scan_swap/scan_swap.odb
	$(call flow_stage,place,$(FLOW_BUILD)/scan_swap/scan_swap.odb)

# SCAN STITCH
$(FLOW_BUILD)/scan_stitch/inputs.sha256: FORCE $(FLOW_BUILD)/place/place.odb
	$(call content_stamp,$(FLOW_COMMON) flow/clock_domain.tcl flow/scan_stitch.tcl $(FLOW_SDC) $(FLOW_BUILD)/place/place.odb,scan_stitch)

$(FLOW_BUILD)/scan_stitch/scan_stitch.odb: $(FLOW_BUILD)/scan_stitch/inputs.sha256 $(FLOW_BUILD)/place/place.odb
	$(call flow_stage,scan_stitch,$(FLOW_BUILD)/place/place.odb)

$(FLOW_CI_NETLIST): $(FLOW_BUILD)/scan_stitch/scan_stitch.odb

# SPARE CELLS
$(FLOW_BUILD)/spares/inputs.sha256: FORCE $(FLOW_BUILD)/scan_stitch/scan_stitch.odb
	$(call content_stamp,$(FLOW_COMMON) flow/spares.tcl $(FLOW_BUILD)/scan_stitch/scan_stitch.odb,spares)

$(FLOW_BUILD)/spares/spares.odb: $(FLOW_BUILD)/spares/inputs.sha256 $(FLOW_BUILD)/scan_stitch/scan_stitch.odb
	$(call flow_stage,spares,$(FLOW_BUILD)/scan_stitch/scan_stitch.odb)
	grep '^SPARES:' $(FLOW_BUILD)/spares/spares.log

$(FLOW_PLACED_DEF): $(FLOW_BUILD)/spares/spares.odb

# PLACED TIMING AND CHECKS
$(FLOW_BUILD)/report_place/inputs.sha256: FORCE $(FLOW_BUILD)/spares/spares.odb
	$(call content_stamp,$(FLOW_COMMON) flow/report_place.tcl $(FLOW_SDC) $(FLOW_BUILD)/spares/spares.odb,report_place)

$(FLOW_BUILD)/report_place/report_place.rpt: $(FLOW_BUILD)/report_place/inputs.sha256 $(FLOW_BUILD)/spares/spares.odb
	rm -f $@
	$(call flow_stage,report_place,$(FLOW_BUILD)/spares/spares.odb)

place: $(FLOW_BUILD)/report_place/report_place.rpt
	cat $<

ci-flow: place

# The stages below run outside CI.

# CLOCK TREE
CTS_SCRIPTS := $(FLOW_COMMON) $(LAYOUT_HOOKS) flow/corners.tcl flow/timing_summary.tcl flow/lane_hold.tcl flow/clock_domain.tcl flow/cts.tcl

$(FLOW_BUILD)/cts/inputs.sha256: FORCE $(FLOW_BUILD)/spares/spares.odb
	$(call content_stamp,$(CTS_SCRIPTS) $(FLOW_SDC) $(FLOW_BUILD)/spares/spares.odb,cts)

$(FLOW_BUILD)/cts/cts.odb: $(FLOW_BUILD)/cts/inputs.sha256 $(FLOW_BUILD)/spares/spares.odb
	$(call flow_stage,cts,$(FLOW_BUILD)/spares/spares.odb)

cts: $(FLOW_BUILD)/cts/cts.odb
	cat $(FLOW_BUILD)/cts/cts.rpt

# GLOBAL ROUTE
ROUTE_GLOBAL_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/timing_summary.tcl flow/lane_hold.tcl flow/route_global.tcl

$(FLOW_BUILD)/route_global/inputs.sha256: FORCE $(FLOW_BUILD)/cts/cts.odb
	$(call content_stamp,$(ROUTE_GLOBAL_SCRIPTS) $(FLOW_SDC) $(FLOW_BUILD)/cts/cts.odb,route_global)

$(FLOW_BUILD)/route_global/route_global.odb: $(FLOW_BUILD)/route_global/inputs.sha256 $(FLOW_BUILD)/cts/cts.odb
	$(call flow_stage,route_global,$(FLOW_BUILD)/cts/cts.odb)

route-global: $(FLOW_BUILD)/route_global/route_global.odb
	cat $(FLOW_BUILD)/route_global/route_global.rpt

# DETAILED ROUTE
ROUTE_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/timing_summary.tcl flow/route.tcl

$(FLOW_BUILD)/route/inputs.sha256: FORCE $(FLOW_BUILD)/route_global/route_global.odb
	$(call content_stamp,$(ROUTE_SCRIPTS) $(FLOW_SDC) $(FLOW_BUILD)/route_global/route_global.odb,route)

$(FLOW_BUILD)/route/route.odb: $(FLOW_BUILD)/route/inputs.sha256 $(FLOW_BUILD)/route_global/route_global.odb
	$(call flow_stage,route,$(FLOW_BUILD)/route_global/route_global.odb)

# The database is kept when the router leaves violations, so that it can be
# measured, but the target fails on them.
route: $(FLOW_BUILD)/route/route.odb
	cat $(FLOW_BUILD)/route/route.rpt
	if grep -q 'violation type' $(FLOW_BUILD)/route/drc.rpt; then \
	  grep -A2 'violation type' $(FLOW_BUILD)/route/drc.rpt | head -30; exit 1; fi

# PORT BUFFER ECO
# The routed database gets a buffer at every port that meets logic without one,
# and only the changed nets are routed again. Its database and extraction are
# the routed layout that every later step reads.
ECO_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl flow/timing_summary.tcl flow/eco.tcl

$(FLOW_BUILD)/eco/inputs.sha256: FORCE $(FLOW_BUILD)/route/route.odb
	$(call content_stamp,$(ECO_SCRIPTS) $(FLOW_SDC) $(FLOW_BUILD)/route/route.odb,eco)

$(ROUTED_DB): $(FLOW_BUILD)/eco/inputs.sha256 $(FLOW_BUILD)/route/route.odb
	if grep -q 'violation type' $(FLOW_BUILD)/route/drc.rpt; then echo "router violations stand in $(FLOW_BUILD)/route/drc.rpt"; exit 1; fi
	$(call flow_stage,eco,$(FLOW_BUILD)/route/route.odb)
	grep '^ECO:' $(FLOW_BUILD)/eco/eco.log

$(ROUTED_SPEF): $(ROUTED_DB)

eco: $(ROUTED_DB)
	cat $(FLOW_BUILD)/eco/eco.rpt

# FINAL DEF AND GDS
# The fakeram macros have no layout, so they stay empty cells in the GDS and
# black boxes for the decks.
CELL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*.gds)

# $(call final_rules,FOLDER,DATABASE)
define final_rules
$(1)/inputs.sha256: FORCE $(2)
	$$(call content_stamp,$$(FLOW_COMMON) flow/final.tcl $(2),final)

$(1)/mce.def: $(1)/inputs.sha256 $(2)
	if grep -q 'violation type' $(dir $(2))drc.rpt; then echo "router violations stand in $(dir $(2))drc.rpt"; exit 1; fi
	$$(call flow_stage,$(notdir $(1)),$(2),flow/final.tcl)

$(1)/gds.sha256: FORCE $(1)/mce.def
	$$(call content_stamp,flow/gds.py $$(CELL_GDS) $(1)/mce.def $(1)/lef_files.txt,gds)

$(1)/mce.gds: $(1)/gds.sha256 $(1)/mce.def
	test -n "$$(CELL_GDS)"
	klayout -zz -r flow/gds.py -rd def_file=$(1)/mce.def -rd gds_file=$$@.new \
	  -rd lef_files="$$$$(cat $(1)/lef_files.txt)" -rd cell_gds="$$(CELL_GDS)" -rd black_boxes="fakeram.*" \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	grep '^GDS:' $(1)/gds.log
	mv $$@.new $$@

$(1)/mce.v: $(1)/mce.def
endef

$(eval $(call final_rules,$(FINAL_DIR),$(ROUTED_DB)))

FINAL_DEF := $(FINAL_DIR)/mce.def
FINAL_GDS := $(FINAL_DIR)/mce.gds
FINAL_NETLIST := $(FINAL_DIR)/mce.v

final: $(FINAL_DEF)

gds: $(FINAL_GDS)

# CLOCK MEASUREMENT
# Insertion, skew, port registers and lane capture spread of a database, at the
# slow and the fast corner. Parasitics are placement or global_route estimates,
# or a SPEF file; the routed design is measured on its own extraction.
CLOCK_DATABASE ?= $(FLOW_BUILD)/cts/cts.odb
CLOCK_PARASITICS ?= placement

# $(call clock_measure,CORNER)
clock_measure = mkdir -p $(FLOW_BUILD)/clock_$(1) && FLOW_CORNER=$(1) FLOW_PARASITICS=$(CLOCK_PARASITICS) \
  FLOW_DIR=flow FLOW_RESULTS=$(FLOW_BUILD)/clock_$(1) FLOW_INPUT=$(CLOCK_DATABASE) FLOW_SDC=$(FLOW_SDC) \
  FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) $(call layout_script,flow/clock_report.tcl,$(FLOW_BUILD)/clock_$(1)/clock_report.log) \
  || { grep -v '^read ' $(FLOW_BUILD)/clock_$(1)/clock_report.log | tail -30; exit 1; }

clock-report: $(CLOCK_DATABASE)
	$(call clock_measure,FF)
	$(call clock_measure,SS)

clock-report-routed:
	$(MAKE) clock-report CLOCK_DATABASE=$(ROUTED_DB) CLOCK_PARASITICS=$(ROUTED_SPEF)

# Every corner and mode of the routed layout on its extraction. The joined
# report is the per-lane skew report of the hand-off.
CLOCK_SIGNOFF := $(FLOW_BUILD)/clocks

# $(call clock_measure_mode,CORNER,MODE)
clock_measure_mode = mkdir -p $(CLOCK_SIGNOFF)/$(2)_$(1) && FLOW_CORNER=$(1) FLOW_PARASITICS=$(ROUTED_SPEF) \
  FLOW_DIR=flow FLOW_RESULTS=$(CLOCK_SIGNOFF)/$(2)_$(1) FLOW_INPUT=$(ROUTED_DB) FLOW_SDC=constraints/$(2).sdc \
  FLOW_TOOL_HOOKS=$(LAYOUT_HOOKS) $(call layout_script,flow/clock_report.tcl,$(CLOCK_SIGNOFF)/$(2)_$(1)/clock_report.log)

# The stamp of the inputs is written only when every session passed, and lets
# the hand-off views take the report without running it again.
CLOCK_REPORT_INPUTS := flow/clock_report.tcl flow/corners.tcl $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc \
  $(ROUTED_DB) $(ROUTED_SPEF)

clock-report-signoff: $(FINAL_DEF)
	rm -f $(CLOCK_SIGNOFF)/clock_report.rpt $(CLOCK_SIGNOFF)/inputs.sha256
	status=0; for mode in func shift; do for corner in SS TT FF; do \
	  $(call clock_measure_mode,$${corner},$${mode}) || status=1; \
	  report=$(CLOCK_SIGNOFF)/$${mode}_$${corner}/clock_report.rpt; \
	  test -s $$report || { status=1; echo "FAIL no report at $$report" > $$report; }; \
	  { echo "mode $$mode"; cat $$report; echo; } >> $(CLOCK_SIGNOFF)/clock_report.rpt; \
	done; done; grep -E '^(mode|corner|PASS|FAIL)' $(CLOCK_SIGNOFF)/clock_report.rpt; \
	  test $$status -eq 0 && sha256sum $(CLOCK_REPORT_INPUTS) > $(CLOCK_SIGNOFF)/inputs.sha256; exit $$status

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_PLACED_DEF) check-floorplan-cases check-centroids-case check-spares-case
	python3 scripts/check_floorplan.py --def $(FLOW_PLACED_DEF) --settings $(FLOW_SETTINGS) --pending signoff/pending
	python3 scripts/unit_centroids.py --def $(FLOW_PLACED_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --lanes $(RTL_LANES) \
	  --pending signoff/pending
	python3 scripts/spare_reach.py --def $(FLOW_PLACED_DEF) --settings $(FLOW_SETTINGS) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --pending signoff/pending

# The broken case must fail the check, and for the reasons that it was built with.
check-floorplan-cases:
	python3 scripts/check_floorplan.py --expect-failures tests/cases/floorplan_bad/expected.txt \
	  --def tests/cases/floorplan_bad/bad.def --settings tests/cases/floorplan_bad/settings.tcl

# LAYOUT PICTURE
# Drawn three times finer than it is kept, since the viewer leaves out cells
# under a pixel, then averaged down.
layout-image: $(FLOW_PLACED_DEF)
	FLOW_DIR=flow FLOW_IMAGE_DEF=$(FLOW_PLACED_DEF) FLOW_IMAGE=$(FLOW_BUILD)/layout-placed-full.png FLOW_IMAGE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/image.log; exit 1; }
	python3 scripts/shrink_image.py $(FLOW_BUILD)/layout-placed-full.png $(PICTURE_PREFIX)layout-placed.png --factor 3

# The routed picture is kept five times coarser, since its wires compress badly.
layout-image-routed: $(FINAL_DEF)
	FLOW_DIR=flow FLOW_IMAGE_DEF=$(FINAL_DEF) FLOW_IMAGE=$(FLOW_BUILD)/layout-routed-full.png FLOW_IMAGE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image-routed.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/image-routed.log; exit 1; }
	python3 scripts/shrink_image.py $(FLOW_BUILD)/layout-routed-full.png $(PICTURE_PREFIX)layout-routed.png --factor 5

# SCAN CHAIN TABLE
scan-table: $(FLOW_BUILD)/scan_stitch/scan_stitch.odb
	cp $(FLOW_BUILD)/scan_stitch/scan_chains.rst runs/scan-chains.rst
# Pictures of the derivative carry its name.
PICTURE_PREFIX := doc/$(if $(filter mce8,$(PRODUCT)),mce8-)

-include flow/views.mk
-include flow/closure.mk
-include flow/pictures.mk
