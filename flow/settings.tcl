# PLATFORM
set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set threads             4
set site_name           asap7sc7p5t
set row_height          0.27
set site_width          0.054
set tap_master          TAPCELL_ASAP7_75t_R
set timing_corner       SS

# FLOORPLAN
set target_utilization  0.54
set utilization_tolerance 0.04               ;# placement repairs and the scan_en tree add cells
set die_aspect          2.0                  ;# width over height
set die_width           311.04               ;# um, fixed at RTL freeze
set die_height          155.52
set core_margin         2.16                 ;# rows and M4 tracks start together
set outline_step        1.08                 ;# die height snaps to four rows
set macro_grid_x        0.054                ;# one site
set macro_grid_y        2.16                 ;# rows and M4 tracks coincide
set macro_halo          2.0
set south_band_height   14.0
set central_channel     40.0                 ;# macro edge to macro edge
set pair_channel_min    18.0                 ;# macro edge to macro edge, 14 um of rows after both halos
set pair_channel_max    27.0
set pair_gap            2.16                 ;# abutting pairs broke M4 spacing
set west_strip_min      16.0
set east_strip_min      16.0
set channel_max_density 40                   ;# percent, along each pin edge of a pair channel
set channel_pin_strip   6.0
set lane_macro_pattern  {lane[^0-9]*([0-9]+)}
set capture_code_key    code
set capture_sample_key  sample
set south_band_patterns {u_decoder.*segment* u_decoder.*drive*}
set lane_front_patterns {u_lane0.* u_lane1.*}
set capture_column_width 4.0
set core_reset_patterns {u_core_reset.*}
set core_reset_box      {6.0 4.0}            ;# width and height on the die's centre line
set code_input_depth    12.0                 ;# channel rows under the north edge
set region_density      0.5                  ;# of the boxes sized from their cells

# PINS
set pin_layer_ns        M5
set pin_layer_ew        M4
set pin_corner_keepout  4.0
set pin_centre_x        180.402              ;# clock pin, fixed with the outline
set code_centre_x       180.402              ;# code pins and central channel, fixed with the outline
set code_pin_span       30.0                 ;# fixed with the outline
set lane_pin_pitch      0.48
set lane_pin_span       10.0                 ;# furthest lane pin from its clock pin
set ahb_pin_pitch       0.96
set clock_pin_gap       2.0                  ;# space each side of the south clock pins

# POWER
set supply_pin_layer    M9
set m5_strap            {0.12 0.072 5.4 0.300}    ;# width spacing pitch offset
set m6_strap            {0.288 0.096 5.4 0.513}
set m7_strap            {0.544 10.256 21.6 5.4}   ;# VDD and VSS half a pitch apart
set m8_strap            {1.6 9.2 21.6 5.4}
set m9_strap            {1.6 9.2 21.6 5.4}
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# TAPS
set tap_distance        25

# ROUTING
set signal_layers       M2-M7                ;# M1 holds only cell pins and rails
set route_adjustment    {M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.10 M7 0.10}  ;# tracks held back at global route
set clock_layers        M5-M7                ;# M4 keeps its horizontal tracks for the rows' signals
set top_signal_layer    M7

# PLACEMENT
set place_density       0.62
set place_options       {}                   ;# further options of both global placements
set guide_regions       {lane*_datapath solver_centre selector register_block core_control}  ;# off before the incremental placement
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DLL* DHL*}
set clock_wire_layer    M5

# SCAN
set scan_core_chains    21
set scan_max_length     1000
set scan_flop_map       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_skip_pattern   {*sync_q*}
set scan_bin_size       10.0                 ;# serpentine bin for chain order
set scan_en_fanout      24
set scan_en_buffer      BUFx4_ASAP7_75t_R
set scan_en_branch_fanout 8
set scan_en_branch_buffer BUFx12f_ASAP7_75t_R
set scan_out_gate       AND2x2_ASAP7_75t_R
set port_buffer_cell    BUFx4_ASAP7_75t_R

# SPARE CELLS
set spare_cluster {
  INVx1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 5 NOR2x1_ASAP7_75t_R 5
  AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 2 TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1
}
set spare_tie_cell      TIELOx1_ASAP7_75t_R  ;# ties every spare input of its cluster
set spare_clock         clk_core             ;# the spare flops' tree
set spare_grid          {11 7}               ;# columns and rows over the core
set spare_units         {regs u_regs. ctrl u_ctrl.}  ;# a cluster more at each of these units
set spare_reach         25.0                 ;# um from any row point to each kind
set spare_search        5                    ;# um from its point that a cluster may go to emptier rows
set spare_spread        5.0                  ;# um that legalization may move a cluster's cells
set spare_sample_step   2.0
set spare_kinds {
  INV INVx1_ASAP7_75t_R BUF BUFx2_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R
  AOI21 AOI21x1_ASAP7_75t_R OAI21 OAI21x1_ASAP7_75t_R AOI22 AOI22x1_ASAP7_75t_R OAI22 OAI22x1_ASAP7_75t_R
  XOR2 XOR2x2_ASAP7_75t_R XNOR2 XNOR2x2_ASAP7_75t_R DFF DFFHQNx1_ASAP7_75t_R
  TIEHI TIEHIx1_ASAP7_75t_R TIELO TIELOx1_ASAP7_75t_R
}

# PRODUCT
# The eight-lane derivative changes the outline, pins and spare grid in a file of its own.
if {[info exists ::env(FLOW_PRODUCT)] && $::env(FLOW_PRODUCT) ne "mce"} {
  source [file join [file dirname [info script]] $::env(FLOW_PRODUCT).tcl]
}
