set corners {slow fast}
set clock_tree_built 1
source flow/top_common.tcl

# Two rounds, eco and eco2, each on the routed wires of the one before,
# since routing the repaired nets again moves their slack by a few ps.
set stage [file tail $stage_dir]

# timing on the routed wires, from the previous stage's extraction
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

# Hold buffers that setup can't afford. The earlier stages padded some
# paths for hold before the tree and the routes had settled, so an input
# path can fail setup at the slow corner with tens of ps of hold in hand at
# the fast one. On each end under the margin, buffers of a chain that feeds
# that end alone are taken out while its fast hold keeps the margin. The
# nets on both sides of each are returned, to be routed again.
proc trim_hold_buffers {margin} {
  set touched {}
  set gone [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    set endpoint [get_property $end endpoint]
    set need [expr {$margin - [get_property $end slack]}]
    set fast [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
    if {$fast eq ""} continue
    set spare [expr {[get_property $fast slack] - $margin}]

    # each hold buffer's delay on the fast path
    set fast_delay [dict create]
    set input_arrival 0.0
    foreach point [get_property $fast points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/([AY])$} $pin -> name port]} {
        if {$port eq "A"} {
          set input_arrival [get_property $point arrival]
        } else {
          dict set fast_delay $name [expr {[get_property $point arrival] - $input_arrival}]
        }
      }
    }

    # buffers of the slow path, latest first, while every stage after them drives one load
    set chain {}
    set slow_delay [dict create]
    set single 1
    set output_arrival 0.0
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        if {[regexp {^(hold[0-9]+)/A$} [get_full_name $pin] -> name]} {
          dict set slow_delay $name [expr {$output_arrival - [get_property $point arrival]}]
        }
        continue
      }
      set output_arrival [get_property $point arrival]
      if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] != 1} {
        set single 0
      }
      if {!$single} break
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> name] && [dict exists $fast_delay $name]} {
        lappend chain $name
      }
    }

    foreach name $chain {
      if {$need <= 0} break
      if {[dict exists $gone $name]} continue
      set delay [dict get $fast_delay $name]
      if {$delay > $spare} continue
      # remove_buffers takes out every buffer when its argument matches none
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
      }
      remove_buffers $name
      if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: $name was not taken out"
      }
      dict set gone $name 1
      set spare [expr {$spare - $delay}]
      set need [expr {$need - [dict get $slow_delay $name]}]
    }
  }
  puts "eco: [dict size $gone] hold buffers taken out"
  return [lsort -unique $touched]
}

# A round runs where setup or hold is under 5 ps, and repairs with 12 ps
# in hand. Sign-off's extraction read the port paths about 6 ps slower
# than the flow's, and routing the repaired nets again lost 2 ps more.
set eco_margin 12.0
set eco_trigger 5.0
set touched 0
if {$setup < $eco_trigger || $hold < $eco_trigger} {
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  set trimmed [trim_hold_buffers $eco_margin]
  repair_timing -setup -setup_margin $eco_margin
  repair_timing -hold -hold_margin $eco_margin
  repair_timing -setup -setup_margin $eco_margin
  lappend trimmed {*}[trim_hold_buffers $eco_margin]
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
  foreach name $trimmed {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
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
write_stage $stage

extract_wires $stage
report_stage $stage
report_corners $stage "nets routed again $touched, router markers $markers"
