# release 2.1: the settings of the 1.3 GHz grade, and what differs from them
source flow/settings_1300.tcl

# clock tree: the first buffer behind a clock gate, where it drives flops alone and where it drives buffers
set clock_gated_root_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# sizing recovery on the global routes (measure M6): every path with slack gives it to power down to 10 ps,
# twice the repair's setup margin, since the layouts of the grade gained slack from global to detailed routing
set power_recovery_margin 10
