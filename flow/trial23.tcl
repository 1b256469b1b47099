source [file join [file dirname [info script]] common.tcl]

# release 2.3's change on a scratch copy of release 2.2's final database, with spare cells alone: no cell is
# added, removed, moved or resized, and only the spares' connections and the routing above M1 change
set ::clock_tree_built 1
set out $::env(TRIAL_OUT)
read_libraries {slow fast}
read_db $::env(TRIAL_START)
prepare_timing
set block [ord::get_db_block]
file mkdir $out/trial

# the paths from wgt_ready before the change, on the start's own extraction
read_spef [file rootname $::env(TRIAL_START)].spef
set report $out/trial/before_paths.rpt
close [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    set file [open $report a]
    puts $file "\ncorner $corner, $side, from wgt_ready"
    close $file
    report_checks -path_delay $side -corner $corner -from [get_ports wgt_ready] -digits 1 >> $report
  }
}

# nets of the change, each found at the pin of the cell of synthesis that drives it
proc net_at {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "trial: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "trial: $inst_name/$pin is not connected"
  }
  return $net
}
set not_out_free [net_at _109606_ Y]
set not_first_out [net_at _132051_ Y]

# the core reset's tree, from its register through buffers and inverters, each net with its sense: the
# register's output is the reset's inverse. A change taps the net of the sense it needs nearest to it
set reset_nets {}
set pending [list [list [net_at {u_reset_core.rst$_DFF_P_} QN] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net sense
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend reset_nets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net $sense]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [[[$iterm getInst] findITerm Y] getNet] $sense]
    } elseif {[regexp {^INV} $master]} {
      lappend pending [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$sense}]]
    }
  }
}
proc reset_near {sense x y} {
  set best ""
  set best_distance inf
  foreach entry $::reset_nets {
    lassign $entry net_x net_y net net_sense
    if {$net_sense != $sense} continue
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "trial: no net of the core reset's tree with sense $sense"
  }
  return $best
}
set not_status_write [net_at _132271_ Y]
set not_status_select [net_at _118345_ Y]
set perform [net_at _122942_ Y]
set not_wdata_4 [net_at {u_regs.cmd_wdata[4]$_DFFE_PP_} QN]
set read_data_register [$block findInst {u_regs.cross_rdata[4]$_DFFE_PP_}]
set read_data_input [$read_data_register findITerm D]
set read_data_old [$read_data_input getNet]

# spare cells by group, with each group's centre
set spare_cells {}
set spare_centres {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+_(\w+)$} [$inst getName] -> group kind]} continue
  set box [$inst getBBox]
  dict lappend spare_cells $group [list [$inst getName] $kind]
  dict lappend spare_centres $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![dict size $spare_cells]} {
  error "trial: the database has no spare cells"
}

# a free spare cell of a kind, from the group nearest to a point that has one, free to be rewired
set used {}
proc take_spare {kind x y} {
  set ranked {}
  dict for {group points} $::spare_centres {
    set sum_x 0
    set sum_y 0
    foreach {px py} $points {
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    lappend ranked [list $group [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]]
  }
  foreach entry [lsort -real -index 1 $ranked] {
    foreach cell [dict get $::spare_cells [lindex $entry 0]] {
      lassign $cell name cell_kind
      if {$cell_kind eq $kind && $name ni $::used} {
        lappend ::used $name
        set inst [$::block findInst $name]
        $inst setDoNotTouch 0
        return $inst
      }
    }
  }
  error "trial: no free spare $kind"
}

# a pin of a spare cell, taken off its tie net and put on a net of the change
set touched {}
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}
proc centre_of {inst_name} {
  set box [[$::block findInst $inst_name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock leaf nets of clk_core that no clock gate drives and that clock registers and no clock gate,
# whose arrival is that of the registers behind the gates, by the place of their buffer; a leaf that also
# clocks gates arrives about 60 ps earlier
set free_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core [$net getName]]} continue
  set driver ""
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [$master getName]]} {
      incr registers
    } elseif {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
  if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || !$registers || $gates} continue
  set box [$driver getBBox]
  lappend free_leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}

