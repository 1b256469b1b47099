# laypnr's own options on OpenROAD's commands, by step of the flow

proc tool_options {step} {
  switch -- $step {
    clock_tree {
      # the tree builder trades skew for slack unless bounded
      return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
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
