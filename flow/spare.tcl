source [file join [file dirname [info script]] common.tcl]

load_checkpoint global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# the group's two rows, split at its second tie cell, and the width of the wider one
set group_rows {{} {}}
set row 0
set ties 0
foreach entry $spare_group {
  lassign $entry master_name role
  if {$role eq "tie" && [incr ties] == 2} {
    set row 1
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  lset group_rows $row [concat [lindex $group_rows $row] [list [list $master $role]]]
}
set group_width 0
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 0] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# row segments and what is fixed in them (macros, taps), by the rows' lower edge
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set core [$block getCoreArea]
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set first [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    if {$y + $row_height > [$box yMin]} {
      dict lappend fixed $y [list [$box xMin] [$box xMax]]
    }
  }
}

# a place for the group with its lower row at y and its left edge at x: both rows hold the whole width
proc free_place {x y} {
  global segments fixed row_height group_width
  foreach row_y [list $y [expr {$y + $row_height}]] {
    set inside 0
    if {[dict exists $segments $row_y]} {
      foreach segment [dict get $segments $row_y] {
        lassign $segment low high
        if {$x >= $low && $x + $group_width <= $high} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $fixed $row_y]} {
      foreach span [dict get $fixed $row_y] {
        lassign $span low high
        if {$x < $high && $x + $group_width > $low} {
          return 0
        }
      }
    }
  }
  return 1
}

# the free place nearest to a point, on the site and row grid, within the search distance
proc nearest_place {centre_x centre_y} {
  global spare_search dbu site_width row_height group_width core taken
  set reach [expr {int($spare_search * $dbu)}]
  set x0 [expr {[$core xMin] + (($centre_x - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + (($centre_y - $row_height - [$core yMin]) / $row_height) * $row_height}]
  set best ""
  set best_distance [expr {2 * $reach + 1}]
  for {set dy -$reach} {$dy <= $reach} {incr dy $row_height} {
    set y [expr {$y0 + ($dy / $row_height) * $row_height}]
    if {[abs $dy] >= $best_distance} continue
    for {set dx 0} {$dx <= $reach} {incr dx $site_width} {
      if {[abs $dy] + $dx >= $best_distance} break
      foreach x [list [expr {$x0 + $dx}] [expr {$x0 - $dx}]] {
        if {[free_place $x $y] && ![overlaps_taken $x $y]} {
          set best [list $x $y]
          set best_distance [expr {[abs $dy] + $dx}]
          break
        }
      }
    }
  }
  return $best
}
proc abs {value} { expr {$value < 0 ? -$value : $value} }

proc overlaps_taken {x y} {
  global taken group_width row_height
  foreach place $taken {
    lassign $place other_x other_y
    if {abs($other_y - $y) < 2 * $row_height && $x < $other_x + $group_width && $x + $group_width > $other_x} {
      return 1
    }
  }
  return 0
}

# checkerboard over the core from its lower left corner: lattice rows one spacing apart, points two spacings
# apart in a row, every other row shifted by one spacing
set spacing [expr {int(round($spare_spacing * $dbu))}]
set taken {}
set dropped 0
for {set j 0} {[$core yMin] + $j * $spacing <= [$core yMax]} {incr j} {
  set centre_y [expr {[$core yMin] + $j * $spacing}]
  for {set i [expr {$j % 2}]} {[$core xMin] + $i * $spacing <= [$core xMax]} {incr i 2} {
    set centre_x [expr {[$core xMin] + $i * $spacing}]
    set place [nearest_place $centre_x $centre_y]
    if {$place eq ""} {
      incr dropped
      continue
    }
    lappend taken $place
  }
}

# sites that the lattice leaves too far from a whole group, beside macros and at the core's edges, get a
# group of their own at the nearest free place, the farthest first; the farthest cell of a group is taken at
# the corners of the box of its cells' centres
set limit [expr {int(($spare_distance - 0.5) * $dbu)}]
set half_width [expr {$group_width / 2}]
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
proc reach {x y place} {
  global half_width row_height
  lassign $place left bottom
  set centre_x [expr {$left + $half_width}]
  expr {abs($x - $centre_x) + $half_width + max(abs($y - $bottom - $row_height / 4), abs($y - $bottom - 3 * $row_height / 2 + $row_height / 4))}
}
set nearest {}
foreach {x y} $samples {
  set best inf
  foreach place $taken {
    set best [expr {min($best, [reach $x $y $place])}]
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
  set place [nearest_place $x $y]
  if {$place eq ""} {
    error "spare: no free place for a group near ([um $x], [um $y])"
  }
  lappend taken $place
  incr added
  set updated {}
  foreach {sample_x sample_y} $samples distance $nearest {
    lappend updated [expr {min($distance, [reach $sample_x $sample_y $place])}]
  }
  set nearest $updated
  if {$added > 100} {
    error "spare: more than 100 groups added to reach every site"
  }
}

# clock gates of the core that clock registers alone, neither a macro nor a lane's branch, by place
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $clock} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set plain 1
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] isBlock] || [regexp $clock_branch_pattern [[$load getInst] getName]]} {
      set plain 0
    }
  }
  if {$plain} {
    set box [$inst getBBox]
    lappend gates [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $gated]
  }
}
if {![llength $gates]} {
  error "spare: no clock gate of the core clocks registers alone"
}
proc nearest_gate {x y} {
  set best ""
  set best_distance inf
  foreach gate $::gates {
    lassign $gate gate_x gate_y net
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the groups: fixed cells, inputs on the group's own tie cells, flops behind the nearest of those clock gates
# and on scan_en, so that their clock pins switch only where that gate opens; scan stitching gives the flops
# their scan inputs. combinational spares are kept from repair and resizing
set group 0
foreach place $taken {
  lassign $place x0 y0
  set low [odb::dbNet_create $block "spare_${group}_low"]
  set high [odb::dbNet_create $block "spare_${group}_high"]
  set index 0
  foreach cells $group_rows row_y [list $y0 [expr {$y0 + $row_height}]] {
    set orient ""
    foreach segment [dict get $segments $row_y] {
      lassign $segment low_x high_x segment_orient
      if {$x0 >= $low_x && $x0 + $group_width <= $high_x} {
        set orient $segment_orient
      }
    }
    set x $x0
    foreach cell $cells {
      lassign $cell master role
      set kind [string tolower [lindex [split [$master getName] _] 0]]
      set inst [odb::dbInst_create $block $master "spare_${group}_${index}_$kind"]
      $inst setOrient $orient
      $inst setLocation $x $row_y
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
            CLK { $iterm connect [nearest_gate [expr {$x + [$master getWidth] / 2}] $row_y] }
            D { $iterm connect $low }
            SE { $iterm connect $scan_enable }
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {$role eq "high" ? $high : $low}]
        }
      }
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
      incr index
    }
  }
  incr group
}
global_connect

# what was placed
file mkdir $out/spare
set report [open $out/spare/spare.rpt w]
puts $report "spare groups       $group"
puts $report "lattice points without a free place within $spare_search um  $dropped"
puts $report "groups added where the lattice left sites over $spare_distance um away  $added"
puts $report "cells in a group   [llength $spare_group]"
puts $report [format "group width        %.3f um" [um $group_width]]
close $report

save_checkpoint spare
