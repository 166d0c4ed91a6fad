set corners {slow fast}
set clock_tree_built 1
source flow/common.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# global route, which stops on overflow; its congestion report is kept for a look
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$top_layer $route_adjustment
if {[catch {global_route -congestion_report_file $stage_dir/congestion.rpt -verbose} message]} {
  error "route: global route overflows ($message), see $stage_dir/congestion.rpt"
}

# timing on the global routes, with the budgets taken again from this tree
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

puts [format "global route: setup wns %.1f ps (slow), hold wns %.1f ps (fast), before repair" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# repair on the global routes, and route again what it touched
global_route -start_incremental
repair_design
repair_setup_and_hold
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route
report_corners global_route
write_db $stage_dir/global_route.odb

set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
if {$setup < -$route_slack_limit || $hold < -$route_slack_limit} {
  error [format "route: timing after repair on the global routes is %.1f / %.1f ps, beyond %.1f ps" $setup $hold $route_slack_limit]
}

# antennas by the technology LEF's rules, of which ASAP7's has none
check_antennas -report_file $stage_dir/antenna.rpt

detailed_route -output_drc $stage_dir/route_drc.rpt
check_antennas -report_file $stage_dir/antenna_routed.rpt
set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
  set file [open $stage_dir/route_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}
puts "detailed route: $markers markers"

# the database and DEF go ahead of extraction, which drops the router's patches
write_stage route

extract_wires route
report_stage route
report_corners route "router markers $markers"
