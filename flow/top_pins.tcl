# Each group's ports stand in the given order at a fixed number of tracks
# apart: the south groups west to east on vertical tracks, the west ones
# south to north on horizontal tracks. A group is centred under its column,
# at the die's middle or against its neighbour there, and is pushed aside
# where it would run into the group next to it.
set block [ord::get_db_block]

proc group_ports {items} {
  set ports {}
  foreach item $items {
    switch [llength $item] {
      1 { lappend ports $item }
      3 {
        lassign $item bus low high
        for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$bus\[$bit\]" }
      }
      4 {
        lassign $item first second low high
        for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$first\[$bit\]" "$second\[$bit\]" }
      }
    }
  }
  return $ports
}

proc track_pitch {layer} {
  set layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list [microns $origin] [microns $step]
}

# south edge: centres of the columns and of the die
set column_center {}
foreach {index inst} [partitions] {
  if {$index % 2} continue
  set box [$inst getBBox]
  lappend column_center [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set die_box [$block getDieArea]
set middle [microns [expr {([$die_box xMin] + [$die_box xMax]) / 2}]]

# spans: {start length ports pitch anchor}
lassign [track_pitch $south_layer] track_origin track_step
set spans {}
foreach group $south_groups {
  set ports [group_ports [lassign $group anchor tracks]]
  set pitch [expr {$tracks * $track_step}]
  set length [expr {([llength $ports] - 1) * $pitch}]
  if {[regexp {^column_([0-9])$} $anchor -> column]} {
    set start [expr {[lindex $column_center $column] - $length / 2}]
  } elseif {$anchor eq "middle"} {
    set start [expr {$middle - $length / 2}]
  } else {
    set start {}
  }
  lappend spans [list $start $length $ports $pitch $anchor]
}

# neighbours of the middle group close up to it, with a gap of 1 um
set gap 1.0
set middle_index [lsearch -index 4 $spans middle]
lassign [lindex $spans $middle_index] middle_start middle_length
for {set index 0} {$index < [llength $spans]} {incr index} {
  lassign [lindex $spans $index] start length ports pitch anchor
  if {$anchor eq "before_middle"} { set start [expr {$middle_start - $gap - $length}] }
  if {$anchor eq "after_middle"} { set start [expr {$middle_start + $middle_length + $gap}] }
  lset spans $index 0 $start
}

# push groups west of the middle westwards and those east of it eastwards
for {set index [expr {$middle_index - 1}]} {$index >= 0} {incr index -1} {
  set limit [expr {[lindex $spans $index+1 0] - $gap - [lindex $spans $index 1]}]
  lset spans $index 0 [expr {min([lindex $spans $index 0], $limit)}]
}
for {set index [expr {$middle_index + 1}]} {$index < [llength $spans]} {incr index} {
  set limit [expr {[lindex $spans $index-1 0] + [lindex $spans $index-1 1] + $gap}]
  lset spans $index 0 [expr {max([lindex $spans $index 0], $limit)}]
}

set placed {}
foreach span $spans {
  lassign $span start length ports pitch
  set x [expr {$track_origin + ceil(($start - $track_origin) / $track_step) * $track_step}]
  if {$x < [microns [$die_box xMin]] + 1.0 || $x + $length > [microns [$die_box xMax]] - 1.0} {
    error "pins: the south group of [lindex $ports 0] does not fit on the edge"
  }
  foreach port $ports {
    place_pin -pin_name $port -layer $south_layer -location [list $x [microns [$die_box yMin]]] -force_to_die_boundary
    lappend placed $port
    set x [expr {$x + $pitch}]
  }
}

# west edge: the band group centred on the band, the next one above it
set band_top [microns [[[dict get [partitions] 0] getBBox] yMin]]
lassign [track_pitch $west_layer] track_origin track_step
set y 0.0
foreach group $west_groups {
  set ports [group_ports [lassign $group anchor tracks]]
  set pitch [expr {$tracks * $track_step}]
  set length [expr {([llength $ports] - 1) * $pitch}]
  if {$anchor eq "band"} {
    set start [expr {([microns [$die_box yMin]] + $band_top - $length) / 2}]
  } else {
    set start [expr {max($y, $band_top)}]
  }
  set y [expr {$track_origin + ceil(($start - $track_origin) / $track_step) * $track_step}]
  if {$y < [microns [$die_box yMin]] + 1.0 || $y + $length > [microns [$die_box yMax]] - 1.0} {
    error "pins: the west group of [lindex $ports 0] does not fit on the edge"
  }
  foreach port $ports {
    place_pin -pin_name $port -layer $west_layer -location [list [microns [$die_box xMin]] $y] -force_to_die_boundary
    lappend placed $port
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + 1.0}]
}

# every port exactly once
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set missing {}
foreach port $ports {
  if {$port ni $placed && $port ni {VDD VSS}} { lappend missing $port }
}
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "pins: [llength $missing] ports have no place ([lrange $missing 0 4]), or one was placed twice"
}
puts "pins: [llength $placed] ports placed"
