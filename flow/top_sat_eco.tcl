set corners {slow fast}
set clock_tree_built 1
source flow/top_common.tcl

# The SAT_COMMANDS change on the routed top of release 1.1. Every cell and
# net of the release is held. The patch's cells are tied to existing nets,
# placed in free sites near their fan-in with the rest locked, repaired on
# their own nets, and stitched as one run into a core_clk chain. The nets
# whose pins changed are written out unrouted for the routing stage.
set block [ord::get_db_block]
set db [ord::get_db]

# timing of release 1.1 on its own extraction
set_propagated_clock [all_clocks]
read_wires $::env(BASE_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_wires $::env(BASE_SPEF)
set base_setup [worst_slack -max -corner slow]
set base_hold [worst_slack -min -corner fast]
puts [format "eco: release 1.1 setup wns %.1f ps (slow), hold wns %.1f ps (fast)" $base_setup $base_hold]
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $stage_dir/before.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $stage_dir/before.timing.rpt

# Candidate leaves for the new flops: those of the reduction gate's tree
# with a BUFx8 or stronger buffer, and the least hold at FF into any of
# their sinks in release 1.1. New sinks slow a leaf by a few ps, which comes
# off the hold of every path into its own sinks.
proc clock_leaves {gate_net} {
  set queue [list $gate_net]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$iterm isClocked]} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks]} { lappend leaves $net $sinks }
  }
  return $leaves
}
set gate [$block findInst {u_reduce_out.u_reduce_gate.u_cell}]
set leaf_hold [dict create]
foreach {net sinks} [clock_leaves [[$gate findITerm GCLK] getNet]] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^BUFx(8|10|12|16)} [[$driver getMaster] getName]]} continue
  set worst Inf
  foreach sink $sinks {
    foreach pin {D SI} {
      set iterm [$sink findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set path [lindex [find_timing_paths -path_delay min -corner fast -to [sta::db_to_sta_pin $iterm]] 0]
      if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
  }
  set latency [get_property [sta::db_to_sta_pin [[lindex $sinks 0] findITerm CLK]] arrival_max_rise]
  dict set leaf_hold [$net getName] [list $driver $worst [llength $sinks] $latency]
}
set launch_latency [get_property [get_pins {u_reduce_out.shifted_q[31]$_DFF_P_/CLK}] arrival_max_rise]

# existing cells by their names as written in the RTL
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain_name $inst] $inst
}

proc existing {name} {
  if {![dict exists $::by_name $name]} { error "eco: no instance $name" }
  dict get $::by_name $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
  return $net
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# A port's signal after its input buffer and any hold buffers, where it
# reaches the logic, so that new loads share the existing hold padding
proc port_signal {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return $net }
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
  error "eco: $port passes over 32 buffers"
}

# the patch's ports and the existing nets that they meet
set reduce [existing {u_reduce_out.valid_shifted_q$_DFF_P_}]
set leaf [pin_net $reduce CLK]
set ports [dict create reduce_clk $leaf]
dict set ports reset_q_n [pin_net [existing {u_reduce_out.reset_q$_DFF_P_}] QN]
dict set ports valid_shifted_n [pin_net $reduce QN]
for {set bit 15} {$bit <= 47} {incr bit} {
  dict set ports shifted_n\[$bit\] [pin_net [existing "u_reduce_out.shifted_q\[$bit\]\$_DFF_P_"] QN]
}
for {set bit 0} {$bit <= 8} {incr bit} {
  dict set ports index_n\[$bit\] [pin_net [existing "u_reduce_out.index_q\[$bit\]\$_DFFE_PP_"] QN]
}
dict set ports frame_active_n [pin_net [existing {u_frame_seq.frame_active_q$_DFF_P_}] QN]
dict set ports axi_reset [pin_net [existing {u_clock_reset.u_axi_reset_sync.q$_DFF_P_}] QN]
dict set ports read_ready_n [pin_net [existing {u_axi_regs.read_ready_q$_DFF_P_}] QN]
dict set ports arvalid [port_signal s_axi_arvalid]
for {set bit 2} {$bit <= 7} {incr bit} {
  dict set ports araddr\[$bit\] [port_signal "s_axi_araddr\[$bit\]"]
}

