source flow/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# cell area to place, scan flops counted at their twin's area
set cell_area 0.0
set scan_growth 0.0
lassign $scan_flop_map flop_pattern twin_name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regsub $flop_pattern [$master getName] $twin_name twin]} {
    set twin [$db findMaster $twin]
    set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_growth}]

# outline: the level's plan gives the height, and the width follows from
# the free area that the cells need at the target utilization, added to
# what the macros and their halos take (the same at any width)
set core_height [plan_height]
set probe [list 0 0 $start_width $core_height]
set blocked [union_area [halo_boxes [macro_plan {*}$probe] $probe]]
set free_area [expr {$placed_area / $core_utilization}]
set core_width [expr {ceil(($blocked + $free_area) / $core_height / $site_width) * $site_width}]

set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(TRACKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_swap.tcl

# macros, halos as cut rows, keep-outs
set plan [macro_plan {*}$core]
place_plan $plan
check_macro_pins
set boxes [halo_boxes $plan $core]
set keepouts [block_narrow_channels $boxes $core]
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl
source flow/pins.tcl

# sizing record
lassign [free_area_utilization] cells free utilization
set report [open $stage_dir/sizing.rpt w]
puts $report [format "standard cells (synthesized)   %10.1f um2" $cell_area]
puts $report [format "scan flop growth               %10.1f um2" $scan_growth]
puts $report [format "cells to place                 %10.1f um2" $placed_area]
puts $report [format "free area at %.0f%%              %10.1f um2" [expr {100 * $core_utilization}] $free_area]
puts $report [format "macros and halos               %10.1f um2" $blocked]
puts $report [format "core                           %6.2f x %6.2f um" $core_width $core_height]
puts $report [format "die                            %6.2f x %6.2f um" [lindex $die 2] [lindex $die 3]]
puts $report [format "placed cells with taps         %10.1f um2 in %.1f um2 free, %.1f%%" $cells $free $utilization]
puts $report "keep-outs                      $keepouts"
close $report

report_stage floorplan
write_stage floorplan
