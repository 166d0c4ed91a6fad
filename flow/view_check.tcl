set target $::env(TARGET)

set_thread_count $::env(THREADS)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# the final netlist with its extraction, or the view alone in a wrapper
if {$target eq "netlist"} {
  read_db $::env(INPUT_DB)
  source $::env(WIRE_RC)
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(DESIGN)_view
}

# No port drivers, as in the views. Every read of port_drivers is counted,
# so that constraints that never read it stop the session.
set port_drivers 0
set port_driver_reads 0
trace add variable port_drivers read {apply {args {incr ::port_driver_reads}}}

# The constraints are read once, before the clocks are propagated, so that
# every budget counts from the clock port. A view has no register that a
# mean arrival could be taken from.
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$target eq "netlist"} {
  read_spef $::env(SPEF)
}
if {$port_driver_reads == 0} {
  error "$::env(MODE_SDC) never read port_drivers"
}

# each port's worst slack for a rise and a fall, so that one arc off the worst shows too
set slacks [open $::env(SLACKS) w]
puts $slacks [join {port direction setup_rise setup_fall hold_rise hold_fall} "\t"]
foreach port [get_ports *] {
  set line [list [get_full_name $port] [get_property $port direction]]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend line [get_property $port $property]
  }
  puts $slacks [join $line "\t"]
}
close $slacks

report_checks -path_delay max -group_path_count 5 -fields {slew cap} > $::env(SLACKS).rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} >> $::env(SLACKS).rpt
