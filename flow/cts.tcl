source [file join [file dirname [info script]] common.tcl]

load_checkpoint detail_place {slow fast}

set block [ord::get_db_block]

# clock wires are priced at M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# the SRAMs come off the tree builder's macro tree, which would clock them apart from their registers;
# they are hung on the register tree once it is built
set srams {}
set gated_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    # an SRAM with a clock gate of its own stays on it, and the gate is clocked as a register is
    set gated 0
    foreach driver [[$pin getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated} {
      lappend gated_srams [$inst getName]
      continue
    }
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# the group of a clock sink under clock_branch_pattern: a register's by its name, a clock gate's by the
# registers it clocks
proc branch_group {inst} {
  if {[regexp $::clock_branch_pattern [$inst getName] -> group]} {
    return $group
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach load [$gated getITerms] {
        if {[regexp $::clock_branch_pattern [[$load getInst] getName] -> group]} {
          return $group
        }
      }
    }
  }
  return ""
}

# a grade may give each group of registers (each lane) a branch of its own: the group's clock gates and
# ungated registers hang on one buffer at their centre, which the tree builder keeps and builds below, so
# that the group's paths share the tree down to it and its derates cancel on the shared part
set branches [dict create]
set branch_buffers [dict create]
if {[info exists clock_branch_pattern]} {
  set root [$block findNet $clock_branch_net]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set group [branch_group [$iterm getInst]]
    if {$group ne ""} {
      dict lappend branches $group $iterm
    }
  }
  dict for {group iterms} $branches {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [um [expr {$sum_x / [llength $iterms]}]] [um [expr {$sum_y / [llength $iterms]}]]]
    set pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $clock_branch_buffer -load_pins [get_pins $pins] -location $centre \
      -buffer_name clock_branch_$group -net_name clock_branch_$group]
    dict set branch_buffers $group [get_full_name $buffer]
  }
  detailed_placement
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  {*}[tool_options clock_tree]

# the tree builder starts the tree behind every clock gate with the root buffer; a grade may put a smaller
# one there, since behind a gate it drives a few leaves or buffers and not the trunk
if {[info exists clock_gated_root_buffers]} {
  lassign $clock_gated_root_buffers leaf_buffer inner_buffer
  set resized [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_root_buffer} continue
    set gated 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} continue
    set leaf 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    set master [expr {$leaf ? $leaf_buffer : $inner_buffer}]
    $inst swapMaster [[ord::get_db] findMaster $master]
    dict incr resized $master
  }
  detailed_placement
  puts "gated tree roots resized: $resized"
}

# a clock gate whose only load is the tree's first buffer needs no strong output; a grade may put a smaller
# gate there, with the same clock pin and nearly the same delay into that one buffer
if {[info exists clock_buffered_gate]} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match {clockgate$*} [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $clock_buffered_gate]
    incr swapped
  }
  puts "clock gates on one buffer, swapped to $clock_buffered_gate: $swapped"
}

# the tree builder may split a branch buffer into copies, so each group is judged by the deepest tree cell
# that all of its registers share: at the root buffer or the first level below it, the branch failed
proc clock_drivers {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set chain [linsert $chain 0 [$driver getName]]
    set input ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $chain
}

if {[dict size $branches]} {
  set shared [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![regexp $clock_branch_pattern [$inst getName] -> group]} continue
    set chain [clock_drivers [$inst findITerm CLK]]
    dict incr counts $group
    if {![dict exists $shared $group]} {
      dict set shared $group $chain
      continue
    }
    set common {}
    foreach mine $chain theirs [dict get $shared $group] {
      if {$mine ne $theirs} break
      lappend common $mine
    }
    dict set shared $group $common
  }
  set report [open $out/cts/clock_branches.rpt w]
  set failed {}
  foreach group [lsort [dict keys $shared]] {
    set common [dict get $shared $group]
    puts $report [format "group %-3s %5d registers share %d tree cells, down to %s" $group [dict get $counts $group] \
      [llength $common] [lindex $common end]]
    if {[llength $common] <= 2} {
      lappend failed $group
    }
  }
  close $report
  if {[llength $failed]} {
    error "cts: the registers of groups $failed share only the root of the tree"
  }
}

# tree cells below a net, following buffers only: {buffer input_net} of each buffer that drives a register
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set below [$output getNet]
      if {$below eq "NULL"} continue
      set drives_register 0
      foreach load [$below getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [$load getMTerm] ne "NULL" \
              && [[$load getMTerm] getName] eq "CLK"} {
          set drives_register 1
          break
        }
      }
      if {$drives_register} {
        lappend leaves [list $inst $net]
      }
      lappend pending $below
    }
  }
  return $leaves
}

# each SRAM gets a clock buffer of its own beside its pin, fed from the net above the nearest leaf buffer,
# so that it is clocked with its registers; an SRAM clock pin loads like 50 flops, and three of them put
# straight on one upper net made it 160 ps slow
set db [ord::get_db]
set hung {}
foreach entry $srams {
  lassign $entry inst root_name
  set root [$block findNet $root_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_buffers $root] {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer found on $root_name for [$inst getName]"
  }
  lassign $best leaf_buffer upper
  set name "sram_clock_[llength $hung]"
  set driver [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm A] connect $upper
  [$driver findITerm Y] connect $net
  $pin connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend hung [list [$inst getName] [$upper getName] [$leaf_buffer getName] [um $best_distance]]
}
global_connect
detailed_placement

# clock nets above the registers, gates and macros get double spacing, and the routing stage puts the
# tree's upper levels on M5 to M7
create_ndr -name $clock_ndr -spacing *2
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock]
        || [string match SDFH* [[[$iterm getInst] getMaster] getName]] || [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr $clock_ndr -net [$net getName]
    incr ruled
  }
}

# port budgets follow the tree: the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(SDC)
add_scan_hold_checks

# scan_en is freed for repair, so that the shift paths into the scan inputs get their hold buffers
unset_case_analysis [get_ports $scan_enable_port]

estimate_parasitics -placement
if {![info exists setup_repair_after_tree] || $setup_repair_after_tree} {
  repair_setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports $scan_enable_port]

estimate_parasitics -placement
file mkdir $out/cts
set report [open $out/cts/sram_clocks.rpt w]
foreach entry $hung {
  puts $report [format "%-40s on %-30s beside %-30s %6.1f um" {*}$entry]
}
if {[llength $gated_srams]} {
  puts $report "SRAMs on clock gates of their own: [llength $gated_srams]"
}
puts $report "upper clock nets with $clock_ndr: $ruled"
close $report

report_timing_summary cts

save_checkpoint cts
