source [file join [file dirname [info script]] common.tcl]

# the flow's layout tool draws no pictures, so the congestion map comes from openroad's own global
# router on the same placement, layers and capacity adjustment
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $out/$::env(STAGE)/$::env(STAGE).def

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $out/$::env(OUT_STAGE)/congestion_map.rpt

save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$::env(OUT_STAGE)/congestion.png
