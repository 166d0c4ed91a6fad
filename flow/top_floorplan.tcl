source flow/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Outline. Partitions stand in two rows of four, west channel first, then
# columns of partitions and column channels. Under them runs the band of
# top logic, and between the rows the row channel. Each partition's origin
# is rounded up to a common multiple of the vertical tracks' pitches (x)
# and of the row height (y), so that its pins meet the top's tracks.
set master [$db findMaster $partition_cell]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set x_grid 1.728
set y_grid $row_height

proc round_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_margin + $west_channel + $column * ($partition_width + $column_channel)}]
  lappend column_x [round_up $x $x_grid]
}
set row_y [list [round_up [expr {$core_margin + $band_depth}] $y_grid]]
lappend row_y [round_up [expr {[lindex $row_y 0] + $partition_height + $row_channel}] $y_grid]

set core_x1 [round_up [expr {[lindex $column_x end] + $partition_width}] $site_width]
set core_y1 [round_up [expr {[lindex $row_y end] + $partition_height}] $row_height]
set core [list $core_margin $core_margin $core_x1 $core_y1]
set die [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(TRACKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_swap.tcl

# partitions: p in column p / 2, even ones south, pins down
set boxes {}
foreach {index inst} [partitions] {
  set x [lindex $column_x [expr {$index / 2}]]
  set y [lindex $row_y [expr {$index % 2}]]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lappend boxes [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}]]
}

# Rows stay in the band and the row channel. Pieces in the column and west
# channels are narrower than a tap's reach allows for, so they are dropped
# and the channels carry wires only.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 14.0

source flow/top_pdn.tcl
source flow/top_pins.tcl

# Fences. Their boxes hold only their own cells, at fence_density, so that
# the rest keep room, and stand where the data enters or leaves them.
proc fence {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.2f %.2f %.2f %.2f" $name [llength $insts] {*}$box]
}

proc cells_matching {pattern} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [plain_name $inst]]} continue
    set inst
  }
}

# rows that the cells take at fence_density over a given width
proc fence_depth {insts width} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  expr {ceil($area / $::fence_density / $width / $::row_height) * $::row_height}
}

