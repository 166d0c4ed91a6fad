set folder $::env(HANDOFF_DIR)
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
set_propagated_clock [all_clocks]
read_spef $folder/$design.spef

report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded

set figures [open $::env(FIGURES) w]
puts $figures "setup [format %.4f [worst_slack -max]]"
puts $figures "hold [format %.4f [worst_slack -min]]"
close $figures
