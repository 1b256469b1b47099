# times in ps, capacitances in fF, as in the kit's Liberty

# core clock, 1.2 GHz, or a speed grade's period (CORE_PERIOD_PS)
set core_period 833
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# register port clock, 250 MHz
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is low in the functional mode, which fixes the scan muxes and the clock gates' test enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata[*]}]

# a net drives at most 32 pins, so that no branch of a high-fanout net outgrows the placement bins that
# repair sizes its buffers for
set_max_fanout 32 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# samples from the front end
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 375 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# weights to the equalizer
set_input_delay {*}$core -max 330 [get_ports wgt_ready]
set_input_delay {*}$core -min 0 [get_ports wgt_ready]
set_output_delay {*}$core -max 330 [get_ports {wgt_valid wgt_data[*] wgt_last}]
set_output_delay {*}$core -min 0 [get_ports {wgt_valid wgt_data[*] wgt_last}]

# register port
set reg [at_mean_arrival clk_reg]
set_input_delay {*}$reg -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# crossings between the asynchronous clocks
# register requests reach the core through two-flop synchronizers, with address and data held until the
# acknowledge, so the path only has to settle within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# no hold check from clk_reg into the core: the synchronizers and the held data take any arrival
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# acknowledge, read data and the core's reset reach clk_reg through synchronizers or are held until
# the acknowledge is seen, so one core period bounds them too
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# no hold check from the core into clk_reg, for the same reason
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
# rst_core_n and rst_reg_n have no clock and enter two-flop synchronizers, so they are bounded like a crossing
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# the reset synchronizers take any arrival, so the resets have no hold check
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# scan ports, used by the tester only in the shift mode
# scan_in has no clock in the functional mode, where no flop selects its scan input, so it is bounded like an asynchronous input
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# no hold check on scan_in in the functional mode, since no flop selects its scan input
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out carries the last flop of each chain and is not read in the functional mode, so it is only bounded to one core period
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out has no reader in the functional mode, so it has no hold check
set_false_path -hold -to [get_ports {scan_out[*]}]