# the read data and response flops take their next state from the patch
proc end_slacks {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
  list [get_property $setup slack] [get_property $hold slack]
}
set changed_d {}
for {set bit 0} {$bit <= 9} {incr bit} {
  lappend changed_d rdata $bit [existing "u_axi_regs.rdata_q\[$bit\]\$_DFFE_PP_"]
}
lappend changed_d rresp "" [existing {u_axi_regs.rresp_q[1]$_DFFE_PP_}]
set before [open $stage_dir/before_ends.rpt w]
foreach {field bit flop} $changed_d {
  puts $before [format "%-40s D setup %6.1f ps (slow) hold %6.1f ps (fast)" [plain_name $flop] {*}[end_slacks [$flop findITerm D]]]
}
puts $before [format "%-40s SI setup %6.1f ps (slow) hold %6.1f ps (fast)" [plain_name $reduce] {*}[end_slacks [$reduce findITerm SI]]]
close $before

foreach {field bit flop} $changed_d {
  set suffix [expr {$bit eq "" ? "" : "\[$bit\]"}]
  set iterm [$flop findITerm D]
  dict set ports ${field}_d$suffix [$iterm getNet]
  $iterm disconnect
  set net [odb::dbNet_create $block "eco_sat_${field}_next$bit"]
  $iterm connect $net
  dict set ports ${field}_next$suffix $net
}

# every net that gains or loses a pin is routed again
set touched [dict create]
dict for {port net} $ports {
  dict set touched [$net getName] $net
}

# the patch, one instance a statement of the mapped netlist
set file [open $::env(PATCH_NETLIST)]
set text [regsub -all {/\*.*?\*/} [read $file] ""]
close $file
set new_cells {}
set new_nets [dict create]
set flops {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} continue
  if {$cell in {module input output wire assign}} continue
  set name [string trimleft $name \\]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "eco: no cell $cell" }

  # flops become scan flops under the names that synthesis of the
  # patched top gives them
  if {[regexp {^(sat_count_q|sat_commands_q)\[([0-9]+)\]} $name -> register bit]} {
    set suffix [expr {$register eq "sat_count_q" ? {$_DFF_P_} : {$_DFFE_PP_}}]
    set name "u_reduce_out.$register\\\[$bit\\\]$suffix"
    regsub [lindex $scan_flop_map 0] $cell [lindex $scan_flop_map 1] cell
    set master [$db findMaster $cell]
  } else {
    set name "eco_sat_$name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  if {[$master isSequential]} { lappend flops $inst }
  foreach {- pin expression} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    set expression [string trimleft $expression \\]
    if {[dict exists $ports $expression]} {
      set net [dict get $ports $expression]
    } elseif {[dict exists $new_nets $expression]} {
      set net [dict get $new_nets $expression]
    } else {
      set net [odb::dbNet_create $block "eco_sat_net[dict size $new_nets]"]
      dict set new_nets $expression $net
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "eco: [llength $new_cells] cells, [llength $flops] of them flops, [dict size $new_nets] nets from the patch"
foreach flop $flops {
  [$flop findITerm $scan_enable_pin] connect [pin_net $reduce $scan_enable_pin]
}
dict set touched [[pin_net $reduce $scan_enable_pin] getName] [pin_net $reduce $scan_enable_pin]

# Every register of the output stage and the sequencer that the patch reads
# drives one buffer beside it, which carries the patch's loads. The
# register's own paths, which run near zero slack through the saturation,
# then see one pin more and no longer wire.
set tap_cell BUFx4_ASAP7_75t_R
set tap_buffers [dict create]
dict for {port net} $ports {
  if {![regexp {^(reset_q_n|valid_shifted_n|shifted_n|index_n|frame_active_n)} $port]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm getInst] ni $new_cells} continue; set iterm }]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $tap_cell] "eco_sat_tap[dict size $tap_buffers]"]
  set tapped [odb::dbNet_create $block "eco_sat_tap_net[dict size $tap_buffers]"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tapped
  dict set tap_buffers [$buffer getName] $driver
  lappend new_cells $buffer

  # repair would otherwise take the buffer out again
  $buffer setDoNotTouch 1
}
puts "eco: [dict size $tap_buffers] tap buffers beside the registers that the patch reads"
global_connect

