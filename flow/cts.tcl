set corners {slow fast}
source flow/common.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[step_options clock_tree]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock pins. The SRAMs take the clock ungated, while the registers
# sit behind clock gates, so an SRAM gets a leaf of its own. It must be
# clocked within the registers' arrivals, or the paths into and out of it
# lose the difference.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  list $early $late
}

proc register_arrivals {corner} {
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lassign [clock_arrival $pin $corner] early late
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  list $low $high
}

proc report_clock_pins {file} {
  set report [open $file w]
  set apart 0.0
  foreach corner $::corners {
    lassign [register_arrivals $corner] low high
    puts $report [format "%-5s registers                    %6.1f to %6.1f ps" $corner $low $high]
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      lassign [clock_arrival [get_pins [$inst getName]/clk] $corner] early late
      puts $report [format "%-5s %-45s %6.1f to %6.1f ps" $corner [$inst getName] $early $late]
      set apart [expr {max($apart, $low - $early, $late - $high)}]
    }
  }
  puts $report [format "macro clock pins outside the registers' range by up to %.1f ps" $apart]
  close $report
  return $apart
}

set apart [report_clock_pins $stage_dir/clock_pins.rpt]
if {$apart > $clock_max_skew} {
  error [format "cts: a macro's clock lies %.1f ps outside the registers' arrivals" $apart]
}

# The port budgets count from the mean clock arrival at the registers
# once the tree is built, so the constraints are read again now.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts [format "tree built, before repair: setup wns %.1f ps (slow), hold wns %.1f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# hold buffers on the input ports take a few ps from their setup paths
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_corners cts
report_clock_pins $stage_dir/clock_pins.rpt
set report [open $stage_dir/clock_pins.rpt a]
foreach corner $corners {
  with_output_to_variable text [list report_clock_latency -corner $corner]
  puts $report $text
}
close $report
write_stage cts
