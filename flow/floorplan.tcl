source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
prepare_timing

set db [ord::get_db]
set block [ord::get_db_block]

# a grade's settings may drop the cells that synthesis leaves without a load (clock gates whose registers
# it removed, and the logic that only they read), until none is left
if {[info exists remove_unloaded_cells] && $remove_unloaded_cells} {
  set removed {}
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {![llength $outputs] || [[$inst getMaster] isBlock]} continue
      set loaded 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            set loaded 1
          }
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] in {OUTPUT INOUT}} {
            set loaded 1
          }
        }
      }
      if {!$loaded} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  file mkdir $out/floorplan
  set report [open $out/floorplan/removed_cells.rpt w]
  puts $report [join $removed "\n"]
  close $report
  puts "floorplan: [llength $removed] cells without a load removed"
}

# area of the scan netlist: every flop counts at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
foreach lib [$db getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# the frozen outline: whole rows and sites inside the core margin
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6 || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
  error "floorplan: the die $die_width x $die_height um is not whole rows and sites inside a $core_margin um margin"
}
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

proc place_fixed {inst x y orientation} {
  global core_ury
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # the snap to the M4 tracks can lift a macro over the north edge: step it back by whole pitches
  set box [$inst getBBox]
  set over [expr {[um [$box yMax]] - $core_ury}]
  if {$over > 1e-6} {
    set pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
    set y [expr {[um [$box yMin]] - ceil($over / $pitch) * $pitch}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [um [$box xMin]] $y] -orientation $orientation -exact
  }
  $inst setPlacementStatus FIRM
}

proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }

set pilots [find_macros fakeram7_256x32 *u_pilot*]
set banks [find_macros fakeram7_128x64 *u_cov*]
set taps [find_macros fakeram7_128x64 *u_taps*]
set subs [find_macros fakeram_256x64 *u_sub*]
foreach {group expected} [list pilots 8 banks 8 taps 1 subs 1] {
  if {[llength [set $group]] != $expected} {
    error "floorplan: found [llength [set $group]] $group macros, expected $expected"
  }
}
set taps [lindex $taps 0]
set subs [lindex $subs 0]

# pilot buffers: four mirrored pairs along the south edge, pins facing into a channel that opens north;
# the row starts clear of the corner, where the clk_core trunk enters
set x [expr {$core_llx + $clock_trunk_space}]
foreach {west east} $pilots {
  set width [width_of $west]
  place_fixed $west $x $core_lly MY
  place_fixed $east [expr {$x + $width + $pilot_channel}] $core_lly R0
  set x [expr {$x + 2 * $width + $pilot_channel + 2 * $macro_halo}]
}
set pilot_end [expr {$x - 2 * $macro_halo}]
set pilot_top [expr {$core_lly + [height_of [lindex $pilots 0]]}]

# covariance banks: four mirrored pairs along the north edge, channels opening south, centred
set width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set row_width [expr {4 * (2 * $width + $cov_channel) + 6 * $macro_halo}]
if {$row_width > $core_width} {
  error "floorplan: the covariance row needs $row_width um, the core is $core_width um wide"
}
set x [expr {$core_llx + ($core_width - $row_width) / 2}]
set y [expr {$core_ury - $bank_height}]
foreach {west east} $banks {
  place_fixed $west $x $y R180
  place_fixed $east [expr {$x + $width + $cov_channel}] $y MX
  set x [expr {$x + 2 * $width + $cov_channel + 2 * $macro_halo}]
}
set bank_bottom $y

# taps and substitution banks stacked on the east edge, pins facing west; the weight pins go
# between the stack and the covariance row
set weight_ports [ports_matching wgt_*]
set weight_span [expr {[llength $weight_ports] * $weight_pin_pitch + 4 * $macro_halo}]
set stack_height [expr {[height_of $subs] + 2 * $macro_halo + [height_of $taps]}]
set stack_top [expr {min($core_lly + ($core_height + $stack_height) / 2, $bank_bottom - 2 * $macro_halo - $weight_span)}]
set stack_bottom [expr {$stack_top - $stack_height}]
if {$stack_bottom < $pilot_top + 2 * $macro_halo} {
  error "floorplan: the east stack does not fit between the pilot row and the weight pins"
}
place_fixed $subs [expr {$core_urx - [width_of $subs]}] [expr {$stack_top - [height_of $subs]}] R0
place_fixed $taps [expr {$core_urx - [width_of $taps]}] $stack_bottom R0

if {$pilot_end + 2 * $macro_halo > $core_urx - [width_of $subs]} {
  error "floorplan: the pilot row runs into the east stack"
}
# rows, end caps and taps, with the halo kept free around every macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# clk_core at the south-west corner, where the modem's clock spine ends, rst_core_n beside it
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list [expr {$core_llx + $clock_pin_offset}] 0] \
  -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_vertical \
  -location [list [expr {$core_llx + $core_reset_pin_offset}] 0] -force_to_die_boundary

# each interface in one group, its buses in bit order, so that the pin order reads the same as the port list;
# west and east run south to north, south runs west to east
proc in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [ports_matching $pattern]]
  }
  return $names
}

# samples on the west edge just north of the pilot row
set low [expr {$pilot_top + $macro_halo}]
set sample_ports [in_order {smp_valid smp_preamble smp_data*}]
set_io_pin_constraint -pin_names $sample_ports -region left:$low-[expr {$low + $sample_pin_span}]
set_io_pin_constraint -pin_names $sample_ports -group -order

# weights on the east edge above the stack
set low [expr {$stack_top + $macro_halo}]
set weight_ports [in_order {wgt_ready wgt_valid wgt_last wgt_data*}]
set_io_pin_constraint -pin_names $weight_ports -region right:$low-[expr {$bank_bottom - $macro_halo}]
set_io_pin_constraint -pin_names $weight_ports -group -order

# register port with its clock and reset, then scan, on the east half of the south edge
set low [expr {max($pilot_end + 2 * $macro_halo, ($core_urx + $core_margin) / 2)}]
set high [expr {$core_urx - [width_of $subs] / 2}]
set register_ports [in_order {clk_reg rst_reg_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
set scan_ports [in_order {scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names [concat $register_ports $scan_ports] -region bottom:$low-$high
set_io_pin_constraint -pin_names $register_ports -group -order
set_io_pin_constraint -pin_names $scan_ports -group -order

# a grade takes every pin from the table of release 1.0, so that each keeps that release's layer and
# rectangle whatever its own netlist would draw
if {[info exists pin_reference]} {
  set table [open $pin_reference]
  set placed 0
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  close $table
  if {$placed != [llength [ports_matching *]]} {
    error "floorplan: $pin_reference places $placed pins, the netlist has [llength [ports_matching *]]"
  }
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

file mkdir $out/floorplan
set report [open $out/floorplan/floorplan.rpt w]
puts $report [format "cell area (scan netlist)  %.1f um2" $cell_area]
puts $report [format "macro area                %.1f um2" $macro_area]
puts $report [format "core                      %.3f x %.3f um (%d rows of %d sites)" $core_width $core_height $rows $sites]
puts $report [format "utilization               %.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect                    %.3f die, %.3f core" \
  [expr {($core_width + 2 * $core_margin) / ($core_height + 2 * $core_margin)}] [expr {$core_width / $core_height}]]
close $report

save_checkpoint floorplan
