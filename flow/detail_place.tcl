source [file join [file dirname [info script]] common.tcl]

load_checkpoint scan_stitch

# scan_en is held at 0 in the functional constraints, which hides its load from port buffering and
# repair; it is freed for these two steps, so that it gets its buffer tree
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
file mkdir $out/detail_place
set report $out/detail_place/timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

save_checkpoint detail_place
