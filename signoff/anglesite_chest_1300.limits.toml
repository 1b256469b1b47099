# anglesite_chest, 1.3 GHz grade: the specification's limits

kind = "block"
kit = "asap7"

# ceiling, twice the planned 84,000 synthesized cells
cells = 168000

[limits]
ir_drop_pct = 3.0

[timing]
# crossings and asynchronous inputs, one core period
max_delay_ns = 0.769

# core clock, 1.3 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

# register port clock, 250 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on both clock pins
[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# samples from the front end, across a channel
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.375]

# weights to the adjacent equalizer, ready from it
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 10.0

# scan data from the tester
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 10.0

# end of the modem's clock spine
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"

# every macro taken as accessed every cycle
[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram7_128x64 = 1.5, fakeram_256x64 = 1.5 }

# update time, 3,000 + 84,000 / lanes core cycles
[[goal]]
figure = "update_cycles_margin"
value = "3000 + 84000 / bench_lanes - bench_update_cycles"
min = 0

# outline of the 1.2 GHz grade, so that both grades take one site: 225.72 x 173.61 um, 1.3:1
[[goal]]
figure = "die_area_um2"
min = 39180
max = 39195
