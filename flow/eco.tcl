source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint fill {slow fast}
add_scan_hold_checks
set block [ord::get_db_block]
file mkdir $out/eco
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# repair against a fresh extraction of the routed design, with scan_en free for the shift paths' hold
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco/before.spef
read_spef $out/eco/before.spef
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
repair_setup
repair_timing -hold -hold_margin $hold_margin {*}[tool_options eco_hold]
set_case_analysis 0 [get_ports $scan_enable_port]

# only new and resized cells move: the others are locked while they are legalized
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/eco/congestion.rpt

detailed_route -output_drc $out/eco/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
set antennas [check_antennas -report_file $out/eco/antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose

save_checkpoint eco

set violations [count_markers $out/eco/drc.rpt]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco/eco.spef
read_spef $out/eco/eco.spef
set figures [dict create changed_cells [llength $changed] drc_violations $violations antenna_violations $antennas]
set figures [dict merge $figures [timing_figures]]
write_summary eco $figures
report_timing_summary eco
set file [open $out/eco/changed_cells.rpt w]
puts $file [join [lsort $changed] "\n"]
close $file
