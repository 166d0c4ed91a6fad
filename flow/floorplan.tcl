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

# a buffer at each port but the clocks, which placement adds
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffer [$db findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} { incr port_buffers }
}
set buffer_area [expr {$port_buffers * [microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set placed_area [expr {$cell_area + $scan_growth + $buffer_area}]

# Outline. The core holds the free area that the cells need at the target
# utilization, added to what the macros and their halos take (the same at
# any width). Its height is the least that the level's plan allows, or,
# where the level stands in an array of copies in its parent, the height
# at which the parent's die comes out at the aspect asked for.
set least_height [plan_height]
set probe [list 0 0 $start_width $least_height]
set blocked [union_area [halo_boxes [macro_plan {*}$probe] $probe]]
set free_area [expr {$placed_area / $core_utilization}]
set core_area [expr {$blocked + $free_area}]

# parent's width over height, for a core of the level's area and this height
proc aspect_of_parent {core_height} {
  set width [expr {$::core_area / $core_height + 2 * $::core_margin}]
  set height [expr {$core_height + 2 * $::core_margin}]
  expr {($::parent_columns * $width + ($::parent_columns - 1) * $::parent_channel + 2 * $::parent_margin) /
        ($::parent_rows * $height + ($::parent_rows - 1) * $::parent_channel + $::parent_band + $::parent_margin)}
}

# The aspect falls as the core grows taller, and the height that gives it
# is the positive root of a quadratic in the core height.
if {[info exists parent_aspect]} {
  set fixed_width [expr {2 * $core_margin * $parent_columns + ($parent_columns - 1) * $parent_channel + 2 * $parent_margin}]
  set fixed_height [expr {2 * $core_margin * $parent_rows + ($parent_rows - 1) * $parent_channel + $parent_band + $parent_margin}]
  set a [expr {$parent_aspect * $parent_rows}]
  set b [expr {$fixed_width - $parent_aspect * $fixed_height}]
  set c [expr {$parent_columns * $core_area}]
  set core_height [expr {round(($b + sqrt($b * $b + 4 * $a * $c)) / (2 * $a) / $row_height) * $row_height}]
  if {$core_height < $least_height} {
    error [format "outline: an aspect of %.2f needs a core %.2f um high, and the plan needs %.2f" \
      $parent_aspect $core_height $least_height]
  }
} else {
  set core_height $least_height
}
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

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
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrow_channel

source flow/pdn.tcl
source flow/pins.tcl

# sizing record
lassign [free_area_utilization] cells free utilization
set report [open $stage_dir/sizing.rpt w]
puts $report [format "standard cells (synthesized)   %10.1f um2" $cell_area]
puts $report [format "scan flop growth               %10.1f um2" $scan_growth]
puts $report [format "port buffers (%d)              %10.1f um2" $port_buffers $buffer_area]
puts $report [format "cells to place                 %10.1f um2" $placed_area]
puts $report [format "free area at %.0f%%              %10.1f um2" [expr {100 * $core_utilization}] $free_area]
puts $report [format "macros and halos               %10.1f um2" $blocked]
puts $report [format "core                           %6.2f x %6.2f um" $core_width $core_height]
puts $report [format "die                            %6.2f x %6.2f um" [lindex $die 2] [lindex $die 3]]
if {[info exists parent_aspect]} {
  puts $report [format "parent's aspect                %6.2f (asked %.2f)" [aspect_of_parent $core_height] $parent_aspect]
}
puts $report [format "placed cells with taps         %10.1f um2 in %.1f um2 free, %.1f%%" $cells $free $utilization]
puts $report "keep-outs                      $keepouts"
close $report

report_stage floorplan
write_stage floorplan
