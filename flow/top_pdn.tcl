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

# partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition_cell] \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Bumps. Each rail's bumps lie on a 50 um grid, VDD and VSS alternating in
# both directions, and each stands over a pair of M8 and M9 straps. Sign-off
# feeds every bump at three points on its net's M9 strap under the pad.
proc strap_centers {net layer} {
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      set vertical [expr {[$box getDX] < [$box getDY]}]
      set center [microns [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
      dict set centers [format %.3f $center] 1
    }
  }
  lsort -real [dict keys $centers]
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
set core_y0 [microns [[[ord::get_db_block] getCoreArea] yMin]]
set core_y1 [microns [[[ord::get_db_block] getCoreArea] yMax]]
set sources [dict create VDD {} VSS {}]
set bumps 0
for {set column 0} {$column * $step < [llength $columns]} {incr column} {
  for {set row 0} {$row * $step < [llength $rows]} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [lindex $columns [expr {$column * $step}] [expr {$net eq "VSS"}]]
    set y [lindex $rows [expr {$row * $step}]]
    foreach dy [list [expr {1 - $bump_pad / 2}] 0.0 [expr {$bump_pad / 2 - 1}]] {
      if {$y + $dy < $core_y0 + 0.5 || $y + $dy > $core_y1 - 0.5} continue
      dict lappend sources $net [list M9 [format %.3f $x] [format %.3f [expr {$y + $dy}]]]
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
