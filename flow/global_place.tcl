source [file join [file dirname [info script]] common.tcl]

load_checkpoint scan_swap

# one tie cell for each load, placed with it
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^TIE(HI|LO)} $master -> kind]} {
    repair_tie_fanout $master/[string index $kind 0]
  }
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
file mkdir $out/global_place
report_worst_slack -max > $out/global_place/timing.rpt
report_tns >> $out/global_place/timing.rpt
report_design_area >> $out/global_place/timing.rpt

save_checkpoint global_place
