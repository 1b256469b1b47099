source [file join [file dirname [info script]] common.tcl]

load_checkpoint pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# scan flops in place of the plain ones: same data, clock and output pins, SE on scan_en, SI left for stitching
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
}

# clock gates open in shift: synthesis ties the test enable of the gates that it adds
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      incr gates
    }
  }
}
global_connect

file mkdir $out/scan_swap
set report [open $out/scan_swap/scan_swap.rpt w]
puts $report "flops swapped for scan flops    $swapped"
puts $report "clock gates put on $scan_enable_port  $gates"
close $report

save_checkpoint scan_swap
