source flow/common.tcl

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

# a buffer at every port that switches, the scan ports included, so the
# stitch comes first
buffer_ports -buffer_cell $port_buffer

# Repair would hang critical loads straight on a port again, next to its
# buffer, so the nets between the ports and their buffers are left alone.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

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
