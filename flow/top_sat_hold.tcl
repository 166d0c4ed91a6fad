set corners {slow fast}
set clock_tree_built 1
source flow/top_common.tcl

# Hold and setup of every new or touched end, on the ECO's own extraction.
# The new scan hops keep 14 ps of hold at the fast corner, since sign-off's
# extraction read such hops up to 7.6 ps below the flow's.
set_propagated_clock [all_clocks]
read_wires $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wires $::env(SPEF)

set hold_floor 14.0
set block [ord::get_db_block]
set file [open $::env(ENDS)]
set ends [split [string trim [read $file]] "\n"]
close $file

set report [open $stage_dir/eco_ends.rpt w]
set low 0
foreach end $ends {
  lassign [split $end] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco ends: no instance $name" }
  set sta_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
  set hold [lindex [find_timing_paths -path_delay min -corner fast -to $sta_pin] 0]
  set setup [lindex [find_timing_paths -path_delay max -corner slow -to $sta_pin] 0]
  if {$hold eq "" || $setup eq ""} { error "eco ends: $name/$pin is not timed" }
  set hold_slack [get_property $hold slack]
  set flag ""
  if {$hold_slack < $hold_floor} {
    set flag "  under $hold_floor ps"
    incr low
  }
  puts $report [format "%-56s %-3s hold %6.1f ps (fast)  setup %6.1f ps (slow)%s" [plain_name $inst] $pin \
    $hold_slack [get_property $setup slack] $flag]
}
puts $report [format "worst: setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report
if {$low} { error "eco ends: $low ends under $hold_floor ps of hold, see $stage_dir/eco_ends.rpt" }
puts "eco ends: [llength $ends] ends, none under $hold_floor ps of hold"
