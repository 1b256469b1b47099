# the 1.3 GHz grade: what differs from settings.tcl

# SLVT cells for setup repair
set layout_vts {LVT RVT SLVT}

# core clock period (ps) that the constraints must give
set clock_core_period 769

# pins: every pin where release 1.0 has it (generated from its final DEF by scripts/pin_reference.py)
set pin_reference flow/pins_release_1.0.tsv

# clock tree: each lane's clock gates and registers on a branch of its own
set clock_branch_net clk_core
set clock_branch_pattern {^u_engine\.g_lane\\?\[(\d+)\\?\]\.}
set clock_branch_buffer BUFx24_ASAP7_75t_L

# fill: rows that hold SLVT cells take SLVT fillers too
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# floorplan: the outline of release 1.0 holds the larger netlist that synthesis gives at 769 ps
set utilization_target 0.58

# synthesis leaves nine clock gates whose registers it removed; the grade's floorplan drops them
set remove_unloaded_cells 1
