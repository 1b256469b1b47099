source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco1_edit.tcl]

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $out/eco/eco.odb
prepare_timing
add_scan_hold_checks

# the released layout comes from FLOW_OUT, and everything that this stage writes goes to ECO1_OUT
set stage layout
set out $::env(ECO1_OUT)
file mkdir $out/$stage
source $::env(ECO1_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# timing of the released layout from a fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage/before.spef
read_spef $out/$stage/before.spef

# the released state: every cell's place and size, every net's pins, the scan chains
set start_cells [cell_states]
set start_pins [net_pins_all]
set chains_before [chain_lengths]
global_route -start_incremental

# new nets, then the cones' cells, the new clock gates and flops, with their connections inside the cones
foreach name $patch_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set added {}
set pending {}
set gates {}
set flops {}
foreach entry $patch_cells {
  lassign $entry name master connections
  set inst [create_cell $name $master]
  foreach {pin signal} $connections {
    lappend pending [list [$inst findITerm $pin] $signal]
  }
}
foreach entry $patch_gates {
  lassign $entry name master connections clock
  set inst [create_cell $name $master]
  lappend gates [list $inst $clock]
  foreach {pin signal} $connections {
    lappend pending [list [$inst findITerm $pin] $signal]
  }
}
foreach entry $patch_registers {
  lassign $entry name master connections clock
  set twin [scan_twin $master]
  if {$twin eq ""} {
    error "eco1: $name is a $master, which has no scan twin"
  }
  set inst [create_cell [string map {[ \\[ ] \\]} $name] $twin]
  lappend flops [list $inst $clock]
  foreach {pin signal} $connections {
    lappend pending [list [$inst findITerm $pin] $signal]
  }
}

# the changed registers take their new data, and a new clock where their enable changed
set old_data {}
set reclocked {}
foreach entry $patch_changed {
  lassign $entry name connections clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: changed register $name is not in the layout"
  }
  set data [$inst findITerm D]
  lappend old_data [$data getNet]
  $data disconnect
  lappend pending [list $data [dict get $connections D]]
  if {[llength $clock]} {
    [$inst findITerm CLK] disconnect
    lappend reclocked [list $inst $clock]
  }
}

# the cones' own nets now; a cut point (a register output, a port or a macro pin) once the cells stand,
# since each load takes the nearest net that carries the value; a cut point with more than two loads drives
# them through buffers of its own, so that a released net takes one load, as the weak scan flop outputs need
set cut_roots {}
foreach entry $patch_cuts {
  dict set cut_roots [lindex $entry 0] [cut_net {*}[lrange $entry 1 end]]
}
set cut_loads {}
foreach entry $pending {
  lassign $entry iterm signal
  if {[dict exists $cut_roots $signal]} {
    dict lappend cut_loads $signal $iterm
  } else {
    $iterm connect [$block findNet $signal]
  }
}
dict for {signal iterms} $cut_loads {
  if {[llength $iterms] <= 2} continue
  set inputs {}
  for {set first 0} {$first < [llength $iterms]} {incr first [expr {$fanout_limit - 1}]} {
    set name "${patch_prefix}${signal}_[llength $inputs]"
    set buffer [create_cell ${patch_prefix}buffer_${signal}_[llength $inputs] $cut_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + $fanout_limit - 2}]] {
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  dict set cut_loads $signal $inputs
}

# each new cell on the free sites nearest where its nets pull it; fill goes only where a cell stands. A new
# flop on a released clock takes the leaf net nearest that place and stands by the leaf's nearest sink, so
# that the leaf's wire and the arrival at its released sinks change little.
set targets [pull_targets $added $cut_roots $cut_loads]
foreach entry $flops {
  lassign $entry inst clock
  lassign $clock how reference
  if {$how eq "new"} continue
  lassign [dict get $targets $inst] x y
  set net [nearest_net [clock_leaves $how $reference register] $x $y]
  if {$net eq ""} {
    error "eco1: no clock net for [$inst getName] ($clock)"
  }
  [$inst findITerm CLK] connect $net
  set best 1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
    lassign [centre [$iterm getInst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best} {
      set best $distance
      dict set targets $inst [list $sx $sy]
    }
  }
}

