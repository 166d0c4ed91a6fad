set block [ord::get_db_block]
lassign [lmap value [[$block getDieArea] ll] { microns $value }] die_x0 die_y0
lassign [lmap value [[$block getDieArea] ur] { microns $value }] die_x1 die_y1

proc bus_ports {bus {low ""} {high ""}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit]} continue
    if {![string match $bus $base]} continue
    if {$low ne "" && ($bit eq "" || $bit < $low || $bit > $high)} continue
    lappend found $name
  }
  return $found
}

foreach group $pin_groups {
  lassign $group edge from to bus low high mode
  set length [expr {$edge in {bottom top} ? $die_x1 - $die_x0 : $die_y1 - $die_y0}]
  set start [expr {($edge in {bottom top} ? $die_x0 : $die_y0) + $from * $length}]
  set span [expr {($to - $from) * $length}]
  set ports [bus_ports $bus $low $high]
  if {$mode eq "spread"} {
    set step [expr {$span / [llength $ports]}]
    foreach port [lsort -dictionary $ports] {
      set_io_pin_constraint -pin_names [list $port] -region $edge:[format %.3f-%.3f $start [expr {$start + $step}]]
      set start [expr {$start + $step}]
    }
  } else {
    set_io_pin_constraint -pin_names $ports -region $edge:[format %.3f-%.3f $start [expr {$start + $span}]]
  }
}

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
