source [file join [file dirname [info script]] common.tcl]

# the spares go into the free sites of the routed layout, before fill, and only their nets and the nets that
# they join are routed again, so that the design's cells and the rest of its wiring stay as they are
set ::clock_tree_built 1
load_checkpoint route

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock [[$block findBTerm clk_core] getNet]

set group_cells {}
foreach entry $spare_group {
  lassign $entry master_name role
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  lappend group_cells [list $master $role]
}

# rows by their lower edge, and the spans that placed cells take in them
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set taken [dict create]
set sorted [dict create]
proc take {x0 x1 y0 y1} {
  global taken sorted core row_height
  set first [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
  for {set y $first} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0} {
      dict lappend taken $y [list $x0 $x1]
      dict unset sorted $y
    }
  }
}
proc spans_of {y} {
  global taken sorted
  if {![dict exists $sorted $y]} {
    dict set sorted $y [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  }
  dict get $sorted $y
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  take [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}

# the free place for a cell of this width nearest to a point, on the site grid of a row within the search
# distance: the left edge of each gap, or the place in the gap nearest to the point
proc free_site {width x y} {
  global segments row_height site_width dbu spare_search
  set reach [expr {int($spare_search * $dbu)}]
  set best ""
  set best_distance inf
  dict for {row_y row_list} $segments {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach || $dy >= $best_distance} continue
    set spans [spans_of $row_y]
    foreach segment $row_list {
      lassign $segment low high orient
      set cursor $low
      foreach span [concat $spans [list [list $high $high]]] {
        lassign $span span_low span_high
        if {$span_high <= $cursor} continue
        set gap_high [expr {min($span_low, $high)}]
        if {$gap_high - $cursor >= $width} {
          set want [expr {max($cursor, min($gap_high - $width, $x - $width / 2))}]
          set site_x [expr {$low + (($want - $low + $site_width - 1) / $site_width) * $site_width}]
          if {$site_x + $width > $gap_high} {
            set site_x [expr {$low + (($want - $low) / $site_width) * $site_width}]
          }
          if {$site_x >= $cursor && $site_x + $width <= $gap_high} {
            set distance [expr {abs($site_x + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
              set best [list $site_x $row_y $orient]
              set best_distance $distance
            }
          }
        }
        set cursor [expr {max($cursor, $span_high)}]
        if {$cursor >= $high} break
      }
    }
  }
  return $best
}

# a group at a point: each of its cells at the free site nearest to the point, the widest first; the places
# are kept in order of the group list
proc place_group {x y} {
  global group_cells row_height
  set widths {}
  set index 0
  foreach cell $group_cells {
    lappend widths [list $index [[lindex $cell 0] getWidth]]
    incr index
  }
  set found {}
  foreach entry [lsort -integer -decreasing -index 1 $widths] {
    lassign $entry index width
    set place [free_site $width $x $y]
    if {$place eq ""} {
      return ""
    }
    lassign $place site_x row_y
    take $site_x [expr {$site_x + $width}] $row_y [expr {$row_y + $row_height}]
    dict set found $index $place
  }
  lmap index [lsort -integer [dict keys $found]] { dict get $found $index }
}

# checkerboard over the core from its lower left corner: lattice rows one spacing apart, points two spacings
# apart in a row, every other row shifted by one spacing
set spacing [expr {int(round($spare_spacing * $dbu))}]
set groups {}
set dropped 0
for {set j 0} {[$core yMin] + $j * $spacing <= [$core yMax]} {incr j} {
  set y [expr {[$core yMin] + $j * $spacing}]
  for {set i [expr {$j % 2}]} {[$core xMin] + $i * $spacing <= [$core xMax]} {incr i 2} {
    set places [place_group [expr {[$core xMin] + $i * $spacing}] $y]
    if {$places eq ""} {
      incr dropped
      continue
    }
    lappend groups $places
  }
}

# sites that the lattice leaves too far from a whole group, beside macros and at the core's edges, get a
# group of their own at the farthest first; a group reaches a site at the corners of the box of its cells'
# centres
set limit [expr {int(($spare_distance - 0.5) * $dbu)}]
proc group_box {places} {
  global group_cells row_height
  set xs {}
  set ys {}
  foreach place $places cell $group_cells {
    lassign $place x y
    lappend xs [expr {$x + [[lindex $cell 0] getWidth] / 2}]
    lappend ys [expr {$y + $row_height / 2}]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc reach {x y box} {
  lassign $box x0 y0 x1 y1
  expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}
}
set samples {}
dict for {y row_list} $segments {
  if {(($y - [$core yMin]) / $row_height) % 4} continue
  foreach segment $row_list {
    lassign $segment low high
    for {set x [expr {$low + $dbu / 2}]} {$x < $high} {incr x $dbu} {
      lappend samples $x [expr {$y + $row_height / 2}]
    }
  }
}
set boxes [lmap places $groups { group_box $places }]
set nearest {}
foreach {x y} $samples {
  set best inf
  foreach box $boxes {
    set best [expr {min($best, [reach $x $y $box])}]
  }
  lappend nearest $best
}
set added 0
while 1 {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $limit} break
  set x [lindex $samples [expr {2 * $worst_index}]]
  set y [lindex $samples [expr {2 * $worst_index + 1}]]
  set places [place_group $x $y]
  if {$places eq ""} {
    error "spare: no free sites for a group near ([um $x], [um $y])"
  }
  lappend groups $places
  set box [group_box $places]
  set updated {}
  foreach {sample_x sample_y} $samples distance $nearest {
    lappend updated [expr {min($distance, [reach $sample_x $sample_y $box])}]
  }
  set nearest $updated
  if {[incr added] > 100} {
    error "spare: more than 100 groups added to reach every site"
  }
}

# flops of the core by place, for the spare flops' clock, scan enable and place in a chain: the leaf nets of
# the clk_core tree that no clock gate drives and that clock registers, and the chained flops of clk_core,
# on such a leaf or behind a clock gate of the core
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core [$net getName]]} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]] && $registers} {
    lappend leaves [concat [centre $driver] [list $net]]
  }
}
if {![llength $leaves]} {
  error "spare: no leaf net of clk_core without a clock gate"
}

