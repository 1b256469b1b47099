# cells whose outputs drive nothing: no input pin of another cell and no output port
source [file join [file dirname [info script]] .. flow common.tcl]
read_layouts
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# spare cells, by their names, are left out
set spare_pattern [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
set spares 0

# cells that an ECO kept in place with their outputs cut, named one a line, are left out too, and each must
# be in the layout
set kept [dict create]
if {[info exists ::env(CHECK_KEPT)] && $::env(CHECK_KEPT) ne ""} {
  set file [open $::env(CHECK_KEPT)]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set kept $name 0
    }
  }
  close $file
}

set driving 0
set unloaded {}
foreach inst [$block getInsts] {
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
    incr spares
    continue
  }
  if {[dict exists $kept [$inst getName]]} {
    dict set kept [$inst getName] 1
    continue
  }
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {![llength $outputs]} continue
  incr driving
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
    lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
  }
}

set missing [dict keys [dict filter $kept value 0]]
if {[llength $missing]} {
  puts "[llength $missing] kept cells of $::env(CHECK_KEPT) are not in the layout, first [lindex $missing 0]"
  puts "UNLOADED CHECK FAIL"
  exit 1
}
if {[dict size $kept]} {
  puts "[dict size $kept] cells kept by the ECO left out"
}

if {$spare_pattern ne ""} {
  if {$spares == 0} {
    puts "no cell matches the spare pattern $spare_pattern"
    puts "UNLOADED CHECK FAIL"
    exit 1
  }
  puts "$spares spare cells ($spare_pattern) left out"
}
puts "$driving cells with outputs in $::env(CHECK_DEF), [llength $unloaded] drive nothing"
foreach line [lrange [lsort $unloaded] 0 [expr {[info exists ::env(CHECK_SHOW)] ? $::env(CHECK_SHOW) : 19}]] {
  puts "  $line"
}
if {[llength $unloaded]} {
  puts "UNLOADED CHECK FAIL"
  exit 1
}
puts "UNLOADED CHECK PASS"
