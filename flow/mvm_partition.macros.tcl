# Matrix SRAMs stand in four stacks of two along the north edge. Each lane
# column has the bank 0 stack of its slots on the left, mirrored so that
# its pins face right, and the bank 1 stack on the right, and the two inner
# stacks stand back to back. A column is as wide as its share of the lanes'
# cells, because lane j reads slot j, which SRAM j / 4 holds, and so
# belongs to column j / 8.
#
# The command and slope memories stand on the south edge at the foot of
# the columns, next to the inner stacks, with their pins facing each other
# across the middle of the south band. The vector ports, the vector memory
# logic, the drain and the control sit there between them, and the vector
# element goes up both columns.
proc macro_plan {x0 y0 x1 y1} {
  set pitch $::macro_pin_pitch
  set halo $::macro_halo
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
      set stack_width $width
      if {$index / 2 == 0} {
        set x [expr {$bank == 0 ? $x0 : $inner - $width}]
      } else {
        set x [expr {$bank == 0 ? $inner : $x1 - $width}]
      }
      set top [expr {floor(($y1 - $height) / $pitch) * $pitch}]
      set y [expr {$top - (1 - $index % 2) * ($height + $::stack_gap)}]
      lappend plan [list $name $x $y [expr {$bank == 0 ? "MY" : "R0"}]]
    }
  }

  # Two halos apart from the inner stacks, so that the pins at the top of
  # a small SRAM, level with the foot of the stack, can still leave it.
  set bottom [expr {ceil($y0 / $pitch) * $pitch}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [macro_size $name] width height
    if {[string match *u_command* $name]} {
      lappend plan [list $name [expr {$inner - $stack_width - 2 * $halo - $width}] $bottom MY]
    } elseif {[string match *u_slope* $name]} {
      lappend plan [list $name [expr {$inner + $stack_width + 2 * $halo}] $bottom R0]
    }
    if {[string match *u_command* $name] || [string match *u_slope* $name]} {
      if {($x1 - $x0 - 4 * $stack_width) * min($share, 1 - $share) < $width + 2 * $halo} {
        error "macro plan: a lane column is narrower than [expr {$width + 2 * $halo}] um and cannot take $name"
      }
    }
  }
  return $plan
}

# least core height: a stack of two, its halo and a passage along the south edge
proc plan_height {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set heights [$master getName] [lindex [macro_size [$inst getName]] 1]
    }
  }
  set height [expr {2 * [dict get $heights fakeram_256x64] + $::stack_gap + $::macro_halo + $::band_passage}]
  expr {ceil($height / $::row_height) * $::row_height}
}
