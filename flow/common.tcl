source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
set sram_masters {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}

proc read_libraries {} {
  global platform sram_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach vt {LVT RVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                        SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# timing and repair settings of every stage
proc prepare_timing {} {
  global platform
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* SDFL* DHL* DLL*}
}

proc load_checkpoint {stage} {
  global out
  read_libraries
  read_db $out/$stage/$stage.odb
  prepare_timing
}

proc save_checkpoint {stage} {
  global out
  file mkdir $out/$stage
  write_db $out/$stage/$stage.odb
  write_def $out/$stage/$stage.def
  write_verilog $out/$stage/$stage.v
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# the scan twin of a flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

# macros of one group, by master and instance pattern
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
