# laypnr's own options on OpenROAD's commands, by step of the flow

proc tool_options {step} {
  switch -- $step {
    clock_tree {
      # the tree builder trades skew for slack unless bounded; a grade's settings may let it spend some of
      # that bound on the paths that gain by it
      set options [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
      if {[info exists ::clock_useful_skew]} {
        lappend options -useful_skew $::clock_useful_skew
      }

      # a grade may give several root cells, from which the builder picks the first buffer behind each clock
      # gate by its load, and balances the tree with the one it keeps
      if {[info exists ::clock_root_choices]} {
        lappend options -root_buf $::clock_root_choices
      }

      # copies of a branch buffer would go to other branches and undo the grouping
      if {[info exists ::clock_branch_pattern]} {
        lappend options -no_gate_clones
      }
      return $options
    }
    eco_hold {
      # an ECO pads only the ends that miss the hold margin
      return {-hold_missed_only}
    }
    default {
      return {}
    }
  }
}
