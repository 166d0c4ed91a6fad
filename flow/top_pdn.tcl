add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's rows take rails and the partition's own M5 and M6 straps, cut
# away over the partitions. M7 runs over everything, and the M8 and M9 mesh
# carries the supply from the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 {*}$strap_m5
add_pdn_stripe -grid top -layer M6 {*}$strap_m6
add_pdn_stripe -grid top -layer M7 {*}$m7_strap
add_pdn_stripe -grid top -layer M8 {*}$mesh_strap
add_pdn_stripe -grid top -layer M9 {*}$mesh_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays break the via spacing rules above M6: V6 wants cuts
# 45 nm apart and V8 a wider pitch than pdngen takes.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# partitions: M7 straps of their own over each copy, joined to its M6
# supply pins and to the M8 mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition_cell] \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_stripe -grid partitions -layer M7 {*}$partition_m7_strap
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# Bumps. Each rail's bumps lie on a 50 um grid, VDD and VSS alternating in
# both directions, and each stands over a pair of M8 and M9 straps. The pad
# joins every M9 strap of its net that lies under it, so sign-off feeds each
# of those straps at three points under the pad, and only where the strap
# runs.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

proc strap_centers {net layer} {
  set centers {}
  foreach box [strap_boxes $net $layer] {
    lassign $box x0 y0 x1 y1
    set vertical [expr {$x1 - $x0 < $y1 - $y0}]
    dict set centers [format %.3f [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]] 1
  }
  lsort -real [dict keys $centers]
}

proc on_strap {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# pairs of straps, a VDD strap with the VSS strap next to it
proc strap_pairs {layer} {
  set pairs {}
  set others [strap_centers VSS $layer]
  foreach power [strap_centers VDD $layer] {
    set ground [lindex [lsort -real -index 1 [lmap other $others { list $other [expr {abs($other - $power)}] }]] 0 0]
    if {abs($ground - $power) < 2 * ([dict get $::mesh_strap -width] + [dict get $::mesh_strap -spacing])} {
      lappend pairs [list $power $ground]
    }
  }
  return $pairs
}

set columns [strap_pairs M9]
set rows [lmap pair [strap_pairs M8] { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]
set step [expr {round($bump_pitch / [dict get $mesh_strap -pitch])}]
set reach [expr {$bump_pad / 2 - 1}]
set sources [dict create VDD {} VSS {}]
set bumps 0
set net_boxes [dict create]
set net_straps [dict create]
foreach net {VDD VSS} {
  dict set net_boxes $net [strap_boxes $net M9]
  dict set net_straps $net [strap_centers $net M9]
}
for {set column 0} {$column * $step < [llength $columns]} {incr column} {
  for {set row 0} {$row * $step < [llength $rows]} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [lindex $columns [expr {$column * $step}] [expr {$net eq "VSS"}]]
    set y [lindex $rows [expr {$row * $step}]]
    set points 0
    foreach strap [dict get $net_straps $net] {
      if {abs($strap - $x) > $reach} continue
      foreach dy [list -$reach 0.0 $reach] {
        if {![on_strap [dict get $net_boxes $net] $strap [expr {$y + $dy}]]} continue
        dict lappend sources $net [list M9 [format %.3f $strap] [format %.3f [expr {$y + $dy}]]]
        incr points
      }
    }
    if {!$points} {
      error "pdn: the $net bump at $x $y reaches no $net strap"
    }
    incr bumps
  }
}
set file [open $stage_dir/bumps.tcl w]
puts $file "# $bumps bumps, [dict get $mesh_strap -pitch] um mesh pairs, $bump_pitch um bump pitch"
dict for {net points} $sources {
  puts $file "set bump_sources($net) {$points}"
}
close $file
