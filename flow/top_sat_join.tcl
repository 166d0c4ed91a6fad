set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# the release's layout with the changed nets' new wires, as a database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
write_db $stage_dir/routed.odb