# held from here: every cell and net of release 1.1
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set held_status [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  if {[dict exists $new_names [$inst getName]]} continue
  dict set held_status [$inst getName] [$inst getPlacementStatus]
  dict set held_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco_sat_* [$net getName]]} continue
  $net setDoNotTouch 1
}
puts "eco: [dict size $held_status] cells and [llength $fillers] fill cells of release 1.1"

# first places: each cell at the mean of the existing pins it meets,
# then of its placed neighbours, and in the fence of most of them
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the gates that feed a changed flop's next state sit beside that flop
set placed [dict create]
set anchored [dict create]
foreach {field bit flop} $changed_d {
  set suffix [expr {$bit eq "" ? "" : "\[$bit\]"}]
  set net [dict get $ports ${field}_next$suffix]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    dict set anchored [$inst getName] 1
  }
}

foreach {name driver} $tap_buffers {
  set inst [$block findInst $name]
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  dict set placed $name 1
  dict set anchored $name 1
}

# the gates that read only existing registers sit at the mean of those
# registers, so that the registers' nets gain short branches alone
set tap_nets [dict create]
dict for {port net} $ports {
  if {$net ne $leaf && ![string match eco_sat_* [$net getName]]} { dict set tap_nets [$net getName] 1 }
}
set first_level 0
foreach inst $new_cells {
  if {[dict exists $anchored [$inst getName]] || [[$inst getMaster] isSequential]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $tap_nets [$net getName]]} {
      set xs {}
      break
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [pin_xy $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] 1
  dict set anchored [$inst getName] 1
  incr first_level
}
puts "eco: $first_level gates beside the registers they read"

for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getName] eq [$leaf getName]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $held_status [$cell getName]] || [dict exists $placed [$cell getName]]} {
          lassign [pin_xy $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $new_cells]} { error "eco: [expr {[llength $new_cells] - [dict size $placed]}] cells found no place" }

# The output stage's registers stand where M2 and M3 are nearly full, and
# the patch piled on them left the router more nets than tracks. Its cells
# in the middle of the band, but for those beside the registers, move as a
# group to patch_centre, the least crowded place on M3 within 35 um of
# those registers in release 1.1.
set patch_centre {240.0 22.0}
set group {}
foreach inst $new_cells {
  if {[dict exists $anchored [$inst getName]]} continue
  if {[lindex [$inst getLocation] 0] > [dbu 250.0]} { lappend group $inst }
}
set xs [lmap inst $group { lindex [$inst getLocation] 0 }]
set ys [lmap inst $group { lindex [$inst getLocation] 1 }]
set dx [expr {[dbu [lindex $patch_centre 0]] - [tcl::mathop::+ {*}$xs] / [llength $xs]}]
set dy [expr {[dbu [lindex $patch_centre 1]] - [tcl::mathop::+ {*}$ys] / [llength $ys]}]
foreach inst $group {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {round($x + $dx)}] [expr {round($y + $dy)}]
}
puts [format "eco: %d cells moved by %.1f %.1f um to the patch centre" [llength $group] \
  [expr {$dx / [$block getDbUnitsPerMicron]}] [expr {$dy / [$block getDbUnitsPerMicron]}]]

# two free sites either side of each new cell, for the router's way into its pins
set_placement_padding -instances [lmap inst $new_cells { sta::db_inst_to_sta $inst }] -left 2 -right 2

proc join_fences {cells} {
  foreach inst $cells {
    if {[$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    foreach region [$::block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [$::block findGroup [$region getName]] addInst $inst
        }
      }
    }
  }
}
join_fences $new_cells

# The fill cells make room for the new ones, which are legalized with every
# cell of the release locked. Those under no new cell are put back.
foreach filler $fillers {
  odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}

# Places where an earlier attempt left a pin without access under the held
# wires are taken by fixed spacers until the last legalization.
set spacers {}
set spacer_master [$db findMaster [lindex $fill_cells 1]]
proc add_spacers {place width} {
  lassign $place x y
  for {set offset 0} {$offset < $width} {incr offset [$::spacer_master getWidth]} {
    set inst [odb::dbInst_create $::block $::spacer_master "eco_spacer[llength $::spacers]"]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
    lappend ::spacers $inst
  }
}
if {[info exists ::env(AVOID)] && [file exists $::env(AVOID)]} {
  set file [open $::env(AVOID)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line name x y width
    add_spacers [list $x $y] $width
  }
  close $file
  puts "eco: [llength $spacers] spacers on places to avoid"
}

