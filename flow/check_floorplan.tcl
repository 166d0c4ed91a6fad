set design $::env(DESIGN)

source flow/asap7.tcl
source flow/$design.cfg.tcl
read_db $::env(INPUT_DB)
source flow/macros.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# Each check returns {passed text}. One that stops with an error, or whose
# settings are missing, counts as failed.
proc item {name script} {
  if {[catch {uplevel #0 $script} result]} {
    set result [list 0 "cannot run: [lindex [split $result \n] 0]"]
  }
  lassign $result passed text
  puts [format "%-13s %-4s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} { incr ::failures }
}

proc box_of {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { microns $value }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}
}

proc macros {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

proc actual_plan {} {
  lmap inst [macros] {
    list [$inst getName] {*}[lrange [box_of [$inst getBBox]] 0 1]
  }
}

set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]

# utilization of the free area

proc check_utilization {} {
  lassign $::placed_utilization low high
  lassign $::core x0 y0 x1 y1
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area [halo_boxes [actual_plan] $::core]]}]
  set share [expr {$cells / $free}]
  list [expr {$share >= $low && $share <= $high}] [format \
    "cells and taps %.0f um2 in %.0f um2 free: %.1f%% (target %.0f%%, %.0f to %.0f%%)" \
    $cells $free [expr {100 * $share}] [expr {100 * $::core_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# halos: rows cut back and no cell inside

proc check_halos {} {
  set boxes [halo_boxes [actual_plan] $::core]
  set rows 0
  foreach row [$::block getRows] {
    set box [box_of [$row getBBox]]
    foreach halo $boxes {
      if {[overlap $box $halo]} { incr rows }
    }
  }
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    foreach halo $boxes {
      if {[overlap $box $halo]} { lappend cells [$inst getName] }
    }
  }
  set text [format "%d macros, halo %.2f um: %d rows and %d cells inside" [llength $boxes] $::macro_halo $rows [llength $cells]]
  if {[llength $cells]} { append text ", first [lindex $cells 0]" }
  list [expr {[llength $boxes] > 0 && !$rows && ![llength $cells]}] $text
}

# signal ports on the edge and stretch of their group

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  set edges {}
  if {abs($y0 - $dy0) < 1e-6} { lappend edges bottom }
  if {abs($y1 - $dy1) < 1e-6} { lappend edges top }
  if {abs($x0 - $dx0) < 1e-6} { lappend edges left }
  if {abs($x1 - $dx1) < 1e-6} { lappend edges right }
  return $edges
}

proc group_ports {bus low high} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} [$bterm getName] -> base bit]} continue
    if {![string match $bus $base]} continue
    if {$low ne "" && ($bit eq "" || $bit < $low || $bit > $high)} continue
    lappend found $bterm
  }
  return $found
}

