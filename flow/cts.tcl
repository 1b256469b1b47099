source [file join [file dirname [info script]] common.tcl]

load_checkpoint detail_place {slow fast}

set block [ord::get_db_block]

# clock wires are priced at M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# the SRAMs come off the tree builder's macro tree, which would clock them apart from their registers;
# they are hung on the register tree once it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  {*}[tool_options clock_tree]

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
repair_setup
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
puts $report "upper clock nets with $clock_ndr: $ruled"
close $report

report_timing_summary cts

save_checkpoint cts
