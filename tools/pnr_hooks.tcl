# options of laypnr's own, added to the OpenROAD command of a step

proc step_options {step} {
  switch $step {
    clock_tree {
      # laypnr's tree builder spends skew on timing unless a bound is given
      return [list -max_skew $::clock_max_skew]
    }
    default {
      return {}
    }
  }
}
