set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

set_thread_count $::env(THREADS)

# slow corner, LVT and RVT, macros last
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

# barred cells: DFFHQx4 has no scan twin, and the scan flops come in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the RTL file list: paths from the project root or from the list's folder
set sources {}
set includes {}
set list_dir [file dirname $::env(FILELIST)]
set channel [open $::env(FILELIST)]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    lappend includes -include [expr {[file isdirectory $folder] ? $folder : [file join $list_dir $folder]}]
    continue
  }
  if {[string match -* $line] || [string match +* $line]} {
    error "synth: $::env(FILELIST) holds the option '$line', which this script does not take"
  }
  if {![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $channel
read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$includes {*}$sources

# clock gates: ICGx1 by default; a build may name a larger gate and the most flops behind one
set gate_options {-cells ICGx1_ASAP7_75t_R -min_bits 4}
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE)
  set gate_options [list -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4]
}
if {[info exists ::env(SYNTH_GATE_MAX_BITS)] && $::env(SYNTH_GATE_MAX_BITS) ne ""} {
  lappend gate_options -max_bits $::env(SYNTH_GATE_MAX_BITS)
}
set_clock_gating {*}$gate_options
read_sdc -read_dir /opt/signoff $::env(SDC)

# a weight on power, with the activity of the block's ports on the workload
set synth_options [list -effort $::env(SYNTH_EFFORT)]
if {[info exists ::env(SYNTH_POWER_WEIGHT)] && $::env(SYNTH_POWER_WEIGHT) ne ""} {
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) -clock clk_core $::env(SYNTH_ACTIVITY)
  lappend synth_options -power $::env(SYNTH_POWER_WEIGHT)
}
synthesize {*}$synth_options

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
write_register_record $reports/synth_registers.tsv
write_netlist $results/$::env(TOP).v
