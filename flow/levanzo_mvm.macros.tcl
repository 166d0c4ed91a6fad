# Partitions in two rows of four. Column c holds partition 2c in the south
# row, over the band, and 2c + 1 in the north row, over the row channel,
# both unrotated so that their pins face south. Origins are rounded up to
# the vertical tracks' common pitch in x and to the row height in y, so
# that the partition pins meet the top's tracks.
proc macro_plan {x0 y0 x1 y1} {
  set x_grid 1.728
  set plan {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^$::partition_pattern\$" [string map {\\ ""} [$inst getName]] -> index]} continue
    lassign [macro_size [$inst getName]] width height
    set column [expr {$index / 2}]
    set x [expr {$x0 + $::west_channel + $column * ($width + $::column_channel)}]
    set x [expr {ceil($x / $x_grid - 1e-9) * $x_grid}]
    set y [expr {ceil(($y0 + $::band_depth) / $::row_height - 1e-9) * $::row_height}]
    if {$index % 2} {
      set y [expr {ceil(($y + $height + $::row_channel) / $::row_height - 1e-9) * $::row_height}]
    }
    lappend plan [list [$inst getName] $x $y R0]
  }
  return $plan
}