# a spare flop joins the ungated leaf net of clk_core whose buffer is nearest to it, among the leaves of
# registers and those of clock gates, so that its wire from the buffer is short and its edge sharp; the
# leaves of registers alone are too few (their nearest buffer lay up to 77 um from a spare, with edges of
# 130 ps at the slow corner), and the leaf of the nearest clock pin can span the die
set leaf_sinks {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_sinks [concat [centre [$iterm getInst]] [list $net]]
    }
  }
}

# the clock port that reaches a net through the tree's buffers, inverters and clock gates
set roots [dict create]
proc clock_root {net} {
  global roots
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  dict set roots $net $root
  return $root
}
set chained {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [clock_root $net] eq "clk_core"} {
    lappend chained [concat [centre $inst] [list $inst]]
  }
}
proc nearest {items x y} {
  set best ""
  set best_distance inf
  foreach item $items {
    lassign $item item_x item_y value
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$distance < $best_distance} {
      set best $value
      set best_distance $distance
    }
  }
  return $best
}

# a spare flop after the nearest chained flop of clk_core: it takes that flop's output, and the next flop
# of the chain, or the chain's output buffer, takes the spare's
proc chain_in {spare name} {
  lassign [centre $spare] x y
  set ranked {}
  foreach item $::chained {
    lassign $item item_x item_y inst
    lappend ranked [list [expr {abs($item_x - $x) + abs($item_y - $y)}] $inst]
  }
  set next ""
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 49] {
    set flop [lindex $entry 1]
    set net [[$flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "A" && [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
        set next $iterm
      }
    }
    if {$next ne ""} break
  }
  if {$next eq ""} {
    error "spare: none of the 50 chained flops nearest to [$spare getName] drives its next stage directly"
  }
  set link [odb::dbNet_create $::block $name]
  $next disconnect
  $next connect $link
  [$spare findITerm QN] connect $link
  [$spare findITerm SI] connect $net
  set enable [[$flop findITerm SE] getNet]
  [$spare findITerm SE] connect $enable
  lappend ::touched $net $enable
}

# the groups: fixed cells, inputs on the group's own tie cells, the flop on the nearest of those leaf nets
# and in the chain of the nearest chained flop; combinational spares are kept from repair and sizing
global_route -start_incremental
set touched {}
set group 0
foreach places $groups {
  set low [odb::dbNet_create $block "spare_${group}_low"]
  set high [odb::dbNet_create $block "spare_${group}_high"]
  set index 0
  foreach place $places cell $group_cells {
    lassign $place x y orient
    lassign $cell master role
    if {$role eq "flop" && $group % $spare_flop_every} {
      incr index
      continue
    }
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master "spare_${group}_${index}_$kind"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tie"} {
        if {[$iterm isOutputSignal]} {
          $iterm connect [expr {[string match TIEHI* [$master getName]] ? $high : $low}]
        }
      } elseif {$role eq "flop"} {
        switch -- $pin {
          CLK {
            lassign [centre $inst] flop_x flop_y
            set leaf [nearest $leaf_sinks $flop_x $flop_y]
            $iterm connect $leaf
            lappend touched $leaf
          }
          D { $iterm connect $low }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$role eq "high" ? $high : $low}]
      }
    }
    if {$role eq "flop"} {
      chain_in $inst "spare_${group}_chain"
    } else {
      $inst setDoNotTouch 1
    }
    incr index
  }
  incr group
}
global_connect
check_placement -verbose

# the nets that gained pins lose their wires and are routed again with the spares' own nets; nothing else is
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -end_incremental -congestion_report_file $out/spare/congestion.rpt
detailed_route -output_drc $out/spare/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1
set violations [count_markers $out/spare/drc.rpt]

# what was placed
file mkdir $out/spare
set report [open $out/spare/spare.rpt w]
puts $report "spare groups       $group"
puts $report "lattice points without free sites within $spare_search um  $dropped"
puts $report "groups added where the lattice left sites over $spare_distance um away  $added"
puts $report "cells in a group   [llength $spare_group], the flop in every $spare_flop_every groups"
puts $report "nets rerouted      [llength [lsort -unique $touched]] of the design, and the spares' own"
puts $report "router violations  $violations"
close $report
if {$violations} {
  error "spare: the router left $violations violations"
}

save_checkpoint spare