# a new clock gate stands amid its flops, since the repair buffers its enable but not its clock
foreach entry $gates {
  set gate [lindex $entry 0]
  set points {}
  foreach flop $flops {
    lassign $flop inst clock
    lassign $clock how reference
    if {$how eq "new" && $reference eq [$gate getName]} {
      lappend points [dict get $targets $inst]
    }
  }
  if {[llength $points]} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    dict set targets $gate [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
set placed {}
free_sites
place_cells $added $targets

dict for {signal iterms} $cut_loads {
  foreach iterm $iterms {
    set net [signal_net [dict get $cut_roots $signal] {*}[centre [$iterm getInst]]]
    if {$net eq ""} {
      error "eco1: no net of cut point $signal has room for another load"
    }
    $iterm connect $net
  }
}

# the other clocks: a new gate's output, or the nearest leaf net of the same port or gate with room for a sink
foreach entry $gates {
  lassign $entry inst clock
  connect_clock $inst $clock gate
}
foreach entry [concat $flops $reclocked] {
  lassign $entry inst clock
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    connect_clock $inst $clock register
  }
}

# scan enable from the nearest scan_en net with room
set scan_nets [scan_enable_nets]
foreach inst [concat [lmap entry $gates { lindex $entry 0 }] [lmap entry $flops { lindex $entry 0 }]] {
  set net [nearest_net $scan_nets {*}[centre $inst]]
  if {$net eq ""} {
    error "eco1: no scan_en net has room for [$inst getName]"
  }
  [$inst findITerm SE] connect $net
}

# each new flop goes into the chain just ahead of the nearest released flop of its clock domain
set released_flops {}
dict for {name state} $start_cells {
  if {[string match SDFH* [lindex $state 0]]} {
    lappend released_flops [$block findInst $name]
  }
}
set stitched {}
set stitched_flops {}
foreach entry $flops {
  set inst [lindex $entry 0]
  set domain [clock_port [$inst findITerm CLK]]
  lassign [centre $inst] x y
  set near {}
  foreach flop $released_flops {
    lassign [centre $flop] fx fy
    lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set next ""
  foreach candidate [lsort -real -index 0 $near] {
    set flop [lindex $candidate 1]
    if {[clock_port [$flop findITerm CLK]] eq $domain} {
      set next $flop
      break
    }
  }
  if {$next eq ""} {
    error "eco1: no released flop of $domain for [$inst getName]"
  }
  set input [$next findITerm SI]
  set net [$input getNet]
  $input disconnect
  [$inst findITerm SI] connect $net
  $input connect [[$inst findITerm QN] getNet]
  lappend stitched [list [$inst getName] [$next getName] $domain [um [lindex $candidate 0]]]
  lappend stitched_flops $next
}
set chains_after [chain_lengths]
global_connect

# released cells that the ECO rewired: the changed registers and the flops behind the new ones in a chain
set edited_cells $stitched_flops
foreach entry $patch_changed {
  lappend edited_cells [$block findInst [lindex $entry 0]]
}

# released cells whose outputs now reach nothing stay in place: removing them would change the loads and
# wires of the released nets that feed them
set dead [dead_cells $old_data]

# first round on global routes: the new nets and those whose pins changed are routed on the grid and priced
# there, the other released nets keep their extracted values
set rerouted [clear_changed_wires $start_pins $start_cells]
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $out/$stage/before.spef
set round_pins [net_pins_all]
set round_cells [cell_states]
repair_round
lappend rerouted {*}[clear_changed_wires $round_pins $round_cells]
close [open $out/$stage/congestion.rpt w]
global_route -end_incremental -congestion_report_file $out/$stage/congestion.rpt

# detailed routing only on a clean global route with the new paths nearly met, as in the routing stage
set overflow 0
set file [open $out/$stage/congestion.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage] \
        && $usage > floor($capacity / (1.0 - $routing_adjustment))} {
    incr overflow
  }
}
close $file
set figures [dict merge [dict create overflow_edges $overflow] [cone_figures]]
write_summary $stage $figures global_summary
report_cone_paths $out/$stage/global_cone_timing.rpt
if {$overflow > 0 || [dict get $figures setup_slack_cone_slow_ps] < $route_slack_floor} {
  error "eco1: $overflow gcell edges overflow and the new paths have\
    [dict get $figures setup_slack_cone_slow_ps] ps of setup slack at global route; detailed routing is not\
    started"
}

detailed_route -output_drc $out/$stage/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1

