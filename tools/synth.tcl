set design $::env(DESIGN)
set out $::env(STAGE_DIR)

set_thread_count $::env(THREADS)

# libraries: the first gives ps and fF, the SRAMs come last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SLOW_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(WIRE_RC)

# registers as written, each storing its own value, for the equivalence
# and reset checks that pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design {*}$::env(RTL)
link_design

# the clock gates of the RTL stay as instantiated
set gates [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATES)" *]
puts "clock gates in the RTL: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v

# cells by threshold flavor
set flavors {}
set total 0
foreach cell [get_cells *] {
  if {[regexp $::env(VT_OF_CELL) [get_property $cell ref_name] -> flavor]} {
    dict incr flavors $flavor
    incr total
  }
}
set report [open $out/flavors.txt w]
dict for {flavor count} $flavors {
  puts $report [format "%-4s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
