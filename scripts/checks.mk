include tools/sim_tools.mk

# PROJECT CHECKS
# The checks read what the flow has written, and build nothing of it: the
# stitched netlist and placed DEF now, the routed ones once the flow gives them
# (make project-checks CHECK_NETLIST=... CHECK_DEF=...).
CHECK_NETLIST ?= $(FLOW_CI_NETLIST)
CHECK_DEF ?= $(FLOW_PLACED_DEF)
CHECK_SCAN_TABLE ?= $(FLOW_BUILD)/scan_stitch/scan_chains.rst
CHECK_SYNTH ?= $(SYNTH_NETLIST)
CHECKS := $(BUILD)/checks
CHECK_CELLS := $(CHECKS)/cells/cells.f
CHECK_MODELS := $(addprefix --model ,models/fakeram_256x64.sv models/fakeram7_128x64.sv)
CHECK_PENDING := --pending signoff/pending
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(foreach flavour,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_LEF_DIR)/fakeram7_128x64.lef
SIM_SECONDS := 900

.PHONY: signoff-checks project-checks check-scan check-reset check-reset-rtl check-slvt check-utilization check-lanes \
  check-centroids check-spares check-cases check-scan-case check-reset-case check-slvt-case check-utilization-case \
  check-centroids-case check-spares-case

project-checks: check-cases check-scan check-reset check-reset-rtl check-slvt check-utilization check-lanes check-centroids \
  check-spares

# At sign-off the checks read the final netlist and DEF, and the clock report
# covers every corner and mode of the routed layout.
signoff-checks: gds
	$(MAKE) -k project-checks check-idle-power check-idle-gates check-latency clock-report-signoff CHECK_NETLIST=$(FINAL_NETLIST) CHECK_DEF=$(FINAL_DEF)

$(CHECK_CELLS): scripts/sim_cells.py
	python3 scripts/sim_cells.py $(@D)

# SCAN SHIFT
check-scan: $(CHECK_CELLS)
	python3 scripts/scan_shift.py bench --netlist $(CHECK_NETLIST) --table $(CHECK_SCAN_TABLE) \
	  --cells $(CHECK_CELLS) $(CHECK_MODELS) --out $(CHECKS)/scan
	status=0; $(call simulate,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECKS)/scan/sim.log,$(SIM_SECONDS)) || status=$$?; \
	  python3 scripts/scan_shift.py judge --out $(CHECKS)/scan --log $(CHECKS)/scan/sim.log --status $$status \
	  $(CHECK_PENDING) | tee $(CHECKS)/scan/report.txt

# FOUR-STATE RESET
check-reset: $(CHECK_CELLS)
	python3 scripts/reset_check.py bench --netlist $(CHECK_NETLIST) --cells $(CHECK_CELLS) $(CHECK_MODELS) \
	  --out $(CHECKS)/reset-netlist
	status=0; $(call simulate,$(CHECKS)/reset-netlist/files.f,reset_check_tb,$(CHECKS)/reset-netlist/sim.log,$(SIM_SECONDS)) \
	  || status=$$?; \
	  python3 scripts/reset_check.py judge --log $(CHECKS)/reset-netlist/sim.log --status $$status \
	  $(CHECK_PENDING) | tee $(CHECKS)/reset-netlist/report.txt

check-reset-rtl: $(CHECK_CELLS)
	python3 scripts/reset_check.py bench --design $(CHECK_DESIGN) --cells $(CHECK_CELLS) $(CHECK_MODELS) --out $(CHECKS)/reset-rtl
	status=0; $(call simulate,$(CHECKS)/reset-rtl/files.f,reset_check_tb,$(CHECKS)/reset-rtl/sim.log,$(SIM_SECONDS)) \
	  || status=$$?; \
	  python3 scripts/reset_check.py judge --log $(CHECKS)/reset-rtl/sim.log --status $$status --key reset_outputs_rtl \
	  $(CHECK_PENDING) | tee $(CHECKS)/reset-rtl/report.txt

# SLVT SHARE
check-slvt:
	mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py $(CHECK_NETLIST) $(CHECK_PENDING) | tee $(CHECKS)/slvt.txt

