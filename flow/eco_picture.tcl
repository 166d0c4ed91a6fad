read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The west half of the band, from the read data flops to the output stage,
# with the change's cells highlighted over the cells' M1 and the wires of
# the nets that it routed on M2 to M6 shown alone.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
select -type Inst -name "eco_sat_*" -highlight 0
select -type Inst -name "u_reduce_out.sat_*" -highlight 1
set file [open $::env(REROUTED)]
foreach name [split [string trim [read $file]] "\n"] {
  select -type Net -name $name -highlight 2
}
close $file
save_image -area $::env(PICTURE_AREA) -width 2400 $::env(PICTURE)
