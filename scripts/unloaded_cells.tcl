# cells whose outputs drive nothing: no input pin of another cell and no output port
source [file join [file dirname [info script]] .. flow common.tcl]
read_layouts
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set driving 0
set unloaded {}
foreach inst [$block getInsts] {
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

puts "$driving cells with outputs in $::env(CHECK_DEF), [llength $unloaded] drive nothing"
foreach line [lrange [lsort $unloaded] 0 [expr {[info exists ::env(CHECK_SHOW)] ? $::env(CHECK_SHOW) : 19}]] {
  puts "  $line"
}
if {[llength $unloaded]} {
  puts "UNLOADED CHECK FAIL"
  exit 1
}
puts "UNLOADED CHECK PASS"