proc check_pins {} {
  lassign $::die dx0 dy0 dx1 dy1
  set grouped {}
  set wrong {}
  foreach group $::pin_groups {
    lassign $group edge from to bus low high
    set length [expr {$edge in {bottom top} ? $dx1 - $dx0 : $dy1 - $dy0}]
    set start [expr {($edge in {bottom top} ? $dx0 : $dy0) + $from * $length}]
    set end [expr {($edge in {bottom top} ? $dx0 : $dy0) + $to * $length}]
    foreach bterm [group_ports $bus $low $high] {
      dict set grouped [$bterm getName] 1
      foreach bpin [$bterm getBPins] {
        set box [box_of [$bpin getBBox]]
        lassign $box x0 y0 x1 y1
        set middle [expr {$edge in {bottom top} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        if {$edge ni [edge_of $box] || $middle < $start || $middle > $end} {
          lappend wrong [$bterm getName]
        }
      }
      if {![llength [$bterm getBPins]]} { lappend wrong [$bterm getName] }
    }
  }
  set loose {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    incr count
    if {![dict exists $grouped [$bterm getName]]} { lappend loose [$bterm getName] }
  }
  set text "$count signal ports: [llength $wrong] off their group's edge or stretch, [llength $loose] in no group"
  if {[llength $wrong]} { append text ", first [lindex $wrong 0]" }
  if {[llength $loose]} { append text ", first loose [lindex $loose 0]" }
  list [expr {$count > 0 && ![llength $wrong] && ![llength $loose]}] $text
}

# macros where the plan puts them, pins facing free area

proc pin_side {inst} {
  set sides {}
  set box [box_of [$inst getBBox]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    lassign [box_of [$iterm getBBox]] x0 y0 x1 y1
    if {abs($x0 - [lindex $box 0]) < 1e-6} { dict incr sides left }
    if {abs($x1 - [lindex $box 2]) < 1e-6} { dict incr sides right }
    if {abs($y0 - [lindex $box 1]) < 1e-6} { dict incr sides bottom }
    if {abs($y1 - [lindex $box 3]) < 1e-6} { dict incr sides top }
  }
  if {[dict size $sides] != 1} { return "" }
  dict keys $sides
}

proc check_macros {} {
  set plan [macro_plan {*}$::core]
  set misplaced {}
  foreach row $plan {
    lassign $row name x y orient
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    lassign [box_of [$inst getBBox]] ix iy
    if {[$inst getOrient] ne $orient || abs($ix - $x) > 0.05 || abs($iy - $y) > 0.05} {
      lappend misplaced [format "%s %s at %.2f %.2f, planned %s at %.2f %.2f" $name [$inst getOrient] $ix $iy $orient $x $y]
    }
  }
  if {[llength $plan] != [llength [macros]]} {
    lappend misplaced "[llength [macros]] macros, [llength $plan] in the plan"
  }

  # a strip one halo wide along the pin edge must lie in the core, clear of other macros
  set blocked {}
  foreach inst [macros] {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set halo $::macro_halo
    switch [pin_side $inst] {
      left   { set strip [list [expr {$x0 - $halo}] $y0 $x0 $y1] }
      right  { set strip [list $x1 $y0 [expr {$x1 + $halo}] $y1] }
      bottom { set strip [list $x0 [expr {$y0 - $halo}] $x1 $y0] }
      top    { set strip [list $x0 $y1 $x1 [expr {$y1 + $halo}]] }
      default {
        lappend blocked "[$inst getName] has pins on more than one edge"
        continue
      }
    }
    lassign $::core cx0 cy0 cx1 cy1
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx0 < $cx0 - 1e-6 || $sy0 < $cy0 - 1e-6 || $sx1 > $cx1 + 1e-6 || $sy1 > $cy1 + 1e-6} {
      lappend blocked "[$inst getName] faces the core edge"
    }
    foreach other [macros] {
      if {$other ne $inst && [overlap $strip [box_of [$other getBBox]]]} {
        lappend blocked "[$inst getName] faces [$other getName]"
      }
    }
  }
  set text "[llength [macros]] macros: [llength $misplaced] away from the plan, [llength $blocked] with blocked pins"
  foreach fault [lrange [concat $misplaced $blocked] 0 2] { append text "; $fault" }
  list [expr {![llength $misplaced] && ![llength $blocked]}] $text
}

# scan chains, traced from the database

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# scan inputs, block scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "${::scan_out_bus}\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $::scan_input_pin && [$inst findITerm $::scan_output_pin] ne "NULL"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp "^${::scan_in_bus}\\\[(\[0-9\]+)\\\]\$" $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {[is_buffer $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# the clock port that reaches a register, back through the tree and its gates
proc clock_source {inst} {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal]} { set net [$iterm getNet] }
  }
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set next NULL
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getSigType] eq "CLOCK" || [is_buffer $driver]} { set next [$iterm getNet] }
    }
    set net $next
  }
  return unknown
}

proc trace_chains {} {
  set chains {}
  foreach bterm [$::block getBTerms] {
    if {![regexp "^${::scan_in_bus}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} continue
    set flops {}
    set blocks {}
    set end ""
    set net [$bterm getNet]
    for {set step 0} {$step < 100000} {incr step} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set end "[llength $sinks] scan loads on [$net getName]"
        break
      }
      lassign [lindex $sinks 0] kind what block_bit
      if {$kind eq "port"} {
        set end $what
        break
      } elseif {$kind eq "flop"} {
        lappend flops $what
        set net [[$what findITerm $::scan_output_pin] getNet]
      } else {
        lappend blocks [$what getName]
        set net [[$what findITerm "${::scan_out_bus}\[$block_bit\]"] getNet]
      }
    }
    dict set chains $bit [list $flops $blocks $end]
  }
  return $chains
}

