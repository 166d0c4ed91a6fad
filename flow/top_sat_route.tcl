set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
source flow/asap7.tcl
source flow/$design.cfg.tcl

# A scratch session from the ECO's DEF, in which only the nets that the
# change touched are routed. The router moves the wires of routed nets
# near its work, whatever their wire type or dont_touch mark, so every
# other net becomes a special net whose shapes stand as they are.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

proc dbu {microns} {
  expr {round($microns * [$::block getDbUnitsPerMicron])}
}

set file [open $::env(REROUTED_NETS)]
set rerouted [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set rerouted $name 1
}
close $file

set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wires, [dict size $rerouted] to route"

# The changed nets keep below M7, which the frozen layout holds with M8
# and M9, and route at the flow's adjustment.
set eco_top_layer M6
set bottom_layer [lindex [split $signal_layers -] 0]
set_routing_layers -signal [lindex [split $signal_layers -] 0]-$eco_top_layer -clock [lindex [split $clock_layers -] 0]-$eco_top_layer
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$eco_top_layer $route_adjustment
if {[catch {global_route -congestion_report_file $stage_dir/congestion.rpt -verbose} message]} {
  error "eco route: global route overflows ($message), see $stage_dir/congestion.rpt"
}
# A new cell can land where held wires leave one of its pins no access,
# which stops the router. The places of the cells on the changed nets are
# written first, so that the ECO stage can keep such a place free on its
# next attempt.
set file [open $stage_dir/places.txt w]
dict for {name -} $rerouted {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    puts $file "[$inst getName] [join [$inst getLocation]] [[$inst getMaster] getWidth]"
  }
}
close $file
# A call that ends with violations is followed by another from its wires,
# twice at most.
proc route_markers {} {
  if {![file exists $::stage_dir/route_drc.rpt]} { return 0 }
  set file [open $::stage_dir/route_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return $markers
}
for {set call 1} {$call <= 3} {incr call} {
  file delete $stage_dir/route_drc.rpt
  detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $eco_top_layer
  set markers [route_markers]
  puts "eco route: call $call, $markers markers"
  if {$markers == 0} break
}
# New cells under a violation that the router could not clear are written
# out with their places, which the ECO stage keeps free on its next attempt.
if {$markers > 0} {
  set file [open $::env(NEW_CELLS)]
  set new_cells [split [string trim [read $file]] "\n"]
  close $file
  set file [open $stage_dir/route_drc.rpt]
  set markers_text [read $file]
  close $file
  set is_new [dict create]
  foreach name $new_cells {
    dict set is_new $name 1
  }

  # the new cells within reach of a marker, and failing that the new cells
  # on the marker's own nets within three times the reach
  set reach [dbu 0.3]
  set near [dict create]
  foreach {- sources x1 y1 x2 y2} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $markers_text] {
    set x [dbu [expr {($x1 + $x2) / 2}]]
    set y [dbu [expr {($y1 + $y2) / 2}]]
    set found {}
    foreach name $new_cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set box [$inst getBBox]
      if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      foreach {- net_name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![dict exists $is_new [$inst getName]]} continue
          set box [$inst getBBox]
          set far [expr {3 * $reach + [dbu 5.0]}]
          if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) < $far} {
            lappend found $inst
          }
        }
      }
    }
    foreach inst $found {
      dict set near [$inst getName] "[join [$inst getLocation]] [[$inst getMaster] getWidth]"
    }
  }
  set file [open $stage_dir/marker_cells.txt w]
  dict for {name place} $near {
    puts $file "$name $place"
  }
  close $file
  error "eco route: $markers router markers, [dict size $near] new cells beside them, see $stage_dir/route_drc.rpt"
}

# every changed net routed
set open 0
dict for {name -} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: no net $name" }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco route: $name has no wires"
    incr open
  }
}
if {$open} { error "eco route: $open nets left unrouted" }

write_def $stage_dir/scratch.def
