source [file join [file dirname [info script]] common.tcl]

# the flow's layout tool draws no pictures, so the congestion map comes from openroad's own global
# router on the same placement, layers and capacity adjustment
read_layouts
read_def $out/$::env(STAGE)/$::env(STAGE).def

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $out/$::env(OUT_STAGE)/congestion_map.rpt

save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$::env(OUT_STAGE)/congestion.png
