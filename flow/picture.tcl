source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $out/$stage/$stage.def

# cells and macros, without the supply mesh over them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$stage/layout.png
