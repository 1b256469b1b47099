source [file join [file dirname [info script]] common.tcl]

# one corner a session, as sign-off times them
set stage $::env(STAGE)
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $out/$stage/$stage.odb
set ::clock_tree_built 1
prepare_timing

set block [ord::get_db_block]
set routed [expr {[[$block findNet clk_core] getWire] ne "NULL"}]
if {$routed} {
  read_spef $out/$stage/$stage.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# latency of a rising-edge clock pin, midway between its early and late arrival
proc latency {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc kind {pin} {
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {[string match fakeram* $master]} {
    return macro
  } elseif {[string match ICG* $master]} {
    return gate
  }
  return register
}

# registers that take an input port or drive an output port of the clock's interfaces
proc port_registers {clock} {
  set names {}
  foreach port [get_ports [dict get $::port_groups $clock]] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if {[sta::object_type $end] ne "Pin"} continue
      lappend names [get_full_name [get_cells -of_objects $end]]
    }
  }
  lsort -unique $names
}
set port_groups {
  clk_core {smp_* wgt_*}
  clk_reg {reg_*}
}

set report [open $out/$stage/clock_$corner.rpt w]
puts $report "stage $stage, corner $corner, [expr {$routed ? {extracted wires} : {estimated wires}}]"
puts $report "latency: midway between early and late arrival at the clock pin, in ps\n"
foreach clock {clk_core clk_reg} {
  set latencies {}
  set macros {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set kind [kind $pin]
    if {$kind eq "gate"} continue
    set time [latency $pin $clock]
    if {$time eq ""} continue
    if {$kind eq "macro"} {
      lappend macros [list [get_full_name [$pin instance]] $time]
    } else {
      dict set latencies [get_full_name [$pin instance]] $time
    }
  }
  set times [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-8s registers %6d  insertion delay %6.1f  mean %6.1f  least %6.1f  skew %5.1f" \
    $clock [llength $times] $high $mean $low [expr {$high - $low}]]

  foreach entry [lsort -index 0 $macros] {
    lassign $entry name time
    puts $report [format "  macro %-44s %6.1f  %+6.1f from the mean" $name $time [expr {$time - $mean}]]
  }

  set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  set worst 0.0
  set over 0
  set count 0
  foreach name [port_registers $clock] {
    if {![dict exists $latencies $name]} continue
    set off [expr {[dict get $latencies $name] - $mean}]
    incr count
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
    if {abs($off) > $bar} {
      incr over
      puts $report [format "  port register %-48s %+6.1f from the mean" $name $off]
    }
  }
  if {$count} {
    puts $report [format "  port registers %5d  farthest %+6.1f (%s)  over %.1f: %d" $count $worst $worst_name $bar $over]
  }
  puts $report ""
}
close $report
