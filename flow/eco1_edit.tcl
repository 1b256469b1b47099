# the constraints' fan-out limit, which every net that the ECO loads keeps
set fanout_limit 32
# fill that an ECO adds takes a prefix of its own
set fill_prefix [expr {[info exists ::env(ECO_FILL_PREFIX)] ? $::env(ECO_FILL_PREFIX) : "eco1_FILLER_"}]
set cut_buffer BUFx4_ASAP7_75t_R
set room_margin 3.0

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_fill {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

# 0 for a buffer, 1 for an inverter, nothing for other cells
proc inversion {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return 0
  }
  if {[string match INV* $master]} {
    return 1
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  expr {[$net getITermCount] + [$net getBTermCount] - 1}
}

# every cell's master, place, orientation and status, by name
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

# every signal net's pins, by name
proc net_pins_all {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# a net and the nets below it through buffers and inverters that carry its value (parity 0), its inverse
# (1), or either (any); the repair steps built some trees of inverter pairs
proc buffered {net {parity 0}} {
  set found [list [list $net 0]]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] current level
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set flip [inversion [$iterm getInst]]
      if {$flip eq ""} continue
      set below [[[$iterm getInst] findITerm Y] getNet]
      if {$below ne "NULL" && ![dict exists $seen $below]} {
        dict set seen $below 1
        lappend found [list $below [expr {$level ^ $flip}]]
      }
    }
  }
  set nets {}
  foreach entry $found {
    if {$parity eq "any" || [lindex $entry 1] == $parity} {
      lappend nets [lindex $entry 0]
    }
  }
  return $nets
}

# the SI pin that a scan output reaches through buffers, or the scan_out port
proc chain_next {net} {
  foreach net [buffered $net any] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  return ""
}

# each chain's flops from scan_in to scan_out
proc chain_lengths {} {
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while 1 {
      lassign [chain_next $net] kind found
      if {$kind eq "port"} {
        if {$found ne "scan_out\[$chain\]"} {
          error "eco1: chain $chain ends at $found"
        }
        break
      }
      if {$kind ne "flop" || $count > 20000} {
        error "eco1: chain $chain breaks after $count flops"
      }
      incr count
      set net [[$found findITerm QN] getNet]
    }
    lappend lengths $count
  }
  return $lengths
}

proc create_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco1: cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}

