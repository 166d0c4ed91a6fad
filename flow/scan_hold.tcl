# Scan hops padded past their own hold margin. Sign-off's extraction read hold
# up to 7.6 ps below the flow's on the same routed top, at scan inputs
# whose register is clocked through more of a gated tree than the one that
# launches (the hops between stream slices): runs/2026-12-23_hold_margin.rst.
# A scan input's path is a wire or a few buffers from the previous
# register's output, with most of the period to spare at the slow corner,
# so buffers in front of the scan input alone cost no setup. Each end under
# the margin gets a buffer, and another while it stays under.
proc pad_scan_hold {margin cell} {
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin lib_pin_name] ne $::scan_input_pin} continue
      lappend ends [get_full_name $pin]
    }
    if {![llength $ends]} break
    foreach end $ends {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $end] -buffer_name scan_hold -net_name scan_hold
      incr padded
    }
  }
  puts "scan hold: $padded buffers added"
}