# UTILIZATION
check-utilization:
	mkdir -p $(CHECKS)
	python3 scripts/utilization.py --def $(CHECK_DEF) --synth $(CHECK_SYNTH) --settings $(FLOW_SETTINGS) \
	  $(CHECK_PENDING) | tee $(CHECKS)/utilization.txt

# UNIT CENTROIDS
check-centroids:
	mkdir -p $(CHECKS)
	python3 scripts/unit_centroids.py --def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --lanes $(RTL_LANES) \
	  $(CHECK_PENDING) | tee $(CHECKS)/centroids.txt

# SPARE REACH
check-spares:
	mkdir -p $(CHECKS)
	python3 scripts/spare_reach.py --def $(CHECK_DEF) --settings $(FLOW_SETTINGS) $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(CHECK_PENDING) | tee $(CHECKS)/spares.txt

# LANE COUNTS AND SEEDS IN THE BENCH
# Builds the bench three times, about seven minutes each on four threads. Each build also runs every test
# with the seeds below, which draw other codes, transfers and clock phases than sign-off's runs.
BENCH_SEEDS ?= 2 3 4 5 6 7
check-lanes:
	mkdir -p $(CHECKS)
	python3 scripts/lanes_bench.py --design $(CHECK_DESIGN) --config $(SIGNOFF_CONFIG) --lanes 6 8 9 --seeds $(BENCH_SEEDS) --out $(BUILD)/lanes-bench --threads 4 \
	  $(CHECK_PENDING) | tee $(CHECKS)/lanes.txt

# BROKEN CASES
# Each case must fail its check, and for the reason that it was built with.
check-cases: check-scan-case check-reset-case check-slvt-case check-utilization-case check-centroids-case check-spares-case

check-scan-case: $(CHECK_CELLS)
	python3 scripts/scan_shift.py bench --netlist tests/cases/scan_broken/mce.v --chains 16 --cells $(CHECK_CELLS) \
	  --out $(CHECKS)/cases/scan_broken
	status=0; $(call simulate,$(CHECKS)/cases/scan_broken/files.f,scan_shift_tb,$(CHECKS)/cases/scan_broken/sim.log,60) \
	  || status=$$?; \
	  python3 scripts/scan_shift.py judge --out $(CHECKS)/cases/scan_broken --log $(CHECKS)/cases/scan_broken/sim.log \
	  --status $$status --expect tests/cases/scan_broken/expected.txt

check-reset-case: $(CHECK_CELLS)
	python3 scripts/reset_check.py bench --netlist tests/cases/reset_x/mce.v --cells $(CHECK_CELLS) \
	  --out $(CHECKS)/cases/reset_x
	status=0; $(call simulate,$(CHECKS)/cases/reset_x/files.f,reset_check_tb,$(CHECKS)/cases/reset_x/sim.log,60) \
	  || status=$$?; \
	  python3 scripts/reset_check.py judge --log $(CHECKS)/cases/reset_x/sim.log --status $$status \
	  --expect tests/cases/reset_x/expected.txt

check-slvt-case:
	python3 scripts/slvt_share.py tests/cases/slvt_heavy/mce.v --expect tests/cases/slvt_heavy/expected.txt

check-utilization-case:
	python3 scripts/utilization.py --def tests/cases/utilization_low/placed.def \
	  --synth tests/cases/utilization_low/mce.synth.v --settings flow/settings.tcl \
	  --expect tests/cases/utilization_low/expected.txt

# The case has two lanes only.
check-centroids-case:
	python3 scripts/unit_centroids.py --def tests/cases/centroids_bad/bad.def $(addprefix --lef ,$(CHECK_LEFS)) --lanes 2 \
	  --expect-failures tests/cases/centroids_bad/expected.txt

check-spares-case:
	python3 scripts/spare_reach.py --def tests/cases/spare_reach_bad/bad.def --settings flow/settings.tcl \
	  $(addprefix --lef ,$(CHECK_LEFS)) --expect tests/cases/spare_reach_bad/expected.txt
