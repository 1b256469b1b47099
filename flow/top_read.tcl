set corner $::env(CORNER)
set block_name $::env(TOP)
set package $::env(HANDOFF_OUT)
set platform $::env(PLATFORM_DIR)
set report [open $package/top_read_$corner.rpt w]
set failed 0

proc result {ok name detail} {
  global report failed
  puts $report "[expr {$ok ? {PASS} : {FAIL}}]  $name: $detail"
  if {!$ok} {
    incr failed
  }
}

# the kit's technology, the block's abstract and one corner's model, and nothing else of the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $package/$block_name.lef
read_liberty $package/${block_name}_$corner.lib
set master [[ord::get_db] findMaster $block_name]

# a top of the block alone, every signal pin brought out to a top port of its name
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set base $name
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> base bit
  dict set directions $base [string tolower [$mterm getIoType]]
  if {![dict exists $widths $base] || [dict get $widths $base] < $bit} {
    dict set widths $base $bit
  }
}
set top_name ${block_name}_top
set ports [lsort [dict keys $widths]]
set verilog [open $package/steps/top_$corner.v w]
puts $verilog "module $top_name ([join $ports {, }]);"
foreach port $ports {
  set msb [dict get $widths $port]
  puts $verilog "  [dict get $directions $port] [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$port;"
}
puts $verilog "  $block_name u_block ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $package/steps/top_$corner.v
link_design $top_name

# the block on a die of its own with a margin that is a whole number of every track pitch, so that the
# block's tracks and the top's coincide
set block [ord::get_db_block]
set units [$block getDefUnits]
set margin [expr {round(8.64 * $units)}]
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
source $platform/openRoad/make_tracks.tcl
set instance [$block findInst u_block]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM

# every signal pin of the block on a track of its layer and on the block's edge
set edges [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set checked 0
set off_track {}
set off_edge {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set x0 [expr {[$box xMin] + $margin}]
      set y0 [expr {[$box yMin] + $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set centre [expr {($y0 + $y1) / 2}]
      } else {
        set tracks [$grid getGridX]
        set centre [expr {($x0 + $x1) / 2}]
      }
      if {$centre ni $tracks} {
        lappend off_track [$mterm getName]
      }
      if {$x0 != [lindex $edges 0] && $y0 != [lindex $edges 1] && $x1 != [lindex $edges 2] && $y1 != [lindex $edges 3]} {
        lappend off_edge [$mterm getName]
      }
      incr checked
    }
  }
}
result [expr {$checked > 0 && ![llength $off_track]}] "pins on tracks" \
  "$checked pin shapes, [llength $off_track] off the tracks of their layer [lrange $off_track 0 2]"
result [expr {$checked > 0 && ![llength $off_edge]}] "pins on the block edge" \
  "$checked pin shapes, [llength $off_edge] inside the edge [lrange $off_edge 0 2]"

# access points of the router on every pin
set access_ok [expr {![catch {with_output_to_variable access_log { pin_access }} message]}]
puts [expr {$access_ok ? $access_log : $message}]
set counts [regexp -all -inline -line {^.*(?:access point|pins? without).*$} [expr {$access_ok ? $access_log : $message}]]
result $access_ok "pin access" "[join $counts {; }][expr {$access_ok ? {} : " ($message)"}]"

# the top's constraints: the block's clocks at the top ports, and the budgets of the specification as
# delays on ports of the top's own registers, which its tree clocks with the block's reference register
# The block's clocks are propagated, so that the model's arcs count from its clock pins with its own
# insertion delay in them. With ideal clocks the timer would take the model's clock tree path off them.
set arrivals {}
set clocks [open $package/${block_name}_${corner}_clocks.txt]
foreach line [lrange [split [read $clocks] "\n"] 1 end] {
  if {[llength $line] == 5} {
    dict set arrivals [lindex $line 0] [lrange $line 2 3]
  }
}
close $clocks
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
create_clock -name top_core -period 833
create_clock -name top_reg -period 4000
set_propagated_clock [get_clocks {clk_core clk_reg}]
foreach {virtual clock} {top_core clk_core top_reg clk_reg} {
  lassign [dict get $arrivals $clock] early late
  set_clock_latency -min $early [get_clocks $virtual]
  set_clock_latency -max $late [get_clocks $virtual]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group {clk_core top_core} -group {clk_reg top_reg}
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata[*]}]

set_input_delay -clock top_core -max 375 [get_ports smp_*]
set_input_delay -clock top_core -min 0 [get_ports smp_*]
set_input_delay -clock top_core -max 330 [get_ports wgt_ready]
set_input_delay -clock top_core -min 0 [get_ports wgt_ready]
set_output_delay -clock top_core -max 330 [get_ports {wgt_valid wgt_data[*] wgt_last}]
set_output_delay -clock top_core -min 0 [get_ports {wgt_valid wgt_data[*] wgt_last}]

set_input_delay -clock top_reg -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -clock top_reg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay -clock top_reg -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock top_reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# worst slack of each interface, both ways
set interfaces {
  samples {-from smp_*}
  {weight ready} {-from wgt_ready}
  weights {-to {wgt_valid wgt_data[*] wgt_last}}
  {register requests} {-from {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  {register replies} {-to {reg_ack reg_rdata[*]}}
}
foreach {interface selection} $interfaces {
  lassign $selection side ports
  foreach check {max min} {
    set paths [find_timing_paths $side [get_ports $ports] -path_delay $check -group_path_count 1 -sort_by_slack]
    set name "$interface [expr {$check eq {max} ? {setup} : {hold}}]"
    if {![llength $paths]} {
      result 0 $name "no timed path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set point [get_full_name [get_property $path [expr {$side eq {-from} ? {startpoint} : {endpoint}}]]]
    result [expr {$slack >= 0}] $name "worst slack [format %.1f $slack] ps at $point"
  }
}
with_output_to_variable paths { report_checks -path_delay min_max -group_path_count 1 -digits 1 }
puts $report "\nworst paths\n$paths"

puts $report "run: a top of the block alone from the package's LEF, the $corner Liberty and the kit's technology\
  LEF; the router's pin access; pins against the tracks and the block edge; port timing against the budgets, with\
  the top's registers clocked at the early and late arrival of the block's reference register\
  ([join [dict get $arrivals clk_core] { to }] ps clk_core, [join [dict get $arrivals clk_reg] { to }] ps clk_reg)"
puts $report "not run: routing to the pins, wires between the top's registers and the block, the resets and scan\
  ports (asynchronous or tester inputs without a budget), the shift mode, and the block's inner paths, which its own\
  sign-off times"
puts $report "[expr {$failed ? {FAILED} : {PASSED}}]: $failed checks missed"
close $report
if {$failed} {
  error "top read: $failed checks missed at the $corner corner, see $package/top_read_$corner.rpt"
}