proc fix_held {} {
  dict for {name status} $::held_status {
    if {$status ni {FIRM LOCKED COVER}} { [$::block findInst $name] setPlacementStatus FIRM }
  }
}

proc release_held {} {
  dict for {name status} $::held_status {
    [$::block findInst $name] setPlacementStatus $status
  }
  held_in_place
}

# Held M2 wires of the band, in buckets of 2 um by row, against which new
# cells with M2 in their layout (the scan flops' pins and blockages) are
# placed. The router cannot move a held wire off such a cell.
set m2_bucket_x [dbu 2.0]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set band_top [dbu 45.0]
set held_m2 [dict create]
proc add_held_m2 {x1 y1 x2 y2} {
  if {$y1 > $::band_top} return
  for {set bx [expr {$x1 / $::m2_bucket_x}]} {$bx <= $x2 / $::m2_bucket_x} {incr bx} {
    for {set by [expr {$y1 / $::row_height}]} {$by <= $y2 / $::row_height} {incr by} {
      dict lappend ::held_m2 $bx,$by [list $x1 $y1 $x2 $y2]
    }
  }
}
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M2"} continue
        add_held_m2 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    } elseif {[[$shape getTechLayer] getName] eq "M2"} {
      add_held_m2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  odb::delete_dbWireShapeItr $shapes
}
puts "eco: held M2 shapes of the band in [dict size $held_m2] buckets"

