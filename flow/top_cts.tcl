set corners {slow fast}
source flow/common.tcl
source flow/clock_tree.tcl

set block [ord::get_db_block]
build_clock_tree

# clock arrivals: top registers by clock, and each partition's clock pin
# with the partition's own register latency (partition_latency)
proc report_clock_pins {file} {
  set report [open $file w]
  set window {}
  foreach corner $::corners {
    foreach clock {core_clk axi_clk tck} {
      lassign [register_arrivals $corner $clock] low high
      puts $report [format "%-5s %-8s registers                  %6.1f to %6.1f ps" $corner $clock $low $high]
    }
    lassign [register_arrivals $corner core_clk] low high
    lassign [dict get $::partition_latency $corner] inner_low inner_high
    foreach {index inst} [partitions] {
      lassign [clock_arrival [get_pins [$inst getName]/core_clk] $corner] early late
      puts $report [format "%-5s partition %d clock pin %6.1f to %6.1f ps, its registers %6.1f to %6.1f ps" \
        $corner $index $early $late [expr {$early + $inner_low}] [expr {$late + $inner_high}]]
      set low [expr {min($low, $early + $inner_low)}]
      set high [expr {max($high, $late + $inner_high)}]
    }
    puts $report [format "%-5s core_clk over both levels   %6.1f to %6.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
    dict set window $corner [list $low $high]
  }
  close $report
  return $window
}

# The window is judged without the 5% derates, which alone spread a
# 600 ps latency by 60 ps. The derated arrivals are kept beside it.
proc report_both {name} {
  report_clock_pins $::stage_dir/$name.derated.rpt
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
  }
  set window [report_clock_pins $::stage_dir/$name.rpt]
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  return $window
}

# axi_clk is core_clk divided outside the block with rising edges aligned,
# and its paths to and from the core are timed as synchronous. Its tree is
# far shallower than the core's, so delay buffers at its root bring its
# registers to the core registers' mean arrival.
proc mean_register_arrival {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [clock_arrival $pin $corner]
    if {![llength $arrival]} continue
    lassign $arrival early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  expr {$sum / $count}
}

set pin_box [[$block findBTerm axi_clk] getBBox]
set delay_location [list [expr {[$pin_box xCenter] / 1000.0}] [expr {[$pin_box yMax] / 1000.0 + 2.0}]]
set delay_buffers 0
while {1} {
  set shortfall [expr {[mean_register_arrival core_clk slow] - [mean_register_arrival axi_clk slow]}]
  if {$shortfall < $clock_balance_step || $delay_buffers >= $clock_balance_limit} break
  insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets -of_objects [get_ports axi_clk]] \
    -location $delay_location -buffer_name axi_clk_delay
  incr delay_buffers
  estimate_parasitics -placement
}
foreach corner $corners {
  puts [format "axi_clk: %d delay buffers, mean register arrival %.1f ps against core_clk's %.1f ps (%s)" \
    $delay_buffers [mean_register_arrival axi_clk $corner] [mean_register_arrival core_clk $corner] $corner]
}

set window [report_both clock_pins]
puts [exec cat $stage_dir/clock_pins.rpt]

# Fences only steered the placement. They are dropped here, so that hold
# buffers on the 2,048 stream inputs can stand beside the port registers.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The 2,048 stream inputs each need about 100 ps of hold at the slow
# corner, more buffers than the repair's default share of the cells
# (hold_buffer_percent).
read_constraints_on_tree
repair_on_tree
set window [report_both clock_pins]
report_latency $stage_dir/clock_pins.rpt
write_stage cts

dict for {corner range} $window {
  lassign $range low high
  if {$high - $low > $clock_max_core_skew} {
    error [format "cts: core_clk spreads over %.1f ps at %s across both levels" [expr {$high - $low}] $corner]
  }
}
