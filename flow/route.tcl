source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_checkpoint cts {slow fast}
add_scan_hold_checks
file mkdir $out/route

# signals on M2 to M7 (M1 holds the cell pins and rails), the upper clock nets on M5 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# the router writes a congestion report only where an edge is over its capacity, so each report starts empty
close [open $out/route/congestion_first.rpt w]
global_route -allow_congestion -verbose -congestion_report_file $out/route/congestion_first.rpt

# repair on the global routes, with scan_en free for the shift paths' hold
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental
repair_design
repair_setup
# power recovery where a grade's settings ask for it: cells on paths with slack are sized down on the
# global routes, keeping the set setup slack in hand for detailed routing, before hold is repaired
if {[info exists power_recovery_margin]} {
  repair_timing -recover_power 100 -setup_margin $power_recovery_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
close [open $out/route/congestion.rpt w]
global_route -end_incremental -congestion_report_file $out/route/congestion.rpt
set_case_analysis 0 [get_ports $scan_enable_port]

# detailed routing only on a clean global route with timing nearly met; the router reports edges over
# their adjusted capacity, and an edge overflows only past its full track count
estimate_parasitics -global_routing
set over_adjusted 0
set overflow 0
set file [open $out/route/congestion.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
    incr over_adjusted
    if {$usage > floor($capacity / (1.0 - $routing_adjustment))} {
      incr overflow
    }
  }
}
close $file
set figures [dict create overflow_edges $overflow edges_over_adjusted_capacity $over_adjusted]
set figures [dict merge $figures [timing_figures]]
write_summary route $figures global_summary
report_timing_summary route global_timing
if {$overflow > 0 || [dict get $figures setup_slack_slow_ps] < $route_slack_floor} {
  error "route: $overflow gcell edges overflow and setup slack is [dict get $figures setup_slack_slow_ps] ps at global route; detailed routing is not started"
}

# ASAP7's technology LEF has no antenna rules and its library no diode, so there is nothing for
# repair_antennas to do; check_antennas after routing records that
detailed_route -output_drc $out/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
set antennas [check_antennas -report_file $out/route/antenna.rpt]

# the checkpoint comes before extraction, which drops the router's patches
save_checkpoint route

set violations [count_markers $out/route/drc.rpt]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route/route.spef
read_spef $out/route/route.spef
dict set figures drc_violations $violations
dict set figures antenna_violations $antennas
set figures [dict merge $figures [timing_figures]]
write_summary route $figures
report_timing_summary route
