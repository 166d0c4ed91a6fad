set folder $::env(HANDOFF_DIR)
set out [file rootname $::env(FIGURES)]
set design $::env(DESIGN)

set_thread_count $::env(THREADS)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $folder/$design.v
link_design $design

# the hand-off SDC resolves the budgets' reference pins, so it is read once
read_sdc $::env(MODE_SDC)
# a session with the timer's own models set as the comparison asks
if {[info exists ::env(TIMER_MODEL)] && $::env(TIMER_MODEL) ne ""} {
  source $::env(TIMER_MODEL)
}
set_propagated_clock [all_clocks]
read_spef $folder/$design.spef

report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded

set figures [open $::env(FIGURES) w]
puts $figures "setup [format %.4f [worst_slack -max]]"
puts $figures "hold [format %.4f [worst_slack -min]]"
close $figures

source [file join [file dirname [info script]] handoff_endpoints.tcl]
handoff_endpoint_figures $::env(FIGURES) $out.endpoints
