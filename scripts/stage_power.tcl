# standard-cell power of a stage's DEF with the activity of a sign-off's workload run (openroad, one
# thread): cells that the stage's repair named anew have no activity of their own and take what the timer
# propagates to them, so the figure compares layouts and is no sign-off figure
source flow/common.tcl
read_layouts
foreach file [liberty_files TT] {
  read_liberty $file
}
read_def $::env(STAGE_DEF)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# the sign-off's port loads and activity files, as its power check reads them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(SIGNOFF_POWER)/power/ports.sdc
namespace eval ::so {}
source $::env(SIGNOFF_POWER)/activity/activity.tcl

set table [open $::env(STAGE_OUT) w]
set total 0.0
set tree 0.0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name $cell {*}$power] \t]
  if {[string match fakeram* $cell]} continue
  set total [expr {$total + [lindex $power 3]}]
  if {[regexp {^(clkbuf_|clock_branch_|sram_clock_)} $name] || [string match ICG* $cell]} {
    set tree [expr {$tree + [lindex $power 3]}]
  }
}
close $table
puts [format "standard cells %.3f mW, clock tree %.3f mW" [expr {$total * 1e3}] [expr {$tree * 1e3}]]