# a master's M2 boxes, from its pins and blockages
proc master_m2 {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# whether a placed cell's M2 meets a held wire, within the M2 spacing
set m2_spacing 18
proc m2_clash {inst} {
  set master [$inst getMaster]
  if {![dict exists $::master_m2_boxes [$master getName]]} {
    dict set ::master_m2_boxes [$master getName] [master_m2 $master]
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box [dict get $::master_m2_boxes [$master getName]] {
    lassign $box a b c d
    if {$orient in {MX R180}} { lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d }
    if {$orient in {MY R180}} { lassign [list [expr {$width - $c}] [expr {$width - $a}]] a c }
    set x1 [expr {$x + $a - $::m2_spacing}]
    set x2 [expr {$x + $c + $::m2_spacing}]
    set y1 [expr {$y + $b - $::m2_spacing}]
    set y2 [expr {$y + $d + $::m2_spacing}]
    for {set bx [expr {$x1 / $::m2_bucket_x}]} {$bx <= $x2 / $::m2_bucket_x} {incr bx} {
      for {set by [expr {$y1 / $::row_height}]} {$by <= $y2 / $::row_height} {incr by} {
        if {![dict exists $::held_m2 $bx,$by]} continue
        foreach held [dict get $::held_m2 $bx,$by] {
          lassign $held p q r t
          if {$p < $x2 && $r > $x1 && $q < $y2 && $t > $y1} { return 1 }
        }
      }
    }
  }
  return 0
}
set master_m2_boxes [dict create]

# A new cell whose M2 meets a held wire gives its place to a fixed spacer
# and is legalized again, forty times at most.
proc legalize {} {
  fix_held
  for {set round 0} {$round < 40} {incr round} {
    detailed_placement
    set clashes 0
    foreach inst [$::block getInsts] {
      if {[dict exists $::held_status [$inst getName]] || [string match eco_spacer* [$inst getName]]} continue
      if {[m2_clash $inst]} {
        add_spacers [$inst getLocation] [[$inst getMaster] getWidth]
        incr clashes
      }
    }
    if {$clashes == 0} break
    puts "eco: $clashes new cells on held M2, placed again"
  }
  if {$clashes} { error "eco: $clashes new cells still on held M2" }
  release_held
}

# no cell of the release moved, changed or went
proc held_in_place {} {
  dict for {name place} $::held_place {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name was removed" }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      error "eco: $name was moved or resized, from $place to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
}
legalize

# The new flops' clock pins join the leaf of the reduction gate's tree
# nearest to the patch whose buffer is BUFx8 or stronger, whose sinks kept
# leaf_hold_floor of hold in release 1.1, and whose arrival is no more than
# leaf_early ahead of the output stage's registers, which launch the
# patch's longest paths.
set leaf_hold_floor 30.0
set leaf_early 10.0
set fx [dbu [lindex $patch_centre 0]]
set fy [dbu [lindex $patch_centre 1]]
set best ""
set best_distance Inf
set file [open $stage_dir/leaves.rpt w]
puts $file [format "output stage registers' clock arrival %.1f ps (slow)" $launch_latency]
dict for {name entry} $leaf_hold {
  lassign $entry driver worst sinks latency
  lassign [$driver getLocation] x y
  puts $file [format "%-28s %-20s %3d sinks  hold %6.1f ps  arrival %6.1f ps  at %.1f %.1f um" $name \
    [[$driver getMaster] getName] $sinks $worst $latency [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  if {$worst < $leaf_hold_floor || $latency < $launch_latency - $leaf_early} continue
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$distance < $best_distance} {
    set best [$block findNet $name]
    set best_distance $distance
  }
}
close $file
if {$best eq ""} { error "eco: no leaf of the reduction gate's tree with a strong buffer" }
if {$best ne $leaf} {
  dict unset touched [$leaf getName]
  $best setDoNotTouch 0
  $leaf setDoNotTouch 0
  foreach flop $flops {
    set iterm [$flop findITerm CLK]
    $iterm disconnect
    $iterm connect $best
  }
  $leaf setDoNotTouch 1
  set leaf $best
}
dict set touched [$leaf getName] $leaf
lassign [dict get $leaf_hold [$leaf getName]] driver worst sinks latency

# the new flops move beside their leaf's buffer and are legalized again
foreach flop $flops {
  $flop setLocation {*}[$driver getLocation]
}
legalize
puts [format "eco: the new flops on %s (%s, %d sinks, hold %.1f ps into them and arrival %.1f ps in release 1.1), %.1f um from the patch centre" \
  [$leaf getName] [[$driver getMaster] getName] $sinks $worst $latency [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

# buffering and sizing of the new nets for slew, load and length
estimate_parasitics -placement
fix_held
repair_design -max_wire_length 60
release_held
set repair_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $held_status [$inst getName]] || [string match eco_spacer* [$inst getName]]} continue
  if {$inst ni $new_cells} { lappend repair_cells $inst }
}
puts "eco: repair_design added [llength $repair_cells] cells"
join_fences $repair_cells
lappend new_cells {*}$repair_cells
legalize

# The new flops join the chain of the reduction's valid flop as one run
# ahead of it, in the order of a walk from the previous flop's place.
set next_flop $reduce
set si_net [pin_net $next_flop SI]
set driver NULL
foreach iterm [$si_net getITerms] {
  if {[$iterm isOutputSignal]} { set driver $iterm }
}
lassign [expr {$driver eq "NULL" ? [pin_xy [$next_flop findITerm SI]] : [pin_xy $driver]}] x y
set left $flops
set run {}
while {[llength $left]} {
  set best ""
  set best_distance Inf
  foreach flop $left {
    lassign [pin_xy [$flop findITerm CLK]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend run $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [pin_xy [$best findITerm CLK]] x y
}
$next_flop setDoNotTouch 0
$si_net setDoNotTouch 0
set source $si_net
[$next_flop findITerm SI] disconnect
foreach flop $run {
  [$flop findITerm SI] connect $source
  set source [pin_net $flop QN]
}
[$next_flop findITerm SI] connect $source
$next_flop setDoNotTouch 1
dict set touched [$si_net getName] $si_net

# the chain's line of the stitch report, traced back to its scan input
proc previous_flop {flop} {
  set net [pin_net $flop SI]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} { return $inst }
    set net [pin_net $inst A]
  }
  error "eco: scan path of [$flop getName] passes over 64 buffers"
}
set first $next_flop
for {set count 0} {$count < 1000} {incr count} {
  set previous [previous_flop $first]
  if {$previous eq ""} break
  set first $previous
}
set base_report [open $::env(BASE_SCAN_REPORT)]
set report [open $stage_dir/scan_chains.rpt w]
set found 0
foreach line [split [string trimright [read $base_report] "\n"] "\n"] {
  if {[regexp {^chain (\S+) clock (\S+) length ([0-9]+) first (\S+) last (\S+)$} $line -> chain clock length chain_first chain_last]
      && $chain_first eq [$first getName]} {
    if {$clock ne "core_clk"} { error "eco: chain $chain is clocked by $clock" }
    set length [expr {$length + [llength $run]}]
    if {$length > 500} { error "eco: chain $chain would hold $length flops" }
    set line "chain $chain clock $clock length $length first $chain_first last $chain_last"
    set found 1
    puts "eco: [llength $run] flops into chain $chain ahead of [$next_flop getName], now $length long"
  }
  puts $report $line
}
close $base_report
close $report
if {!$found} { error "eco: no chain starts at [$first getName]" }

# Hold of every new or touched end at the fast corner, to hold_floor with
# the placement's wires. Sign-off's extraction read scan hops up to 7.6 ps
# below the flow's, so the flow keeps 14 ps and this repair a little more.
set hold_floor 17.0
set setup_margin 80.0
set hold_cell BUFx2_ASAP7_75t_R
set ends {}
foreach flop $flops {
  lappend ends [$flop findITerm SI] [$flop findITerm D]
}
foreach {field bit flop} $changed_d {
  lappend ends [$flop findITerm D]
}
lappend ends [$next_flop findITerm SI]

proc hold_slack {iterm} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to [sta::db_to_sta_pin $iterm]] 0]
  if {$path eq ""} { error "eco: no hold path to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  get_property $path slack
}

# the touched nets may take a hold buffer ahead of a new load
dict for {name net} $touched {
  $net setDoNotTouch 0
}

set file [open $stage_dir/eco_ends.txt w]
foreach iterm $ends {
  puts $file "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}
close $file

estimate_parasitics -placement
fix_held
set hold_buffers 0
foreach iterm $ends {
  for {set round 0} {$round < 12} {incr round} {
    set slack [hold_slack $iterm]
    if {$slack >= $hold_floor} break
    # the held flop keeps its cell and place, and only its pin's new net changes
    set owner [$iterm getInst]
    set held [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
                  -buffer_name eco_sat_hold -net_name eco_sat_hold_net]
    $owner setDoNotTouch $held
    lappend new_cells [sta::sta_to_db_inst $buffer]
    incr hold_buffers
    estimate_parasitics -placement
  }
  puts [format "eco: hold %-60s %6.1f ps" "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" [hold_slack $iterm]]
}
puts "eco: $hold_buffers hold buffers"

# Setup of the new paths with a margin for routing, by sizing and
# buffering the new cells alone, since every other one is held
repair_timing -setup -setup_margin $setup_margin
release_held
# the new cells as they now stand, since repair also takes out buffers
set new_cells {}
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_status $name] || [string match eco_spacer* $name]} continue
  lappend new_cells $inst
  if {![dict exists $new_names $name]} { incr buffers }
}
puts "eco: [llength $new_cells] new cells, $buffers of them buffers"
join_fences $new_cells
legalize
foreach inst $spacers {
  odb::dbInst_destroy $inst
}

