source [file join [file dirname [info script]] common.tcl]

set out $::env(ECO1_OUT)
read_layouts
read_def $out/layout/layout.def
set block [ord::get_db_block]

# the new cells, and the area that they span with a margin of 5 um
set names {}
set file [open $out/layout/new_cells.txt]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    lappend names $name
  }
}
close $file
set x0 1e30
set y0 1e30
set x1 -1e30
set y1 -1e30
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_picture: $name is not in the layout"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin 5.0
set area [list [expr {[um $x0] - $margin}] [expr {[um $y0] - $margin}] [expr {[um $x1] + $margin}] \
  [expr {[um $y1] + $margin}]]

foreach name $names {
  gui::highlight_inst $name 0
}

# cell outlines only, since wires, pins and fill over them hide the highlight; the highlight needs the
# interface, so this script runs with -gui
foreach control {Nets/* Layers/* Misc/Instances/* {Instances/Physical/Fill cell}} {
  gui::set_display_controls $control visible false
}
gui::set_display_controls "Misc/Highlight selected" visible true
save_image -area $area -width 1200 $out/layout/changed_area.png
