add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, and M6 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run along M4 and meet the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# SRAM pin vias. pdngen widens each M4 enclosure to the whole 96 nm of an
# SRAM's M4 supply pin, and the SRAMs bring no layout, so in the GDS each
# pad stands alone and its 96 nm edges break M4.W.3. Each becomes the wide
# power rule's single cut with no enclosure, 24 nm tall. Where a strap only
# partly covers the end of a pin, its via lies 24 nm from the SRAM's signal
# pins (M4.S.2), and is dropped, since the pin has a via at every other strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set strap_width [expr {round([dict get $strap_m5 -width] * [$block getDbUnitsPerMicron])}]
set cut_height [[$tech findLayer M4] getWidth]

set slim_via [odb::dbVia_create $block sram_pin_via45]
foreach layer {M4 V4 M5} {
  odb::dbBox_create $slim_via [$tech findLayer $layer] [expr {-$strap_width / 2}] [expr {-$cut_height / 2}] \
    [expr {$strap_width / 2}] [expr {$cut_height / 2}]
}

set swapped 0
set dropped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} continue
      set pad [lindex [lmap shape [$via getBoxes] { if {[$shape getTechLayer] eq $m4} { set shape } else continue }] 0]
      if {[$pad getDY] <= $cut_height} continue
      lassign [$box getViaXY] x y
      if {[$pad getDX] == $strap_width} {
        odb::dbSBox_create $swire $slim_via $x $y STRIPE
        incr swapped
      } else {
        incr dropped
      }
      odb::dbSBox_destroy $box
    }
  }
}
puts "sram pin vias: $swapped made single-cut, $dropped dropped at pin ends"
