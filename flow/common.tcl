source [file join [file dirname [info script]] settings.tcl]

# a speed grade's settings over those of 1.2 GHz
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
set sram_masters {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}

# liberty corners: slow (SS) for setup, fast (FF) for hold, typical (TT) for the hand-off views; the SRAMs
# have one view, read at each
set corner_process {slow SS typical TT fast FF}

proc liberty_files {process} {
  global platform sram_masters layout_vts
  set files {}
  foreach vt $layout_vts {
    foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                        OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}_${process}_nldm_220123.lib] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach master $sram_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

# the slow corner alone, or the named corners each with its own libraries
proc read_layouts {} {
  global platform sram_masters layout_vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $layout_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
}

proc read_libraries {{corners {}}} {
  global platform sram_masters corner_process
  read_layouts
  if {![llength $corners]} {
    foreach file [liberty_files SS] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files [dict get $corner_process $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# timing and repair settings of every stage
proc prepare_timing {} {
  global platform
  read_sdc $::env(SDC)

  # the constraints take a grade's period from the environment, which a stage must not miss
  set period [get_property [get_clocks clk_core] period]
  if {abs($period - $::clock_core_period) > 0.01} {
    error "the constraints give clk_core a period of $period ps, and the settings $::clock_core_period ps"
  }
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* SDFL* DHL* DLL*}
  if {[info exists ::layout_dont_use]} {
    set_dont_use $::layout_dont_use
  }
  if {"SLVT" in $::layout_vts} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# SLVT cells, where the libraries have them, serve setup repair alone: placement, slew and hold repair and
# the clock tree keep to LVT and RVT, so that the share follows the paths that need the speed. Flops stay
# out of SLVT, since a faster clock-to-output and a longer hold time would move the hold padding onto the
# paths that setup repair has just shortened
proc slvt_setup_cells {} {
  if {"SLVT" ni $::layout_vts} {
    return {}
  }
  set cells {}
  foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {![regexp {x1p|xp|^ICG|^DFF|^SDF|^DHL|^DLL} $name]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc repair_setup {} {
  set cells [slvt_setup_cells]
  if {[llength $cells]} {
    unset_dont_use $cells
  }
  repair_timing -setup -setup_margin $::setup_margin
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

# The functional constraints give the scan ports no hold check, which the shift mode has (delays from 0
# against the mean clock arrival). Steps that repair hold add those checks, so that the first and last
# flop of each chain and the ends of scan_en are padded too.
proc add_scan_hold_checks {} {
  global scan_chains core_chains
  set reference [dict create clk_core [at_mean_arrival clk_core] clk_reg [at_mean_arrival clk_reg]]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
    set input [get_ports "scan_in\[$chain\]"]
    set output [get_ports "scan_out\[$chain\]"]
    unset_path_exceptions -hold -from $input
    unset_path_exceptions -hold -to $output
    set_input_delay -min 0 {*}[dict get $reference $clock] $input
    set_output_delay -min 0 {*}[dict get $reference $clock] $output
  }

  # scan_en as the shift mode times it, for the steps that free it
  set enable [get_ports $::scan_enable_port]
  set_input_delay -min 0 {*}[dict get $reference clk_core] $enable
  set_input_delay -min 0 {*}[dict get $reference clk_reg] $enable -add_delay
}

proc load_checkpoint {stage {corners {}}} {
  global out
  read_libraries $corners
  read_db $out/$stage/$stage.odb
  prepare_timing
}

proc save_checkpoint {stage} {
  global out
  file mkdir $out/$stage
  write_db $out/$stage/$stage.odb
  write_def $out/$stage/$stage.def
  write_verilog $out/$stage/$stage.v
}

# slack at each corner, limits and the worst paths, into the stage's timing.rpt
proc report_timing_summary {stage {name timing}} {
  global out
  set report $out/$stage/$name.rpt
  file mkdir $out/$stage
  report_worst_slack -max -digits 2 > $report
  report_tns -max -digits 2 >> $report
  report_worst_slack -min -digits 2 >> $report
  report_tns -min -digits 2 >> $report
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach side {max min} {
      set file [open $report a]
      puts $file "\ncorner $corner, $side"
      close $file
      report_checks -path_delay $side -corner $corner -format slack_only -digits 2 >> $report
    }
  }
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
}

# worst slack of one corner over every path group, in ps
proc worst_slack {side corner} {
  with_output_to_variable text { report_checks -path_delay $side -corner $corner -format slack_only -digits 3 }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value]} {
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    error "worst_slack: no slack found for $side at $corner"
  }
  return $worst
}

proc total_negative_slack {side} {
  with_output_to_variable text { report_tns -$side -digits 3 }
  if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> value]} {
    error "total_negative_slack: no figure in '$text'"
  }
  return $value
}

# key and value lines that the run records and the routing check read
proc write_summary {stage figures {name summary}} {
  global out
  set file [open $out/$stage/$name.rpt w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
}

proc timing_figures {} {
  set figures {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    dict set figures setup_slack_${corner}_ps [worst_slack max $corner]
    dict set figures hold_slack_${corner}_ps [worst_slack min $corner]
  }
  dict set figures setup_tns_ps [total_negative_slack max]
  dict set figures hold_tns_ps [total_negative_slack min]
  with_output_to_variable text { report_design_area }
  if {[regexp {area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> area utilization]} {
    dict set figures cell_area_um2 $area
    dict set figures utilization_pct $utilization
  }
  return $figures
}

# markers in a router or congestion report; a missing report is an error
proc count_markers {path} {
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# the scan twin of a flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

# macros of one group, by master and instance pattern
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# options that only the layout tool in use knows; its hook file in tools/ defines them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
} else {
  proc tool_options {step} { return {} }
}
