# gatesyn tools/synth.tcl NETLIST STAGES REPORTS SDC RTL...
lassign $argv netlist stages reports sdc
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# LIBRARIES
# Slow corner, as listed by the make include: RVT flops first (units in ps and fF), macros last.
foreach liberty $::env(LIBERTY_SS) {
  read_liberty $liberty
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef \
               $platform/lef/fakeram7_128x64.lef]
flow_source $platform/setRC.tcl

# CELL CHOICE
# Logic is LVT, with SLVT where the slow corner needs it. RVT gives the flops, which must have an
# SDFH twin for the scan swap, and the asynchronously reset flop of the lanes and synchronizers.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L}
unset_dont_use {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}

# DESIGN
read_rtl -top mce $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers once the tree is built. A zero
# latency makes the estimate time ports from the register edge too, instead of taking the tree's
# depth off every output path.
set_clock_latency 0 [all_clocks]

# The unit clock gates stay as instantiated, also where an enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $stages

file mkdir $reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_checks -path_count 200 -format end > $reports/endpoints.txt
write_register_record -flat $reports/registers.tsv
write_netlist $netlist
