source [file join [file dirname [info script]] common.tcl]

load_checkpoint floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps pass through the bump sites: VDD's columns at the first site and every pitch, VSS's half a
# pitch over; the grid lays each pitch's VSS strap first, its centre at the offset from the core's edge
set core_llx [um [[[ord::get_db_block] getCoreArea] xMin]]
set m9_pitch [expr {$bump_pitch / $m9_straps_per_bump}]
set vdd_column [lindex $bump_first 0]
set vss_column [expr {$vdd_column + $bump_pitch / 2}]
set m9_offset [expr {fmod($vss_column - $core_llx, $m9_pitch)}]
set m9_spacing [expr {fmod(fmod($vdd_column - $vss_column, $m9_pitch) + $m9_pitch, $m9_pitch) - $m9_width}]

# rails on M1 and M2, sparse straps on M5 to M7, and a mesh on M8 and M9 where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays above M6 break the cut spacing rules (V6, V8), so the cuts get an explicit pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# every SRAM gets its own M5 straps across it, down to its M4 supply pins and up to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_checkpoint pdn