# second round on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage/routed.spef
read_spef $out/$stage/routed.spef
write_summary $stage [cone_figures] routed_summary
set round_pins [net_pins_all]
set round_cells [cell_states]
global_route -start_incremental
repair_round
set second [clear_changed_wires $round_pins $round_cells]
global_route -end_incremental
if {[llength $second]} {
  lappend rerouted {*}$second
  detailed_route -output_drc $out/$stage/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
}
set rerouted [lsort -unique $rerouted]
set antennas [check_antennas -report_file $out/$stage/antenna.rpt]

# nothing released may move, change size or go; only fill makes way
set moved {}
set resized {}
set removed {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER* [lindex $state 0]]} {
      lappend removed $name
    }
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 1 3]} {
    lappend moved $name
  }
}
if {[llength $moved] || [llength $removed] || [llength $resized]} {
  error "eco1: of the released cells [llength $moved] moved, [llength $removed] were removed and\
    [llength $resized] were resized, first [lindex [concat $moved $removed $resized] 0]"
}

set fill_removed [expr {[llength $removed_fill] - [restore_fill]}]
filler_placement -prefix $fill_prefix $fill_cells
global_connect
check_placement -verbose

save_checkpoint $stage

set violations [count_markers $out/$stage/drc.rpt]
set fill_added 0
foreach inst [$block getInsts] {
  if {[string match $fill_prefix* [$inst getName]]} {
    incr fill_added
  }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage/$stage.spef
read_spef $out/$stage/$stage.spef
report_timing_summary $stage

report_cone_paths $out/$stage/cone_timing.rpt

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match $fill_prefix* [$inst getName]]} {
    lappend new_cells $inst
  }
}
set released_rerouted [lmap name $rerouted { expr {[dict exists $start_pins $name] ? $name : [continue]} }]
set figures [dict create cells_added [llength $new_cells] cells_removed [llength $removed] \
  cells_moved [llength $moved] cells_resized [llength $resized] dead_cells_kept [dict size $dead] \
  fill_removed $fill_removed fill_added $fill_added nets_rerouted [llength $released_rerouted] \
  nets_new [expr {[llength $rerouted] - [llength $released_rerouted]}] drc_violations $violations \
  antenna_violations $antennas]
set figures [dict merge $figures [cone_figures]]
write_summary $stage $figures

set file [open $out/$stage/new_cells.txt w]
foreach inst $new_cells {
  puts $file [$inst getName]
}
close $file

set file [open $out/$stage/changes.rpt w]
puts $file "cells added"
foreach inst $new_cells {
  puts $file [format "  %-50s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] { um $value }]]
}
puts $file "\nreleased cells resized: [llength $resized]"
foreach name $resized {
  puts $file "  $name"
}
puts $file "\nreleased cells whose outputs reach nothing, kept in place: [dict size $dead]"
dict for {inst master} $dead {
  puts $file [format "  %-50s %s" [$inst getName] $master]
}
puts $file "\nreleased nets routed again: [llength $released_rerouted]"
foreach name [lsort $released_rerouted] {
  puts $file "  $name"
}
close $file

# the kept cells by name, for the check of cells that drive nothing
set file [open $out/$stage/kept_cells.txt w]
dict for {inst master} $dead {
  puts $file [$inst getName]
}
close $file

set file [open $out/$stage/chains.rpt w]
puts $file "chain  clock     before  after"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $file [format "%5d  %-8s %7d %6d" $chain [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}] \
    [lindex $chains_before $chain] [lindex $chains_after $chain]]
}
puts $file "\nnew flops, each ahead of the released flop nearest to it"
foreach entry $stitched {
  puts $file [format "  %-44s ahead of %-44s %-8s %6.1f um" {*}$entry]
}
close $file

# clock arrival at each new sink, early and late, at each corner; clock_slow.rpt and clock_fast.rpt give the
# spread of the whole clock
set file [open $out/$stage/new_sinks.rpt w]
puts $file [format "%-44s %-6s %s" sink corner "rising clock arrival, early:late (ps)"]
foreach entry [concat $flops $gates] {
  set inst [lindex $entry 0]
  foreach corner {slow fast} {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 [get_pins "[$inst getName]/CLK"] }
    if {![regexp {\^\) r ([-0-9.]+:[-0-9.]+)} $text -> arrival]} {
      error "eco1: no clock arrival at [$inst getName]/CLK"
    }
    puts $file [format "%-44s %-6s %s" [$inst getName] $corner $arrival]
  }
}
close $file
