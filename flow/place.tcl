source flow/common.tcl

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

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
