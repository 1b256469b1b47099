source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_layouts
read_def $out/$stage/$stage.def

# cells and macros, without the supply mesh over them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$stage/layout.png
