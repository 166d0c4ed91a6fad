set corners {slow fast}
source flow/common.tcl
source flow/clock_tree.tcl

set block [ord::get_db_block]
build_clock_tree

# Macro clock pins. The SRAMs take the clock ungated, while the registers
# sit behind clock gates, so an SRAM gets a leaf of its own. It must be
# clocked within the registers' arrivals, or the paths into and out of it
# lose the difference.
proc report_clock_pins {file} {
  set report [open $file w]
  set apart 0.0
  foreach corner $::corners {
    lassign [register_arrivals $corner] low high
    puts $report [format "%-5s registers                    %6.1f to %6.1f ps" $corner $low $high]
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set arrival [clock_arrival [get_pins [$inst getName]/clk] $corner]
      if {![llength $arrival]} { error "cts: no clock arrival at [$inst getName] ($corner)" }
      lassign $arrival early late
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

read_constraints_on_tree
repair_on_tree
report_clock_pins $stage_dir/clock_pins.rpt
report_latency $stage_dir/clock_pins.rpt
write_stage cts
