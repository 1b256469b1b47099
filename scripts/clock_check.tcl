set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# libraries of one corner; the SRAMs have a single view
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(CLOCK_DEF)
set clock_tree_built 1
read_sdc $::env(SDC)

# insertion and skew are taken without the derates for on-chip variation, which timing applies on top
unset_timing_derate

# parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "PARASITICS spef"
} else {
  source $platform/setRC.tcl

  # before routing, clock wires are priced on M5, as the tree stage builds them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS placement"
}

# the arrivals below are read from the timer's paths, which only a report brings up to date
report_wns > /dev/null

set block [ord::get_db_block]

# sinks left out by their instance names (spare flops, whose clock a change sets when it uses them)
set exclude [expr {[info exists ::env(CLOCK_EXCLUDE)] ? $::env(CLOCK_EXCLUDE) : ""}]
set excluded 0

# clock pins under a port: tree cells are walked through, clock gates too
proc clock_network {port} {
  global block
  set sinks {}
  set gates {}
  set tree 0
  set others {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr tree
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $pin
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {$::exclude ne "" && [string match $::exclude [$inst getName]]} {
        incr ::excluded
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend sinks [list register $pin]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sinks [list macro $pin]
      } else {
        lappend others $pin
      }
    }
  }
  list $tree $gates $sinks $others
}

# late arrival of the rising clock at a pin, from the clock edge at its source
proc insertion {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  set start $path
  for {set step 0} {$step < 1000} {incr step} {
    set previous [$start start_path]
    if {$previous eq "NULL" || $previous eq $start} break
    set start $previous
  }
  expr {([$path arrival] - [$start arrival]) * 1e12}
}

foreach clock $::env(CLOCKS) {
  lassign [clock_network $clock] tree gates sinks others
  set registers 0
  set macros 0
  foreach sink $sinks {
    if {[lindex $sink 0] eq "register"} {
      incr registers
    } else {
      incr macros
    }
  }
  puts "NETWORK $clock $tree [llength $gates] $registers $macros [llength $others] [lindex $others 0]"

  set latest -1
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  set register_latest -1
  set register_earliest 1e9
  set unclocked {}
  foreach sink $sinks {
    lassign $sink kind pin
    set delay [insertion $pin]
    if {$delay eq ""} {
      lappend unclocked $pin
      continue
    }
    if {$delay > $latest} {
      set latest $delay
      set latest_pin $pin
    }
    if {$delay < $earliest} {
      set earliest $delay
      set earliest_pin $pin
    }
    if {$kind eq "register"} {
      set register_latest [expr {max($register_latest, $delay)}]
      set register_earliest [expr {min($register_earliest, $delay)}]
    }
  }
  set gate_latest -1
  foreach pin $gates {
    set delay [insertion $pin]
    if {$delay eq ""} {
      lappend unclocked $pin
      continue
    }
    set gate_latest [expr {max($gate_latest, $delay)}]
  }
  puts "UNCLOCKED $clock [llength $unclocked] [lindex $unclocked 0]"
  puts [format "SINKS %s %.1f %.1f %.1f %.1f %.1f %s %s" $clock $earliest $latest $register_earliest $register_latest \
          $gate_latest $earliest_pin $latest_pin]
}
if {$exclude ne ""} {
  puts "EXCLUDED $exclude $excluded"
}
puts "CLOCK CHECK END"
