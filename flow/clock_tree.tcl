# Tree, with its wires estimated on the clock layer. Hard blocks' clock
# pins are sinks, and the tree meets a partition's pin early by the
# insertion delay in its view.
proc build_clock_tree {} {
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
  clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers {*}[step_options clock_tree]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  write_db $::stage_dir/tree.odb
}

# early and late clock arrival at a pin, or nothing where it has none
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "no arrival at [get_full_name $pin] ($corner): $early:$late"
    return {}
  }
  list $early $late
}

# earliest and latest arrival at the registers of one clock, or of all
proc register_arrivals {corner {clock ""}} {
  if {$clock eq ""} {
    set pins [all_registers -clock_pins]
  } else {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  }
  set low 1e9
  set high -1e9
  foreach pin $pins {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [clock_arrival $pin $corner]
    if {![llength $arrival]} continue
    lassign $arrival early late
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  list $low $high
}

# The port budgets count from the mean clock arrival at the registers once
# the tree is built, so the constraints are read again.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc repair_on_tree {} {
  puts [format "tree built, before repair: setup wns %.1f ps (slow), hold wns %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  repair_setup_and_hold
  estimate_parasitics -placement
  report_stage cts
  report_corners cts
}

# each corner's latencies, below the level's clock pin report
proc report_latency {file} {
  set report [open $file a]
  foreach corner $::corners {
    with_output_to_variable text [list report_clock_latency -corner $corner -include_internal_latency]
    puts $report $text
  }
  close $report
}
