source [file join [file dirname [info script]] common.tcl]

read_layouts
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the spare cells over the outlines of all cells and macros; the highlight needs the interface, so this
# script runs with -gui
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {!$count} {
  error "spare_picture: no spare cell in $::env(PICTURE_DEF)"
}
foreach control {Nets/* Layers/* Misc/Instances/* {Instances/Physical/Fill cell}} {
  gui::set_display_controls $control visible false
}
gui::set_display_controls "Misc/Highlight selected" visible true
set die [$block getDieArea]
save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] -width 800 $::env(PICTURE_OUT)
