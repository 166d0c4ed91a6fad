set folder $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set sdc $::env(MODE_SDC)
set out [file rootname $::env(FIGURES)]

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $folder/$design.v
link_design $design

# The budgets name their reference pins, so the SDC is read once, and the
# tree is timed as built, as in the flow after the clock tree.
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $folder/$design.spef

report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded
check_setup -verbose

# unconstrained endpoints, as check_setup lists them
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $error 1 end]
}

# check_setup counts an endpoint as unconstrained when no clock reaches it,
# even where a set_max_delay -from an unclocked port bounds every path to it.
# Such an endpoint is counted apart, and only when each of its paths is a
# max delay path from a port; a plain unconstrained path, a register start
# or a search cut short leaves it unconstrained.
set path_limit 200
set bounded_list [open $out.bounded w]
set unconstrained_list [open $out.unconstrained w]
set bounded 0
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set ends [find_timing_paths -to $pin -path_delay max -unconstrained \
              -group_path_count $path_limit -endpoint_path_count $path_limit]
  set proof {}
  set reason "no path"
  foreach end $ends {
    set start [lindex [[$end path] pins] end]
    if {![$end is_path_delay]} {
      set reason "unconstrained path from [get_full_name $start]"
      set proof {}
      break
    }
    if {![$start is_top_level_port]} {
      set reason "max delay path from [get_full_name $start], not a port"
      set proof {}
      break
    }
    if {![regexp {PathDelay (\S+) -max} [[$end path] tag] match limit]} {
      set reason "no max delay in the tag of the path from [get_full_name $start]"
      set proof {}
      break
    }
    lappend proof "[get_full_name $start] max delay $limit slack [format %.1f [expr {[$end slack] * 1e12}]] ps"
  }
  if {[llength $ends] >= $path_limit} {
    set reason "$path_limit paths or more"
    set proof {}
  }
  if {[llength $proof]} {
    incr bounded
    puts $bounded_list "$name\t[join [lsort -unique $proof] {; }]"
  } else {
    puts $unconstrained_list "$name\t$reason"
  }
}
close $bounded_list
close $unconstrained_list

# A port that lost one side of its budget still leaves its registers
# constrained by their other paths, so ports are counted on their own:
# those without a setup or a hold path, leaving out clocks and constants.
proc untimed {slack} {
  expr {$slack eq "INF" || abs($slack) > 1e20}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# ports that the constraints leave without a hold check on purpose
set hold_false {}
write_sdc $out.applied.sdc
set stream [open $out.applied.sdc]
foreach command [split [string map [list "\\\n" " "] [read $stream]] \n] {
  if {[string match "set_false_path -hold*" $command]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
      lappend hold_false $name
    }
  }
}
close $stream

set untimed_ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  if {[get_full_name $port] in $clock_ports || [sta::pin_sim_logic_value $pin] in {0 1}} continue
  set sides {}
  foreach {side slack} {setup slack_max hold slack_min} {
    if {[untimed [get_property $pin $slack]] && !($side eq "hold" && [get_full_name $port] in $hold_false)} {
      lappend sides $side
    }
  }
  if {[llength $sides]} {
    puts "untimed port [get_full_name $port] $sides"
    incr untimed_ports
  }
}

set figures [open $::env(FIGURES) w]
puts $figures "setup [format %.4f [worst_slack -max]]"
puts $figures "hold [format %.4f [worst_slack -min]]"
puts $figures "unconstrained [expr {[llength $unconstrained] - $bounded}]"
puts $figures "bounded $bounded"
puts $figures "untimed_ports $untimed_ports"
close $figures

source [file join [file dirname [info script]] handoff_endpoints.tcl]
handoff_endpoint_figures $::env(FIGURES) $out.endpoints
