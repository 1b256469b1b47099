source [file join [file dirname [info script]] common.tcl]

load_checkpoint global_place

set db [ord::get_db]
set block [ord::get_db_block]

# what drives the net of an input pin: an input port or an output pin
proc upstream {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list pin $other]
    }
  }
  return ""
}

# the clock port that reaches a clock pin through buffers and clock gates
proc clock_root {iterm} {
  while 1 {
    lassign [upstream $iterm] kind found
    if {$kind ne "pin"} {
      return $found
    }
    set inst [$found getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# a flop that may be the first stage of a synchronizer: its data cone, a few gates deep, starts at a flop
# of the other clock or at an asynchronous input
proc takes_crossing {inst domain} {
  global asynchronous_inputs
  set pending [list [list [$inst findITerm D] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry iterm depth
    lassign [upstream $iterm] kind found
    if {$kind eq "port"} {
      if {$found in $asynchronous_inputs} {
        return 1
      }
      continue
    }
    if {$kind ne "pin"} continue
    set source [$found getInst]
    set master [$source getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[clock_root [$source findITerm CLK]] ne $domain} {
        return 1
      }
      continue
    }
    if {[$master isBlock] || $depth >= 4} continue
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [list $input [expr {$depth + 1}]]
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order over horizontal bands about one flop pitch high, so that a run of the order stays in one area
proc serpentine {insts} {
  set core [$::block getCoreArea]
  set pitch [expr {sqrt(double([$core dx]) * [$core dy] / max(1, [llength $insts]))}]
  set bands [expr {max(1, int(round([$core dy] / $pitch)))}]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# scan flops by clock domain
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk_core { lappend core_flops $inst }
    clk_reg { lappend reg_flops $inst }
    default { error "scan_stitch: no clock port reaches [$inst getName] (found '$root')" }
  }
}

# chains 0 to 14 cut the clk_core order into runs that differ by one flop at most; chain 15 holds clk_reg
set ordered [serpentine $core_flops]
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [serpentine $reg_flops]

# a chain never ends on what may be the first stage of a synchronizer, whose output would then reach scan_out too
proc avoid_sync_end {flops domain} {
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $flops $last]
    if {![takes_crossing $inst $domain] && ![string match -nocase *sync* [$inst getName]]} {
      break
    }
  }
  if {$last == 0} {
    error "scan_stitch: every flop of a chain in $domain is a synchronizer stage"
  }
  set tail [lindex $flops $last]
  lreplace $flops $last end {*}[lrange $flops $last+1 end] $tail
}

set stitched {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set domain [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
  set flops [avoid_sync_end [lindex $chains $chain] $domain]

  # scan_in to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  [[lindex $flops 0] findITerm SI] connect $net

  # each flop's QN into the next one's SI; SDFH has no true output, so the chain inverts at every stage
  foreach inst [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
    [$next findITerm SI] connect $net
  }

  # the last flop to scan_out, through the buffer that held the port low or a new one
  set last [lindex $flops end]
  set output [$last findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_[$last getId]"]
    $output connect $net
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $net

  # the buffer stands by the last flop and drives the long wire to the pin, which would else load a functional net
  lassign [centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set span 0
  foreach inst [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    lassign [centre $inst] x0 y0
    lassign [centre $next] x1 y1
    incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  lappend stitched [list $chain $domain [llength $flops] [um $span] [[lindex $flops 0] getName] [$last getName]]
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
global_connect

file mkdir $out/scan_stitch
set report [open $out/scan_stitch/chains.rpt w]
foreach entry $stitched {
  puts $report [format "chain %2d  %-8s %6d flops  %8.1f um  first %s  last %s" {*}$entry]
}
close $report

save_checkpoint scan_stitch
