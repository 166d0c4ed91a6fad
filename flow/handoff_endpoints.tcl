# Endpoint figures by which two timers are compared, sourced by both
# hand-off timing sessions after the design is timed.
#
# A slack is the required time less the data's arrival. Timers can differ
# in the required time alone, for the same arrivals: in the reference
# arrival that an output port's budget counts from (the data's side of the
# clock, or the other side less the pessimism of the shared clock path),
# and in the credit for a clock path shared by the launch and the capture.
# So each endpoint is given with the start of its worst path, its data
# arrival, its required time and its capture clock's arrival, and the two
# sessions are compared on each. Where the timers differ in that credit,
# their worst paths to one endpoint may start at different registers, and
# the arrivals are then not compared.
# The endpoints written are every output port and the worst endpoints
# that are not output ports, for setup and for hold.

# A timer may free the path ends of one search at the next, so each end's
# figures are taken as soon as it is found.
proc handoff_end_values {end} {
  set start [[$end path] start_path]
  if {$start eq "NULL" || $start eq ""} {
    error "no start to the path to [get_full_name [$end pin]]"
  }
  set values [list [get_full_name [$start pin]]]
  foreach value [list [$end slack] [$end data_arrival_time] [$end data_required_time] [$end target_clk_delay]] {
    lappend values [format %.4f [expr {$value * 1e12}]]
  }
  return $values
}

proc handoff_endpoint_figures {figures_file endpoints_file {inner_count 500}} {
  set outputs {}
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }
  set figures [open $figures_file a]
  set stream [open $endpoints_file w]
  puts $stream "check\tkind\tendpoint\tstart\tslack\tarrival\trequired\tclock"
  foreach {side check} {max setup min hold} {
    set rows {}
    set inner 0
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $inner_count \
                   -endpoint_path_count 1] {
      set name [get_full_name [$end pin]]
      if {[dict exists $outputs $name]} continue
      lappend rows [list $check inner $name {*}[handoff_end_values $end]]
      if {[incr inner] >= $inner_count} break
    }
    if {!$inner} {
      error "no $check path to an endpoint other than an output port"
    }
    puts $figures "${check}_inner [lindex $rows 0 4]"
    foreach end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 100000 \
                   -endpoint_path_count 1] {
      lappend rows [list $check port [get_full_name [$end pin]] {*}[handoff_end_values $end]]
    }
    foreach row $rows {
      puts $stream [join $row \t]
    }
  }
  close $stream
  close $figures
}