proc check_scan {} {
  set chains [trace_chains]
  set faults {}
  set longest 0
  set on_chains 0
  set domains {}
  set own_chains 0
  dict for {bit chain} $chains {
    lassign $chain flops blocks end
    if {$end ne "${::scan_out_bus}\[$bit\]"} { lappend faults "chain $bit ends at $end" }
    set longest [expr {max($longest, [llength $flops])}]
    incr on_chains [llength $flops]
    if {[llength $flops] > $::scan_max_length} { lappend faults "chain $bit holds [llength $flops] flops" }
    if {![llength $flops] && ![llength $blocks]} { lappend faults "chain $bit holds nothing" }
    set clocks [lsort -unique [lmap flop $flops { clock_source $flop }]]
    if {[llength $clocks] > 1} { lappend faults "chain $bit mixes [join $clocks {, }]" }
    if {[info exists ::scan_first_chain]} {
      set own [expr {$bit >= $::scan_first_chain && $bit <= $::scan_last_chain}]
      set expected [expr {[dict exists $::scan_chain_clocks $bit] ? [dict get $::scan_chain_clocks $bit] : "core_clk"}]
      if {$own && ([llength $blocks] || $clocks ne [list $expected])} {
        lappend faults "chain $bit holds [llength $blocks] blocks and clocks {$clocks}, not $expected alone"
      }
      if {!$own && ([llength $flops] || [llength $blocks] != 1)} {
        lappend faults "chain $bit holds [llength $flops] flops and [llength $blocks] blocks, not one block alone"
      }
      if {$own} { incr own_chains }
    }
    if {"unknown" in $clocks} { lappend faults "chain $bit has a flop whose clock does not trace to a port" }
    foreach clock $clocks { dict incr domains $clock }
  }
  set scan_flops 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm $::scan_input_pin] ne "NULL" && [$inst findITerm $::scan_output_pin] ne "NULL"} { incr scan_flops }
  }
  if {$on_chains != $scan_flops} { lappend faults "$on_chains of $scan_flops scan flops on the chains" }
  if {[dict size $chains] != $::scan_chains} { lappend faults "[dict size $chains] chains" }
  set text [format "%d chains (asked %d), %d flops, longest %d (limit %d), clocks %s" [dict size $chains] \
    $::scan_chains $on_chains $longest $::scan_max_length [join [dict keys $domains] ", "]]
  if {[info exists ::scan_first_chain]} {
    set asked [expr {$::scan_last_chain - $::scan_first_chain + 1}]
    if {$own_chains != $asked} { lappend faults "$own_chains own chains, $asked asked" }
    append text ", $own_chains own chains from $::scan_first_chain, the rest through one block each"
  }
  foreach fault [lrange $faults 0 2] { append text "; $fault" }
  list [expr {![llength $faults]}] $text
}

# routing layers

proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  $layer getRoutingLevel
}

proc wire_layers {} {
  set levels {}
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        dict set levels [[$decoder getLayer] getRoutingLevel] [$net getName]
      }
    }
  }
  return $levels
}

proc check_layers {} {
  set top [level_of $::top_layer]
  set faults {}
  foreach {name layers} [list signal $::signal_layers clock $::clock_layers] {
    lassign [split $layers -] low high
    if {[level_of $high] > $top} { lappend faults "$name layers $layers" }
  }
  set highest [$::tech findRoutingLayer [$::block getMaxRoutingLayer]]
  if {[$::block getMaxRoutingLayer] > $top} { lappend faults "database routes up to [$highest getName]" }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} { lappend faults "port [$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  set wired [wire_layers]
  dict for {level net} $wired {
    if {$level > $top} { lappend faults "net $net on level $level" }
  }
  set text "top layer $::top_layer: signal $::signal_layers, clock $::clock_layers, database to [$highest getName]"
  append text ", [expr {[dict size $wired] ? "wires on levels [lsort -integer [dict keys $wired]]" : "no wires yet"}]"
  foreach fault [lrange $faults 0 2] { append text "; $fault" }
  list [expr {![llength $faults]}] $text
}