# the net of a cut point in the layout
proc cut_net {kind name {pin ""}} {
  switch -- $kind {
    register -
    macro {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco1: $kind $name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco1: $kind $name has no pin $pin in the layout"
      }
      set net [$iterm getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    default {
      error "eco1: cut point of unknown kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco1: $kind $name $pin has no net in the layout"
  }
  return $net
}

# the net that a cut point's load takes: the cut point's own net while it has room, since each buffer
# further down adds a stage to the new paths, else the nearest net below it that carries the same value; a
# port's own net stays with its port buffer where it has one
proc signal_net {root x y} {
  set nets [buffered $root]
  if {[$root getBTermCount] && [llength $nets] > 1} {
    return [nearest_net [lrange $nets 1 end] $x $y]
  }
  if {[load_count $root] < $::fanout_limit} {
    return $root
  }
  nearest_net [lrange $nets 1 end] $x $y
}

# the nearest of some nets, by their pins, that has room for one more load
proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit} continue
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# the scan_en nets that reach scan enable pins
proc scan_enable_nets {} {
  set nets {}
  foreach net [buffered [[$::block findBTerm $::scan_enable_port] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# leaf nets of a clock: of the port's tree below no gate, or of the tree of the gate that clocks a register;
# a register goes where registers are, a gate where gates are
proc clock_leaves {how reference kind} {
  if {$how eq "root"} {
    set top [[$::block findBTerm $reference] getNet]
  } else {
    set net [[[$::block findInst $reference] findITerm CLK] getNet]
    while 1 {
      set source [driver $net]
      if {$source eq ""} {
        error "eco1: the clock of $reference comes from no gate"
      }
      set inst [$source getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    set top [[$inst findITerm GCLK] getNet]
  }
  set pattern [expr {$kind eq "gate" && $how eq "root" ? "ICG*" : "SDFH*"}]
  set leaves {}
  foreach net [buffered $top] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
            && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# a clock pin on a new gate's output, or on the nearest leaf net of its clock with room
proc connect_clock {inst clock kind} {
  lassign $clock how reference
  if {$how eq "new"} {
    set net [[[$::block findInst $reference] findITerm GCLK] getNet]
  } else {
    set net [nearest_net [clock_leaves $how $reference $kind] {*}[centre $inst]]
  }
  if {$net eq "" || $net eq "NULL"} {
    error "eco1: no clock net for [$inst getName] ($clock)"
  }
  [$inst findITerm CLK] connect $net
}

# the clock port behind a clock pin, through buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
}

# where each new cell is pulled: the mean of the other pins of its nets, with the cut points fixed at their
# drivers; a few hundred rounds settle a cone of some hundred cells
proc pull_targets {cells cut_roots cut_loads} {
  set movable {}
  foreach inst $cells {
    dict set movable $inst 1
  }
  set groups {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set groups $net 1
    }
  }
  set nets {}
  dict for {net _} $groups {
    set fixed {}
    set free {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $movable $inst]} {
        lappend free $inst
      } else {
        lappend fixed [centre $inst]
      }
    }
    lappend nets [list $fixed [lsort -unique $free]]
  }
  dict for {signal iterms} $cut_loads {
    set root [dict get $cut_roots $signal]
    set source [driver $root]
    if {$source ne ""} {
      set anchor [centre [$source getInst]]
    } else {
      set box [[lindex [$root getBTerms] 0] getBBox]
      set anchor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set free {}
    foreach iterm $iterms {
      lappend free [$iterm getInst]
    }
    lappend nets [list [list $anchor] [lsort -unique $free]]
  }

  # start every cell at the mean of all fixed pins
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach entry $nets {
    foreach point [lindex $entry 0] {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  if {!$count} {
    error "eco1: the new cells connect to nothing in the layout"
  }
  set position {}
  set member {}
  foreach inst $cells {
    dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach entry $nets {
    foreach inst [lindex $entry 1] {
      dict lappend member $inst $entry
    }
  }
  for {set round 0} {$round < 200} {incr round} {
    foreach inst $cells {
      if {![dict exists $member $inst]} continue
      set x 0.0
      set y 0.0
      set weight 0
      foreach entry [dict get $member $inst] {
        lassign $entry fixed free
        set others [llength $fixed]
        set net_x 0.0
        set net_y 0.0
        foreach point $fixed {
          set net_x [expr {$net_x + [lindex $point 0]}]
          set net_y [expr {$net_y + [lindex $point 1]}]
        }
        foreach other $free {
          if {$other eq $inst} continue
          lassign [dict get $position $other] px py
          set net_x [expr {$net_x + $px}]
          set net_y [expr {$net_y + $py}]
          incr others
        }
        if {!$others} continue
        set x [expr {$x + $net_x / $others}]
        set y [expr {$y + $net_y / $others}]
        incr weight
      }
      if {$weight} {
        dict set position $inst [list [expr {$x / $weight}] [expr {$y / $weight}]]
      }
    }
  }
  return $position
}

# free sites are those that fill holds, as runs per row
proc free_sites {} {
  global free_runs fill_rows row_orients site_width row_height removed_fill
  set removed_fill {}
  set free_runs {}
  set fill_rows {}
  set row_orients {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orients $y [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  set spans {}
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y list} $spans {
    set sorted [lsort -integer -index 0 $list]
    dict set fill_rows $y $sorted
    set runs {}
    foreach span $sorted {
      lassign $span x0 x1
      if {[llength $runs] && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    dict set free_runs $y $runs
  }
}

# a span of a row given back to the free sites
proc release_span {y x0 x1} {
  global free_runs
  set runs [expr {[dict exists $free_runs $y] ? [dict get $free_runs $y] : {}}]
  lappend runs [list $x0 $x1]
  set merged {}
  foreach run [lsort -integer -index 0 $runs] {
    if {[llength $merged] && [lindex $merged end 1] >= [lindex $run 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $run 1])}]
    } else {
      lappend merged $run
    }
  }
  dict set free_runs $y $merged
}

# each cell on the free sites nearest its target, the fill there removed
proc place_cells {cells targets} {
  global free_runs fill_rows row_orients site_width row_height placed
  set rows [dict keys $free_runs]
  set order {}
  foreach inst $cells {
    lappend order [list [[$inst getMaster] getWidth] [$inst getName] $inst]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $order]] {
    lassign $entry width name inst
    lassign [dict get $targets $inst] tx ty
    set best ""
    set best_cost 1e30
    set near {}
    foreach y $rows {
      lappend near [list [expr {abs($y + $row_height / 2.0 - $ty)}] $y]
    }
    foreach entry [lsort -real -index 0 $near] {
      lassign $entry dy y
      if {$dy >= $best_cost} break
      foreach run [dict get $free_runs $y] {
        lassign $run x0 x1
        if {$x1 - $x0 < $width} continue
        set x [expr {$x0 + round(($tx - $width / 2.0 - $x0) / $site_width) * $site_width}]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        set cost [expr {abs($x + $width / 2.0 - $tx) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y]
        }
      }
    }
    if {$best eq ""} {
      error "eco1: no free sites for $name"
    }
    lassign $best x y
    set x1 [expr {$x + $width}]

    # the run loses the span, and fill on it goes
    set runs {}
    foreach run [dict get $free_runs $y] {
      lassign $run r0 r1
      if {$r1 <= $x || $r0 >= $x1} {
        lappend runs $run
        continue
      }
      if {$r0 < $x} {
        lappend runs [list $r0 $x]
      }
      if {$r1 > $x1} {
        lappend runs [list $x1 $r1]
      }
    }
    dict set free_runs $y $runs
    remove_fill $y $x $x1

    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst [list $y $x $x1]
  }
}

# fill off a span of a row, each cell noted so that it can come back where the span stays free
proc remove_fill {y x0 x1} {
  global fill_rows removed_fill
  if {![dict exists $fill_rows $y]} return
  set kept {}
  foreach span [dict get $fill_rows $y] {
    lassign $span f0 f1 fill
    if {$f1 > $x0 && $f0 < $x1} {
      lappend removed_fill [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] \
        [$fill getOrient]]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $span
    }
  }
  dict set fill_rows $y $kept
}

# room for the repair: the fill within a margin of the new cells and of the released cells that the ECO
# rewired, since the repair puts a cell only where a row has free sites
proc open_room {cells margin} {
  global fill_rows row_height
  set reach [expr {int($margin * [$::block getDefUnits])}]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    foreach y [dict keys $fill_rows] {
      if {$y + $row_height > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        remove_fill $y $x0 $x1
      }
    }
  }
}

# the fill cells that were taken off sites that no new cell took come back as they were
proc restore_fill {} {
  global removed_fill placed
  set taken {}
  dict for {inst span} $placed {
    lassign $span y x0 x1
    dict lappend taken $y [list $x0 $x1]
  }
  set restored 0
  foreach entry $removed_fill {
    lassign $entry name master x y orient
    set width [[$::db findMaster $master] getWidth]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set fill [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr restored
  }
  return $restored
}

# cells of the released layout that drive nothing once the changed registers take their new data
proc dead_cells {nets} {
  set dead {}
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$net getBTermCount]} continue
    set live 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $dead [$iterm getInst]]} {
        set live 1
        break
      }
    }
    if {$live} continue
    set source [driver $net]
    if {$source eq ""} continue
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $dead $inst] || [[$inst getMaster] isBlock] || [regexp {^(SDFH|ICG)} $master]} continue
    set outputs_dead 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set output [$iterm getNet]
      if {[$output getBTermCount]} {
        set outputs_dead 0
      }
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![dict exists $dead [$load getInst]]} {
          set outputs_dead 0
        }
      }
    }
    if {!$outputs_dead} continue
    dict set dead $inst $master
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $dead
}

