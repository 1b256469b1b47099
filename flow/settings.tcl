# threshold voltages of the cells that layout reads and repair may use
set layout_vts {LVT RVT}

# core clock period (ps) that the constraints must give
set clock_core_period 833

# outline, fixed at RTL freeze (doc/floorplan.rst derives it)
set die_width 225.72
set die_height 173.61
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

# routing; detailed routing starts only above the slack floor (ps) at global routing
set signal_layers M2-M7
set top_signal_layer M7
set routing_adjustment 0.25
set route_slack_floor -17

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid: supply bumps on M9, each rail at this pitch, the first VDD site from the die's lower left
# corner and the VSS sites half a pitch over in both directions; M9 straps run through every bump column,
# an odd number of them to a bump pitch so that the two rails' columns fall on straps of their own, and a
# bump's pad feeds every strap of its rail under it
set bump_pitch 50.0
set bump_first {12.5 12.5}
set bump_pad 16.0
set m9_straps_per_bump 9
set m9_width 1.6
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0

# placement
set place_density 0.65

# scan
set scan_chains 16
set core_chains 15
set scan_enable_port scan_en
set asynchronous_inputs {rst_core_n rst_reg_n}

# clock tree (times in ps)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_layers M5-M7
set clock_max_skew 40
set clock_max_slew 55
set sram_clock_buffer BUFx8_ASAP7_75t_L
set clock_ndr clock_double_spacing

# timing repair after the tree (ps)
set setup_margin 5
set hold_margin 10

# fill: plain fillers of both flavours (each row takes its own implant), no decap cells, which laid after
# routing can break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
