source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
# a build with spare cells fills around them
load_checkpoint [expr {[info exists spare_group] ? "spare" : "route"}] {slow fast}

filler_placement $fill_cells
global_connect
check_placement -verbose

save_checkpoint fill
