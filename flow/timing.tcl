set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(STAGE_DIR)

set_thread_count $::env(THREADS)
source flow/asap7.tcl
source flow/$::env(DESIGN).cfg.tcl

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
source $::env(WIRE_RC)
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}

# placement estimates, or the stage's extraction
proc parasitics {} {
  if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(PARASITICS)
  }
}

# After the tree the port budgets count from the mean arrival at the
# registers, so the SDC is read again once the tree is timed, and the wires
# after it, since a load set later is timed wrongly until then.
read_sdc $::env(MODE_SDC)
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
  parasitics
  set clock_tree_built 1
  read_sdc $::env(MODE_SDC)
}
parasitics

set name $out/timing_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $name.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $name.rpt
report_clock_skew >> $name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $name.rpt

set summary [open $name.summary w]
puts $summary [format "%-6s %-5s setup wns %8.1f ps  tns %9.1f ps  hold wns %8.1f ps  tns %9.1f ps" \
  $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary
