# matrix SRAMs stand in four stacks of two along the north edge. Each lane
# column has the bank 0 stack of its slots on the left, mirrored so that
# its pins face right, and the bank 1 stack on the right, and the two inner
# stacks stand back to back. The command and slope memories hang below the
# inner stacks, facing the columns, and the south band holds the rest.
# A column is as wide as its share of the lanes' cells, because lane j
# reads slot j, which SRAM j / 4 holds, and so belongs to column j / 8.
proc macro_plan {x0 y0 x1 y1} {
  set pitch $::macro_pin_pitch
  set plan {}

  # cells of the lanes, by column
  set lane_cells [dict create 0 0 1 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_group\\?\[([0-9]+)\\?\]\.g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> group member]} {
      dict incr lane_cells [expr {(4 * $group + $member) / 8}]
    }
  }
  set share [expr {double([dict get $lane_cells 0]) / ([dict get $lane_cells 0] + [dict get $lane_cells 1])}]

  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [macro_size $name] width height

    # names keep the escapes of the netlist (g_bank\[0\]). SRAM i holds
    # slots 4i to 4i + 3, and column i / 2 holds eight slots.
    if {[regexp {g_bank\\?\[([0-9]+)\\?\]\.g_sram\\?\[([0-9]+)\\?\]} $name -> bank index]} {
      set lane_width [expr {($x1 - $x0 - 4 * $width) * $share}]
      set inner [expr {$x0 + 2 * $width + $lane_width}]
      if {$index / 2 == 0} {
        set x [expr {$bank == 0 ? $x0 : $inner - $width}]
      } else {
        set x [expr {$bank == 0 ? $inner : $x1 - $width}]
      }
      set top [expr {floor(($y1 - $height) / $pitch) * $pitch}]
      set y [expr {$top - (1 - $index % 2) * $height}]
      lappend plan [list $name $x $y [expr {$bank == 0 ? "MY" : "R0"}]]
      set stack_bottom [expr {$top - $height}]
    }
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [macro_size $name] width height
    if {[string match *u_command* $name]} {
      lappend plan [list $name [expr {$inner - $width}] [expr {$stack_bottom - $height}] R0]
    } elseif {[string match *u_slope* $name]} {
      lappend plan [list $name $inner [expr {$stack_bottom - $height}] MY]
    }
  }
  return $plan
}

# core height: a stack of two, a small SRAM, its halo and the passage
proc plan_height {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set heights [$master getName] [lindex [macro_size [$inst getName]] 1]
    }
  }
  set height [expr {2 * [dict get $heights fakeram_256x64] + [dict get $heights fakeram7_128x64]
    + $::macro_halo + $::band_passage}]
  expr {ceil($height / $::row_height) * $::row_height}
}
