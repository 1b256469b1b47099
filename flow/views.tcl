source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several loaded, a view takes the slow corner's clock-to-output
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $out/eco/eco.odb
set ::clock_tree_built 1

# the views are timed from the constraints without their driving cells, which a timing model would count
# into every arc; the top's own constraints give the real drivers
read_sdc $out/views/view.sdc
source $platform/setRC.tcl
read_spef $out/eco/eco.spef

write_timing_model -library_name $::env(TOP)_$corner $out/views/$::env(TOP)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out/views/$::env(TOP).lef
}