# x span of the bits of a bus
proc bus_span {bus low high} {
  set xs {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lassign [[[ord::get_db_block] findBTerm "$bus\[$bit\]"] getFirstPinLocation] found x
    lappend xs [microns $x]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# each root clock gate and its enable flop beside the partition's clock pin
lassign $root_gate_box gate_width gate_depth
foreach {index inst} [partitions] {
  set pin [[$inst findITerm core_clk] getBBox]
  set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set bottom [microns [[$inst getBBox] yMin]]
  set x0 [expr {round(($pin_x - $gate_width / 2) / $site_width) * $site_width}]
  set y1 [expr {$bottom - $partition_halo}]
  set gates [cells_matching [format $root_gate_pattern $index]]
  fence root_gate_$index [list $x0 [expr {$y1 - $gate_depth}] [expr {$x0 + $gate_width}] $y1] $gates
}

# stream port registers of a column's two slices, over their pins
for {set column 0} {$column < 4} {incr column} {
  set first [expr {2 * $column}]
  set cells [cells_matching [format {^u_stream_in\.slice\[(%d|%d)\]\.(data|valid)_stage\[1\]} $first [expr {$first + 1}]]]
  lassign [bus_span stream_data [expr {256 * $first}] [expr {256 * $first + 511}]] x0 x1
  set y1 [expr {$core_margin + [fence_depth $cells [expr {$x1 - $x0}]]}]
  fence stream_port_$column [list $x0 $core_margin $x1 $y1] $cells
}

# The sequencer, the vector port control and the output buffer stand over
# the middle pins, between the second and third columns' port registers.
# Their forwarding and return stages follow the partitions.
set cells {}
foreach inst [cells_matching {^u_(frame_seq|vector_in|reduce_out)\.}] {
  if {[regexp {forward|_return|pair_q|quad_q} [plain_name $inst]]} continue
  lappend cells $inst
}
set x0 [expr {[lindex [bus_span stream_data 512 1023] 1] + 1.0}]
set x1 [expr {[lindex [bus_span stream_data 1024 1535] 0] - 1.0}]
fence middle [list $x0 $core_margin $x1 [expr {$core_margin + [fence_depth $cells [expr {$x1 - $x0}]]}]] $cells

# AXI, TAP and BIST control at the west end of the band, by their pins. The
# first return stage of the BIST results stays free to sit by its partition.
set cells {}
foreach inst [cells_matching {^u_(axi_regs|tap_ctrl|mbist_ctrl)\.}] {
  if {[regexp {_return\[1\]} [plain_name $inst]]} continue
  lappend cells $inst
}
set x1 [expr {$core_margin + $control_width}]
set y0 [expr {[lindex $row_y 0] - $partition_halo - [fence_depth $cells $control_width]}]
fence control [list $core_margin $y0 $x1 [expr {[lindex $row_y 0] - $partition_halo}]] $cells

# The north row's last forwarding stage and first return stage wait in the
# row channel below their partition, clear of its root gate, so that the
# crossing of the south row on M7 takes a cycle of its own.
proc partition_stage {index} {
  set sum_bits 48
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[regexp [format {^u_stream_in\.slice\[%d\]\.(data|valid)_stage\[3\]} $index] $name]
        || [regexp [format {^u_vector_in\.forward\[%d\]\.(vector|valid)_stage\[3\]} $index] $name]
        || [regexp [format {^u_frame_seq\.forward\[%d\]\.control_stage\[3\]} $index] $name]
        || ([regexp {^u_reduce_out\.data_return\[1\]\[([0-9]+)\]} $name -> bit] && $bit / $sum_bits == $index)
        || ([regexp {^u_reduce_out\.valid_return\[1\]\[([0-9]+)\]} $name -> bit] && $bit == $index)} {
      lappend cells $inst
    }
  }
  return $cells
}

foreach {index inst} [partitions] {
  if {$index % 2 == 0} continue
  set cells [partition_stage $index]
  set x0 [lindex $column_x [expr {$index / 2}]]
  set y1 [expr {[lindex $row_y 1] - $partition_halo - $gate_depth}]
  set y0 [expr {$y1 - [fence_depth $cells $partition_width]}]
  fence channel_stage_$index [list $x0 $y0 [expr {$x0 + $partition_width}] $y1] $cells
}

# sizing record
lassign [row_area_utilization] cell_area row_area utilization
set report [open $stage_dir/sizing.rpt w]
puts $report [format "partition                      %7.3f x %7.3f um" $partition_width $partition_height]
puts $report [format "west channel                   %7.3f um" [expr {[lindex $column_x 0] - $core_margin}]]
puts $report [format "column channels                %7.3f um" \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $partition_width}]]
puts $report [format "band                           %7.3f um" [expr {[lindex $row_y 0] - $core_margin}]]
puts $report [format "row channel                    %7.3f um" \
  [expr {[lindex $row_y 1] - [lindex $row_y 0] - $partition_height}]]
puts $report [format "core                           %7.3f x %7.3f um" \
  [expr {$core_x1 - $core_margin}] [expr {$core_y1 - $core_margin}]]
puts $report [format "die                            %7.3f x %7.3f um, %.2f to 1" \
  [lindex $die 2] [lindex $die 3] [expr {[lindex $die 2] / [lindex $die 3]}]]
puts $report [format "standard cells                 %9.1f um2 in %.1f um2 of rows, %.1f%%" \
  $cell_area $row_area $utilization]
puts $report "partitions                     [join [lmap box $boxes { format {%.3f %.3f} {*}[lrange $box 0 1] }] {, }]"
close $report

report_stage floorplan
write_stage floorplan
