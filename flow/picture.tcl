read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The partition's cells and macros show under its M4 and M6 straps, since
# the rails and lower straps hide the cells. The top's cells and partitions
# show by their M1 shapes, with the grid hidden.
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(PICTURE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
foreach control $::env(PICTURE_HIDDEN) {
  gui::set_display_controls $control visible false
}

# without an area the picture comes out empty
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $unit} }]

# at a resolution, cells less than a pixel high are left out of the picture
save_image -area $area {*}$::env(PICTURE_SIZE) $::env(PICTURE)