# a register of the change loads in every cycle, so a spare flop that waits behind a clock gate moves its
# clock pin to the nearest of those leaf nets
proc clock_freely {inst} {
  foreach leaf $::free_leaves {
    if {[lindex $leaf 2] eq [[$inst findITerm CLK] getNet]} {
      return
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $::free_leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "trial: no clock leaf net of clk_core without a gate"
  }
  rewire $inst CLK $best
}

global_route -start_incremental

# weight output: a flop that says the beat on the port is a first beat, loaded with the pin registers,
# and the stall term, from the nearest group to wgt_valid's register
lassign [centre_of {u_wgt_out.wgt_valid$_DFFE_PP_}] x y
set first_flop [take_spare sdfhx1 $x $y]
clock_freely $first_flop
set out_free_gate [take_spare invx1 $x $y]
set hold_gate [take_spare oai21x1 $x $y]
set first_gate [take_spare and2x2 $x $y]
set stall_gate [take_spare nor2x1 $x $y]
set out_free [new_net trial_out_free]
set first_hold [new_net trial_first_hold]
set first_next [new_net trial_first_next]
set stall [new_net trial_stall]
set first_n [[$first_flop findITerm QN] getNet]
rewire $out_free_gate A $not_out_free
[$out_free_gate findITerm Y] connect $out_free
rewire $hold_gate A1 $out_free
rewire $hold_gate A2 $first_n
rewire $hold_gate B $not_first_out
[$hold_gate findITerm Y] connect $first_hold
lassign [centre_of [$first_gate getName]] gate_x gate_y
rewire $first_gate A [reset_near 0 $gate_x $gate_y]
rewire $first_gate B $first_hold
[$first_gate findITerm Y] connect $first_next
rewire $first_flop D $first_next
rewire $stall_gate A $out_free
rewire $stall_gate B $first_n
[$stall_gate findITerm Y] connect $stall
lappend touched $first_n

# the sticky flag beside the weight output too, since its set path starts at wgt_ready with the port's input
# budget gone; the clear and the read path are full-cycle paths from the register file's registers
set flag_flop [take_spare sdfhx1 $x $y]
clock_freely $flag_flop
set keep_gate [take_spare nor2x1 $x $y]
set flag_gate [take_spare oa21x2 $x $y]
set keep [new_net trial_flag_keep]
lassign [centre_of [$flag_gate getName]] gate_x gate_y
set reset_n [reset_near 0 $gate_x $gate_y]
set flag_next [new_net trial_flag_next]
set flag_n [[$flag_flop findITerm QN] getNet]
set clear [new_net trial_flag_clear]
rewire $keep_gate A $flag_n
rewire $keep_gate B $clear
[$keep_gate findITerm Y] connect $keep
rewire $flag_gate A1 $stall
rewire $flag_gate A2 $keep
rewire $flag_gate B $reset_n
[$flag_gate findITerm Y] connect $flag_next
rewire $flag_flop D $flag_next

# the flag's output crosses the core to the read path through a buffer beside the flop, since the flop's
# own output gave too slow an edge over that distance
set flag_buffer [take_spare bufx2 $x $y]
set flag_far [new_net trial_flag_far]
rewire $flag_buffer A $flag_n
[$flag_buffer findITerm Y] connect $flag_far

# register file: the clear of a STATUS write with bit 4 set, buffered toward the flag, and the read path into
# cross_rdata[4], from the nearest group to that register
lassign [centre_of {u_regs.cross_rdata[4]$_DFFE_PP_}] x y
set clear_gate [take_spare nor2x1 $x $y]
set clear_buffer [take_spare bufx2 $x $y]
set read_enable_gate [take_spare nand2x1 $x $y]
set read_gate [take_spare nor3x1 $x $y]
set merge_gate [take_spare or2x2 $x $y]
lassign [centre_of [$read_enable_gate getName]] gate_x gate_y
set read_reset_n [reset_near 0 $gate_x $gate_y]
set read_enable_n [new_net trial_read_enable_n]
set read_bit [new_net trial_read_bit]
set read_data_new [new_net trial_read_data_4]
set clear_near [new_net trial_flag_clear_near]
rewire $clear_gate A $not_status_write
rewire $clear_gate B $not_wdata_4
[$clear_gate findITerm Y] connect $clear_near
rewire $clear_buffer A $clear_near
[$clear_buffer findITerm Y] connect $clear
rewire $read_enable_gate A $perform
rewire $read_enable_gate B $read_reset_n
[$read_enable_gate findITerm Y] connect $read_enable_n
rewire $read_gate A $flag_far
rewire $read_gate B $not_status_select
rewire $read_gate C $read_enable_n
[$read_gate findITerm Y] connect $read_bit
rewire $merge_gate A $read_data_old
rewire $merge_gate B $read_bit
[$merge_gate findITerm Y] connect $read_data_new
$read_data_input disconnect
$read_data_input connect $read_data_new
lappend touched $flag_n $read_data_old

# the nets whose pins changed lose their wires and are routed again; nothing else is
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
global_connect
check_placement -verbose

file mkdir $out/final
write_db $out/final/trial.odb
write_def $out/final/$::env(TOP).def
write_verilog $out/final/$::env(TOP).v

# the spares taken, and the distance from each to the cells that drive and load its pins
set file [open $out/spares_used.rpt w]
foreach name $used {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  set far_name ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set other_box [[$other getInst] getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $cx) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $cy)}]
      if {$distance > $far} {
        set far $distance
        set far_name "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
  }
  puts $file [format "%-28s %-22s at (%8.3f, %8.3f)  farthest driver or load %7.2f um (%s)" $name \
    [[$inst getMaster] getName] [um $cx] [um $cy] [um $far] $far_name]
}
close $file
set file [open $out/registers.rpt w]
puts $file "[$first_flop getName] u_wgt_out.port_first\$_DFFE_PP_"
puts $file "[$flag_flop getName] u_regs.stall_flag\$_DFF_P_"
close $file
set file [open $out/nets_rerouted.rpt w]
puts $file [join $rerouted "\n"]
close $file

set violations [count_markers $out/drc.rpt]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final/$::env(TOP).spef
read_spef $out/final/$::env(TOP).spef
set figures [dict create spares_used [llength $used] nets_rerouted [llength $rerouted] drc_violations $violations \
  antenna_violations $antennas]
set figures [dict merge $figures [timing_figures]]
set file [open $out/summary.rpt w]
dict for {key value} $figures {
  puts $file [format "%-32s %s" $key $value]
}
close $file
report_timing_summary trial

# the change's own paths at both corners: into the two flops and into the read data register
set report $out/trial/change_paths.rpt
close [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    foreach endpoint [list [$first_flop getName]/D [$flag_flop getName]/D {u_regs.cross_rdata[4]$_DFFE_PP_/D}] {
      set file [open $report a]
      puts $file "\ncorner $corner, $side, to $endpoint"
      close $file
      report_checks -path_delay $side -corner $corner -to [get_pins $endpoint] -fields {slew cap fanout} -digits 1 >> $report
    }
  }
  foreach side {max min} {
    set file [open $report a]
    puts $file "\ncorner $corner, $side, from wgt_ready"
    close $file
    report_checks -path_delay $side -corner $corner -from [get_ports wgt_ready] -digits 1 >> $report
  }
}
