set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
source $::env(WIRE_RC)

# The view leaves the port drivers out, as the func views do. The common
# constraints read port_drivers only when it exists, so every read of it is
# counted, and a session whose constraints never read it stops.
set port_drivers 0
set port_driver_reads 0
trace add variable port_drivers read {apply {args {incr ::port_driver_reads}}}

# constraints again on the extracted tree, and the SPEF after them, as in the func views
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {$port_driver_reads == 0} {
  error "$::env(MODE_SDC) never read port_drivers, so the view would carry the port drivers"
}

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib

set report $out/${design}_${mode}_$corner.timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
