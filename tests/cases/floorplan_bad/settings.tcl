set target_utilization  0.54
set utilization_tolerance 0.04
set macro_halo          2.0
set pair_channel_min    14.0
set lane_macro_pattern  {lane[^0-9]*([0-9]+)}
set capture_code_key    code
set capture_sample_key  sample
set south_band_height   16.0
set south_band_patterns {u_decoder.*segment* u_decoder.*drive*}
set lane_pin_span       10.0
set signal_layers       M2-M8
set clock_layers        M4-M7
set top_signal_layer    M8
set supply_pin_layer    M5
set scan_core_chains    13
set scan_max_length     1000
set scan_skip_pattern   {*sync_q*}
