# times in ps, capacitances in fF, as in the kit's Liberty

# core clock from the tester, 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# register port clock from the tester, 100 MHz
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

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

# scan chains: 0 to 14 on clk_core, 15 on clk_reg
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                               scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$reg -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# scan enable from the tester, timed on both clocks as the chains are; it selects the scan inputs and opens
# every clock gate while high
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$reg -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$reg -min 0 [get_ports scan_en] -add_delay

# functional ports, driven and read by the tester on their own clocks as the scan ports are
set_input_delay {*}$core -max 3000 [get_ports {smp_* wgt_ready}]
set_input_delay {*}$core -min 0 [get_ports {smp_* wgt_ready}]
set_output_delay {*}$core -max 3000 [get_ports {wgt_valid wgt_data[*] wgt_last}]
set_output_delay {*}$core -min 0 [get_ports {wgt_valid wgt_data[*] wgt_last}]
set_input_delay {*}$reg -max 3000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 3000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# the functional core period of the grade (CORE_PERIOD_PS), which bounds the crossings
set core_period 833
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period $::env(CORE_PERIOD_PS)
}

# crossings between the clocks, which the tester runs from one source at the same period in this mode
# no chain crosses between the clocks; the functional crossings start at registers and still enter
# synchronizers or are held under a synchronized request, so one core period bounds them as in the
# functional mode; scan_en, the one port timed on both clocks, keeps the full shift period to either
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_reg] -to [get_clocks clk_core]
# no hold check from clk_reg into the core: the synchronizers and the held data take any arrival
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the acknowledge, read data and core reset into clk_reg, bounded as in the functional mode
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_reg]
# no hold check from the core into clk_reg, for the same reason; scan_en's hold into each domain is
# checked against that domain's own delay above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
# rst_core_n and rst_reg_n have no clock and enter two-flop synchronizers, so they are bounded like a crossing
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# the reset synchronizers take any arrival, so the resets have no hold check
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