# supply pins

proc check_supplies {} {
  set found {}
  set faults {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict incr layers [[$box getTechLayer] getName] }
    }
    lappend found "[$bterm getName] [join [dict keys $layers] /] ([tcl::mathop::+ 0 {*}[dict values $layers]] shapes)"
    if {[dict keys $layers] ne [list $::supply_pin_layer]} { lappend faults [$bterm getName] }
  }
  set kinds [lsort -unique [lmap bterm [$::block getBTerms] { $bterm getSigType }]]
  set both [expr {"POWER" in $kinds && "GROUND" in $kinds}]
  list [expr {$both && ![llength $faults]}] "on $::supply_pin_layer: [join $found {, }]"
}

# the top: cells over its rows, which lie only in the band and row channel

proc check_rows {} {
  lassign $::row_utilization low high
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set rows 0.0
  foreach row [$::block getRows] {
    lassign [box_of [$row getBBox]] x0 y0 x1 y1
    set rows [expr {$rows + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set share [expr {$cells / $rows}]
  list [expr {$share >= $low && $share <= $high}] [format "cells and taps %.0f um2 in %.0f um2 of rows: %.1f%% (%.0f to %.0f%%)" \
    $cells $rows [expr {100 * $share}] [expr {100 * $low}] [expr {100 * $high}]]
}

# the top: partitions by column, and the channels between them

proc check_channels {} {
  set found {}
  foreach inst [macros] {
    if {![regexp "^$::partition_pattern\$" [string map {\\ ""} [$inst getName]] -> index]} continue
    dict set found $index [box_of [$inst getBBox]]
  }
  set faults {}
  set columns [expr {[dict size $found] / 2}]
  if {[dict size $found] != 8} { lappend faults "[dict size $found] partitions" }
  set gaps {}
  lassign $::core cx0 cy0 cx1 cy1
  set previous $cx0
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $found [expr {2 * $column}]] || ![dict exists $found [expr {2 * $column + 1}]]} {
      lappend faults "column $column lacks a partition"
      continue
    }
    lassign [dict get $found [expr {2 * $column}]] sx0 sy0 sx1 sy1
    lassign [dict get $found [expr {2 * $column + 1}]] nx0 ny0 nx1 ny1
    if {abs($sx0 - $nx0) > 1e-6} { lappend faults "column $column: partitions at x [format {%.3f and %.3f} $sx0 $nx0]" }
    if {$ny0 < $sy1} { lappend faults "column $column: partition [expr {2 * $column + 1}] not north of [expr {2 * $column}]" }
    lappend gaps [expr {$sx0 - $previous}] [expr {$ny0 - $sy1}]
    set previous $sx1
  }
  lappend gaps [expr {$cx1 - $previous}]
  set widest [tcl::mathfunc::max {*}$gaps]
  if {$widest > $::max_channel + 1e-6} { lappend faults [format "a channel of %.2f um" $widest] }
  if {[lindex $gaps 0] <= 0 || [tcl::mathfunc::min {*}$gaps] < 0} { lappend faults "partitions overlap or leave the core" }
  set band [expr {[tcl::mathfunc::min {*}[lmap {index box} $found { lindex $box 1 }]] - $cy0}]
  set text [format "%d partitions in %d columns, widest channel %.2f um (limit %.1f), band %.2f um" \
    [dict size $found] $columns $widest $::max_channel $band]
  foreach fault [lrange $faults 0 2] { append text "; $fault" }
  list [expr {![llength $faults]}] $text
}

# the top: ports in order along their edge, group by group

proc plan_ports {items} {
  set ports {}
  foreach item $items {
    switch [llength $item] {
      1 { lappend ports $item }
      3 {
        lassign $item bus low high
        for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$bus\[$bit\]" }
      }
      4 {
        lassign $item first second low high
        for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$first\[$bit\]" "$second\[$bit\]" }
      }
    }
  }
  return $ports
}