# the new cells that lack a place, grew or were moved by a repair go to free sites near where they stand
proc place_new_cells {} {
  global start_cells placed
  set cells {}
  set targets {}
  foreach inst [$::block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    if {[dict exists $placed $inst]} {
      lassign [dict get $placed $inst] y x0 x1
      if {[$inst getLocation] eq [list $x0 $y] && [[$inst getMaster] getWidth] == $x1 - $x0} continue
      release_span $y $x0 $x1
      dict unset placed $inst
    }
    lappend cells $inst
    dict set targets $inst [centre $inst]
  }
  place_cells $cells $targets
}

# a repair of the new cells with every released cell held. Released nets are left free for the setup repair,
# which sizes nothing on a path that holds a net under dont_touch, and held for the hold repair; a released
# net that the repair changes beyond those that the ECO changed stops the stage. The flops that follow a new
# flop in a chain are locked but not held, so that their new scan input can take a hold buffer.
proc repair_round {} {
  global start_cells start_pins stitched_flops edited_cells room_margin
  set new_cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  open_room [concat $new_cells $edited_cells] $room_margin
  set before [net_pins_all]
  set held {}
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {![is_fill $inst] && [lsearch -exact $stitched_flops $inst] < 0} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  unset_case_analysis [get_ports $::scan_enable_port]
  repair_design
  repair_timing -setup -setup_margin $::setup_margin

  # hold buffers go only on the nets that the ECO changed, since padding takes no sizing
  set fixed {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict exists $before $name] \
          && [dict get $start_pins $name] eq [dict get $before $name]} {
      $net setDoNotTouch 1
      lappend fixed $net
    }
  }
  repair_timing -hold -hold_margin $::hold_margin {*}[tool_options eco_hold]
  set_case_analysis 0 [get_ports $::scan_enable_port]

  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $fixed {
    $net setDoNotTouch 0
  }
  set touched {}
  dict for {name pins} [net_pins_all] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [dict get $before $name] \
          && $pins ne [dict get $before $name]} {
      lappend touched $name
    }
  }
  if {[llength $touched]} {
    foreach name [lrange $touched 0 9] {
      puts "released net $name: [dict get $before $name] -> [dict get [net_pins_all] $name]"
    }
    error "eco1: the repair changed [llength $touched] released nets outside the cones, first [lindex $touched 0]"
  }
  place_new_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires off the nets whose pins changed or whose cells moved since the given state; returns their names
