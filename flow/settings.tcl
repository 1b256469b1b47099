# outline
set core_utilization 0.56
set outline_aspect 1.3
set core_margin 2.16
set place_site asap7sc7p5t

# macros
set macro_halo 2.0
set pilot_channel 12.0
set cov_channel 14.0
set clock_trunk_space 20.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_offset 1.0
set core_reset_pin_offset 4.0
set weight_pin_pitch 0.096
set sample_pin_span 30.0
set clock_pin_corner_limit 5.0
set core_reset_pin_corner_limit 10.0

# routing
set signal_layers M2-M7
set top_signal_layer M7

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.65

# scan
set scan_chains 16
set core_chains 15
set scan_enable_port scan_en
set asynchronous_inputs {rst_core_n rst_reg_n}