proc check_ports {} {
  lassign $::die dx0 dy0 dx1 dy1
  set grouped {}
  set faults {}
  set centers {}
  foreach {edge groups layer axis} [list bottom $::south_groups $::south_layer 0 left $::west_groups $::west_layer 1] {
    set last -1e9
    foreach group $groups {
      set ports [plan_ports [lassign $group anchor tracks]]
      set low 1e9
      set high -1e9
      foreach port $ports {
        dict set grouped $port 1
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
          lappend faults "$port missing"
          continue
        }
        set box [box_of [[lindex [$bterm getBPins] 0] getBBox]]
        set where [expr {([lindex $box $axis] + [lindex $box [expr {$axis + 2}]]) / 2}]
        set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {$edge ni [edge_of $box] || $pin_layer ne $layer} { lappend faults "$port on $pin_layer, [edge_of $box]" }
        if {$where <= $last} { lappend faults "$port out of order" }
        set last $where
        set low [expr {min($low, $where)}]
        set high [expr {max($high, $where)}]
      }
      dict set centers $anchor [expr {($low + $high) / 2}]
    }
  }

  # column groups under their column, the clocks at the middle of the south edge
  foreach inst [macros] {
    if {![regexp "^$::partition_pattern\$" [string map {\\ ""} [$inst getName]] -> index] || $index % 2} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set anchor column_[expr {$index / 2}]
    if {[dict exists $centers $anchor] && ([dict get $centers $anchor] < $x0 || [dict get $centers $anchor] > $x1)} {
      lappend faults [format "%s centred at %.1f, outside its column %.1f to %.1f" $anchor [dict get $centers $anchor] $x0 $x1]
    }
  }
  if {abs([dict get $centers middle] - ($dx0 + $dx1) / 2) > 1.0} {
    lappend faults [format "middle group centred at %.1f" [dict get $centers middle]]
  }

  set loose {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    incr count
    if {![dict exists $grouped [$bterm getName]]} { lappend loose [$bterm getName] }
  }
  set text "$count signal ports in [expr {[llength $::south_groups] + [llength $::west_groups]}] groups:\
    [llength $faults] out of place or order, [llength $loose] in no group"
  foreach fault [lrange [concat $faults $loose] 0 2] { append text "; $fault" }
  list [expr {$count > 0 && ![llength $faults] && ![llength $loose]}] $text
}

# The top: supply straps and rails by layer, and the partitions' M6 pins
# reached from M7. Shapes under 1 um are the landing pads of via stacks
# (M3 and M4 between the rails and M5) and are not counted as straps.

proc check_grid {} {
  set faults {}
  set found {}
  set reached {}
  set partitions [lmap inst [macros] { box_of [$inst getBBox] }]
  foreach name {VDD VSS} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "no net $name"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getBottomLayer] getName] ne "M6"} continue
          set center [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
          foreach partition $partitions {
            lassign $partition x0 y0 x1 y1
            lassign $center x y
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { dict incr reached "$name $partition" }
          }
          continue
        }
        if {[microns [expr {max([$box getDX], [$box getDY])}]] < 1.0} continue
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    set layers [lsort [dict keys $layers]]
    if {$layers ne [lsort $::supply_layers]} { lappend faults "$name on [join $layers /]" }
    lappend found "$name [join $layers /]"
  }
  set missed [expr {2 * [llength $partitions] - [dict size $reached]}]
  if {$missed} { lappend faults "$missed partition supplies without M6 to M7 vias" }
  set text "[join $found {, }] (asked [join $::supply_layers /]), M6 to M7 vias on\
    [dict size $reached] of [expr {2 * [llength $partitions]}] partition supplies"
  foreach fault [lrange $faults 0 2] { append text "; $fault" }
  list [expr {![llength $faults]}] $text
}

puts "floorplan and scan of $design in $::env(INPUT_DB)"
if {![info exists floorplan_checks]} {
  set floorplan_checks {utilization halos pins macros scan layers supplies}
}
foreach name $floorplan_checks {
  item $name check_$name
}

if {$failures} {
  puts "FAIL: $failures of [llength $floorplan_checks] checks"
  exit 1
}
puts "PASS: [llength $floorplan_checks] checks"