proc clear_changed_wires {pins cells} {
  set names {}
  dict for {name now} [net_pins_all] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      dict set names $name 1
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lrange [dict get $cells $name] 0 3] eq \
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  foreach name [dict keys $names] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # a repair also takes the wires off nets that it tried and left as they were
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
          && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

# worst slack through the new nets, setup at the slow corner and hold at the fast one, with the whole design's
proc cone_figures {} {
  set nets [get_nets $::patch_prefix*]
  set figures {}
  foreach corner {slow fast} side {max min} name {setup_slack_cone_slow_ps hold_slack_cone_fast_ps} {
    with_output_to_variable text {
      report_checks -through $nets -path_delay $side -corner $corner -format slack_only -digits 3
    }
    if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
      error "eco1: no $side slack through the new nets at $corner"
    }
    dict set figures $name $value
  }
  dict merge $figures [timing_figures]
}

# the worst paths through the new nets: setup at the slow corner, hold at the fast one
proc report_cone_paths {report} {
  set nets [get_nets $::patch_prefix*]
  report_checks -through $nets -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -through $nets -path_delay min -corner fast -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -through $nets -path_delay max -corner slow -group_path_count 20 -format end >> $report
  report_checks -through $nets -path_delay min -corner fast -group_path_count 20 -format end >> $report
}
