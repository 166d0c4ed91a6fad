source flow/common.tcl

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

# A buffer at every port that switches, the scan ports included, so the
# stitch comes first. Both direction flags are given, so that ports with
# constrained outsides are buffered too.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

# port nets left alone where the level asks for it (keep_port_nets)
if {[info exists keep_port_nets] && $keep_port_nets} {
  set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
}

# scan_en and the other wide nets get their trees here
estimate_parasitics -placement
repair_design
puts [format "placed, before timing repair: wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
write_stage place

# The operating mode alone, as sign-off times it: the same constraints with
# test_mode and scan_en held at 0.
read_sdc constraints/${design}_func.sdc
set summary [open $stage_dir/place.func.rpt w]
puts $summary [format "func setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} >> $stage_dir/place.func.rpt
