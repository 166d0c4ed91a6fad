set corners {slow fast}
set clock_tree_built 1
source flow/top_common.tcl

# timing on the routed wires, from the route stage's extraction
set_propagated_clock [all_clocks]
read_wires $::env(ROUTE_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wires $::env(ROUTE_SPEF)

set block [ord::get_db_block]
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts [format "eco: routed setup wns %.1f ps (slow), hold wns %.1f ps (fast)" $setup $hold]

# cells as they stand, to find what the repair adds, resizes or moves
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# What is left is repaired with 12 ps in hand. Sign-off's extraction read
# the port paths about 6 ps slower than the flow's, and routing the
# repaired nets again lost 2 ps more.
set eco_margin 12.0
set touched 0
if {$setup < 0 || $hold < 0} {
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_margin
  repair_timing -hold -hold_margin $eco_margin
  repair_timing -setup -setup_margin $eco_margin
  detailed_placement
  check_placement -verbose

  # The router keeps a routed net's wires, so every net on a new, resized or
  # moved cell loses them and is routed again.
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set touched [dict size $nets]
  puts "eco: $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/eco_drc.rpt
}

set markers 0
if {[file exists $stage_dir/eco_drc.rpt]} {
  set file [open $stage_dir/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}

# the database and DEF go ahead of extraction, which drops the router's patches
write_stage eco

extract_wires eco
report_stage eco
report_corners eco "nets routed again $touched, router markers $markers"
