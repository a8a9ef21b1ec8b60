include tools/sim_tools.mk
include tools/flow_tools.mk

# IDLE POWER
# Activity of the bench's workload and idle runs on the final netlist, and power at the typical
# corner with the layout's extracted parasitics. Each workload slice and the idle window is a run
# of its own, so that the four runs share four threads.
# The netlist runs about 1 us of bench time a minute while it writes activity, and 10 us without.
# The workload window is the solve of one full capture, 2,048 alike updates over 1.09 ms, so three
# 20 us slices spread over its first 240 us sample it.
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(ROUTED_SPEF)
POWER_SLICES ?= 3
POWER_SLICE_NS ?= 20000
POWER_SPAN_NS ?= 240000
POWER_SECONDS ?= 5400
POWER := $(BUILD)/idle-power
POWER_CHECKS := $(BUILD)/checks/idle-power
POWER_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
POWER_DESIGN_FILES = $(shell python3 -c 'import json; d = json.load(open("$(CHECK_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
POWER_MODEL_FILES := models/fakeram_256x64.sv models/fakeram7_128x64.sv
POWER_MODELS := $(addprefix --model ,$(POWER_MODEL_FILES))
POWER_CASE := tests/cases/idle_power_high

# $(call power_run,NETLIST,SDC,SPEF,SAIF,LOG)
power_run = POWER_NETLIST=$(1) POWER_SDC=$(2) POWER_SPEF=$(3) POWER_ACTIVITY=$(4) \
  POWER_SCOPE=TOP/$(POWER_BENCH_TOP)/dut $(call layout_script,scripts/idle_power.tcl,$(5))

.PHONY: check-idle-power check-idle-power-case

$(POWER)/cells/cells.f: scripts/sim_cells.py
	python3 scripts/sim_cells.py $(@D)

# The stamp of the inputs is written only when the check passed, and lets the
# hand-off views take the report without running it again.
POWER_INPUTS = $(POWER_NETLIST) $(POWER_SPEF) $(POWER_DESIGN_FILES) $(POWER_MODEL_FILES) $(CHECK_DESIGN) constraints/func.sdc \
  scripts/idle_power.py scripts/idle_power.tcl scripts/sim_cells.py scripts/power.mk tools/activity_harness.cpp \
  tools/sim_tools.mk tools/flow_tools.mk

check-idle-power: $(POWER)/cells/cells.f
	rm -f $(POWER_CHECKS)/inputs.sha256
	python3 scripts/idle_power.py bench --design $(CHECK_DESIGN) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --cells $< $(POWER_MODELS) \
	  --harness tools/activity_harness.cpp --out $(POWER)
	$(call activity_bench,$(POWER)/rtl.f,$(POWER_BENCH_TOP),$(POWER)/harness.cpp,$(POWER)/rtl,$(POWER)/rtl.log,1800) \
	  || { grep -v '^ *>' $(POWER)/rtl.log | tail -20; echo "FAIL idle power: cannot run: the RTL bench does not build"; exit 1; }
	$(call activity_bench,$(POWER)/netlist.f,$(POWER_BENCH_TOP),$(POWER)/harness.cpp,$(POWER)/netlist,$(POWER)/netlist.log,1800) \
	  || { grep -v '^ *>' $(POWER)/netlist.log | tail -20; echo "FAIL idle power: cannot run: the netlist bench does not build"; exit 1; }
	python3 scripts/idle_power.py activity --design $(CHECK_DESIGN) --out $(POWER) --slices $(POWER_SLICES) --slice-ns $(POWER_SLICE_NS) --span-ns $(POWER_SPAN_NS) \
	  --workers 4 --seconds $(POWER_SECONDS)
	mkdir -p $(POWER_CHECKS)
	workload=0; idle=0; \
	  $(call power_run,$(POWER)/inputs/mce.v,constraints/func.sdc,$(POWER)/inputs/mce.spef,$(POWER)/workload.saif,$(POWER_CHECKS)/workload.log) \
	  || workload=$$?; \
	  $(call power_run,$(POWER)/inputs/mce.v,constraints/func.sdc,$(POWER)/inputs/mce.spef,$(POWER)/idle.saif,$(POWER_CHECKS)/idle.log) \
	  || idle=$$?; \
	  python3 scripts/idle_power.py judge --activity $(POWER)/activity.json --workload $(POWER_CHECKS)/workload.log \
	  --idle $(POWER_CHECKS)/idle.log --status $$workload $$idle --report $(POWER_CHECKS)/report.txt --pending signoff/pending
	sha256sum $(POWER_INPUTS) > $(POWER_CHECKS)/inputs.sha256

# BROKEN CASE
# A free-running clock tree under idle data, which must fail on the ratio.
check-idle-power-case:
	mkdir -p $(POWER_CHECKS)/case
	workload=0; idle=0; \
	  $(call power_run,$(POWER_CASE)/mce.v,$(POWER_CASE)/case.sdc,$(POWER_CASE)/mce.spef,$(POWER_CASE)/workload.saif,$(POWER_CHECKS)/case/workload.log) \
	  || workload=$$?; \
	  $(call power_run,$(POWER_CASE)/mce.v,$(POWER_CASE)/case.sdc,$(POWER_CASE)/mce.spef,$(POWER_CASE)/idle.saif,$(POWER_CHECKS)/case/idle.log) \
	  || idle=$$?; \
	  python3 scripts/idle_power.py judge --activity $(POWER_CASE)/activity.json --workload $(POWER_CHECKS)/case/workload.log \
	  --idle $(POWER_CHECKS)/case/idle.log --status $$workload $$idle --report $(POWER_CHECKS)/case/report.txt \
	  --expect $(POWER_CASE)/expected.txt

check-cases: check-idle-power-case

# IDLE STATE OF THE CLOCK GATES AND MACROS
# The idle window's activity of the final netlist, with each cell's pins, from the idle-power check:
# no clock gate may pass an edge and no macro may be enabled there.
.PHONY: check-idle-gates check-idle-gates-case

check-idle-gates: check-idle-power
	python3 scripts/idle_gates.py --netlist $(POWER)/inputs/mce.v --saif $(POWER)/idle.saif \
	  --report $(POWER_CHECKS)/idle-gates.txt --pending signoff/pending

check-idle-gates-case:
	python3 scripts/idle_gates.py --netlist tests/cases/idle_gates_open/mce.v --saif tests/cases/idle_gates_open/idle.saif \
	  --expect tests/cases/idle_gates_open/expected.txt

check-cases: check-idle-gates-case

# CODE PIN TO DRIVE PIN
# The workload runs of the idle-power check print the bench's latency figure, on the RTL and on
# each slice of the final netlist.
.PHONY: check-latency check-latency-case

check-latency: check-idle-power
	mkdir -p $(POWER_CHECKS)
	python3 scripts/latency.py rtl=$(POWER)/runs/rtl-test-workload.log \
	  $$(for log in $(POWER)/runs/workload-*.log; do echo netlist=$$log; done) \
	  --pending signoff/pending | tee $(BUILD)/checks/latency.txt

check-latency-case:
	python3 scripts/latency.py case=tests/cases/latency_long/workload.txt --expect tests/cases/latency_long/expected.txt

check-cases: check-latency-case
