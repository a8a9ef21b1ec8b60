ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner, in the order that synthesis reads them: RVT flops first (units), macros last.
LIBERTY_SS := \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(foreach flavour,LVT SLVT, \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/fakeram_256x64.lib \
  $(ASAP7_LIB)/fakeram7_128x64.lib

# Every slow-corner cell that the layout's repair may add, for the equivalence check.
LIBERTY_CHECK_SS := \
  $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(ASAP7_LIB)/fakeram_256x64.lib \
  $(ASAP7_LIB)/fakeram7_128x64.lib

# Cells that the RTL instantiates, for the equivalence reference.
LIBERTY_RTL_CELLS := \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/fakeram_256x64.lib \
  $(ASAP7_LIB)/fakeram7_128x64.lib

GATESYN := gatesyn
LAYPNR := laypnr -threads 4 -no_splash -exit
POPPY := poppy
EQCHECK := eqcheck

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/eqcheck.yaml tools/eqcheck_job.py

# $(call synthesize,NETLIST,STAGES,REPORTS,SDC,SOURCES,LOG)
synthesize = LIBERTY_SS='$(LIBERTY_SS)' $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1

# $(call equivalence_reference,REFERENCE,FINDINGS,REMOVED_PORTS,SOURCES,LOG)
equivalence_reference = $(GATESYN) ref --top mce $(addprefix --lib ,$(LIBERTY_RTL_CELLS)) \
  $(addprefix --remove-port ,$(3)) --threads 4 -o $(1) --findings $(2) $(4) > $(5) 2>&1

# $(call equivalence_job,FOLDER,FINDINGS,CONSTANTS)
equivalence_job = python3 tools/eqcheck_job.py tools/eqcheck.yaml $(1)/job.yaml $(2) '$(3)' $(LIBERTY_CHECK_SS)

# $(call equivalence_check,FOLDER,LOG): run in the real folder, inputs one folder below.
equivalence_check = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > $(2) 2>&1

TOOL_VERSIONS = { $(GATESYN) --version; laypnr --version; $(POPPY) --version; $(EQCHECK) --version; } 2>&1