# the new cells' nets and the touched ones lose their wires
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set file [open $stage_dir/new_cells.txt w]
foreach inst $new_cells {
  puts $file [$inst getName]
}
close $file
set rerouted [open $stage_dir/rerouted_nets.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $rerouted $name
}
close $rerouted

# fill back, except under the new cells
set occupied [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set refilled 0
set removed {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span a b
      if {$a < $x1 && $b > $x} { set clash 1 }
    }
  }
  if {$clash} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  $inst setDoNotTouch 0
  incr refilled
}
held_in_place
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

held_in_place

# timing with the placement's wires, ahead of routing
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $stage_dir/after.timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $stage_dir/after.timing.rpt
foreach iterm $ends {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [sta::db_to_sta_pin $iterm]] 0]
  puts [format "eco: setup %-60s %6.1f ps" "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" [get_property $path slack]]
}

set file [open $stage_dir/removed_fill.txt w]
puts $file [join $removed "\n"]
close $file
set summary [open $stage_dir/eco_cells.rpt w]
puts $summary "patch cells [expr {[llength $new_cells] - $buffers}]"
puts $summary "buffers $buffers, of which $hold_buffers for hold"
puts $summary "flops [llength $flops]"
puts $summary "fill cells removed [llength $removed]"
puts $summary "nets to route [dict size $touched]"
close $summary
puts "eco: [llength $removed] fill cells under new cells, $refilled put back"

write_db $stage_dir/sat_eco.odb
write_def $stage_dir/sat_eco.def
