set design $::env(DESIGN)
set corner $::env(CORNER)
set out $::env(ABSTRACT_DIR)

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
source $::env(WIRE_RC)

# The constraints are read again on the extracted tree, for budgets against
# its mean arrival, and the SPEF after them, since a load set later is timed
# wrongly until then.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# one corner in this session, so the view gets that corner's clock to output
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

set report $out/${design}_$corner.timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
