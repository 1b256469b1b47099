source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several loaded, a view takes the slow corner's clock-to-output
set corner $::env(CORNER)
set top $::env(TOP)
set package $::env(HANDOFF_OUT)
read_libraries [list $corner]
set layout [expr {[info exists ::env(HANDOFF_LAYOUT)] ? $::env(HANDOFF_LAYOUT) : "$out/eco/eco"}]
read_db $layout.odb
set ::clock_tree_built 1

# the views are timed from the constraints without their driving cells, which a timing model would count
# into every arc; the top's own constraints give the real drivers
read_sdc $package/steps/view.sdc
source $platform/setRC.tcl
read_spef $layout.spef

write_timing_model -library_name ${top}_$corner $package/${top}_$corner.lib

# the port budgets count from the clock arrival at a register near the mean of the tree, which the
# constraints pick by the sign-off helper: its early and late arrival, the tree's mean and the register
# go into the package
set references {}
set file [open $package/${top}_${corner}_clocks.txt w]
puts $file "clock mean_arrival_ps early_ps late_ps reference_pin"
foreach clock {clk_core clk_reg} {
  set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
  if {[llength [get_pins $pin]] != 1} {
    error "views: reference pin $pin of $clock is not found again by name"
  }
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  puts $file [format "%s %.2f %.2f %.2f %s" $clock [mean_clock_arrival $clock] $early $late $pin]
  dict set references $clock $pin
}
close $file

# constraints of both modes with those registers written in, so that they need no helper
foreach mode {func shift} {
  set source [open sdc/$mode.sdc]
  set text [read $source]
  close $source
  set count [regsub -all -line {^source /opt/signoff/sdc\.tcl\n} $text {} text]

  # the grade's core period as the constraints' own, for a reader without the flow's environment
  regsub -all -line {^set core_period [0-9]+$} $text "set core_period $clock_core_period" text
  dict for {clock pin} $references {
    incr count [regsub -all "\\\[at_mean_arrival $clock\\\]" $text \
      "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" text]
  }
  if {[string match *at_mean_arrival* $text] || [string match */opt/signoff* $text]} {
    error "views: sdc/$mode.sdc still calls the sign-off helper after $count replacements"
  }
  set target [open $package/${top}_${mode}_$corner.sdc w]
  puts $target "# sdc/$mode.sdc with the reference registers of the $corner corner written in"
  puts -nonewline $target $text
  close $target
}

# the abstract and the netlists come with the slow session; fill and tap cells carry no logic, so the
# timing netlist leaves them out and the netlist for layout versus schematic keeps them
if {$corner eq "slow"} {
  write_abstract_lef $package/$top.lef
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $package/$top.v
  write_verilog -include_pwr_gnd $package/${top}_lvs.v
}
