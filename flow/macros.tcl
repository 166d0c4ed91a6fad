# level's arrangement: proc macro_plan {x0 y0 x1 y1} gives {name x y orient} rows
if {[file exists flow/$design.macros.tcl]} {
  source flow/$design.macros.tcl
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# footprints grown by the halo and clipped to the core
proc halo_boxes {plan core} {
  lassign $core cx0 cy0 cx1 cy1
  set boxes {}
  foreach row $plan {
    lassign $row name x y
    lassign [macro_size $name] width height
    lappend boxes [list [expr {max($cx0, $x - $::macro_halo)}] [expr {max($cy0, $y - $::macro_halo)}] \
      [expr {min($cx1, $x + $width + $::macro_halo)}] [expr {min($cy1, $y + $height + $::macro_halo)}]]
  }
  return $boxes
}

# area of a union of boxes, by cutting the plane at every box edge
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $xa && $xb <= $bx1 && $by0 <= $ya && $yb <= $by1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc place_plan {plan} {
  foreach row $plan {
    lassign $row name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}

# keep-outs: a gap narrower than narrow_channel between two halos, or
# between a halo and the core edge, gets a hard blockage
proc block_narrow_channels {boxes core} {
  lassign $core cx0 cy0 cx1 cy1
  set outside [list [list [expr {$cx0 - 1}] $cy0 $cx0 $cy1] [list $cx1 $cy0 [expr {$cx1 + 1}] $cy1] \
    [list $cx0 [expr {$cy0 - 1}] $cx1 $cy0] [list $cx0 $cy1 $cx1 [expr {$cy1 + 1}]]]
  set all [concat $boxes $outside]
  set gaps {}
  foreach a $all {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $all {
      lassign $b bx0 by0 bx1 by1
      # b to the right of a, beside it
      if {$bx0 > $ax1 && $bx0 - $ax1 < $::narrow_channel && min($ay1, $by1) > max($ay0, $by0)} {
        lappend gaps [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      }
      # b above a
      if {$by0 > $ay1 && $by0 - $ay1 < $::narrow_channel && min($ax1, $bx1) > max($ax0, $bx0)} {
        lappend gaps [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      }
    }
  }
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set gaps [lsort -unique $gaps]
  foreach gap $gaps {
    lassign [lmap value $gap { expr {round($value * $unit)} }] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts "keep-out [format {%.2f %.2f %.2f %.2f} {*}$gap]"
  }
  return [llength $gaps]
}

# every signal pin of a macro on a track of its layer
proc check_macro_pins {} {
  set block [ord::get_db_block]
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        set box [lindex [$mpin getGeometry] 0]
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        set transform [odb::dbTransform]
        $transform setOrient [$inst getOrient]
        $transform setOffset [$inst getOrigin]
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lassign [$grid getGridPatternY 0] origin count step
          set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
        } else {
          lassign [$grid getGridPatternX 0] origin count step
          set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
        }
        if {($center - $origin) % $step} {
          incr bad
          if {$bad <= 5} { puts "off track: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
      }
    }
  }
  if {$bad} { error "$bad macro pins off their tracks" }
}
