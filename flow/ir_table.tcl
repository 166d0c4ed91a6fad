set level $::env(LEVEL)
source flow/common.tcl

set block [ord::get_db_block]
set scale $::env(IR_SCALE)
set supply $::env(SUPPLY_V)
set limit $::env(IR_LIMIT_PCT)
set power_dir $::env(POWER_DIR)
set load [file tail $power_dir]
set failures {}

proc unescape {name} {
  string map {\\ ""} $name
}

foreach name {instances.rpt srams.tsv inputs.txt} {
  if {![file isfile $power_dir/$name]} {
    puts "FAIL static drop $design: no $power_dir/$name"
    exit 1
  }
}

# power of each cell in watts, from the load's report
set cell_power [dict create]
set file [open $power_dir/instances.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name]} continue
  if {![string is double -strict $total]} continue
  dict set cell_power [unescape $name] $total
}
close $file
set sram_cells [dict create]
set file [open $power_dir/srams.tsv]
while {[gets $file line] >= 0} {
  dict set sram_cells [unescape [lindex [split $line \t] 0]] [lindex [split $line \t] 1]
}
close $file
set file [open $power_dir/inputs.txt]
set activity [lindex [gets $file] 1]
close $file

# SRAMs draw their figure for access on every cycle, in mW
set sram_mw [dict create]
foreach item $::env(SRAM_MW) {
  lassign [split $item =] cell value
  dict set sram_mw $cell $value
}

# standard-cell power of each partition copy, SRAMs left out
set copy_power [dict create]
dict for {name power} $cell_power {
  if {[dict exists $sram_cells $name] || [string first / $name] < 0} continue
  set owner [lindex [split $name /] 0]
  if {![dict exists $copy_power $owner]} {
    dict set copy_power $owner 0.0
  }
  dict set copy_power $owner [expr {[dict get $copy_power $owner] + $power}]
}

# Every instance gets a fixed power, scale times its figure in the report,
# so that nothing falls back to the timer's default activity.
set total 0.0
set missing 0
set placed 0
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $partition_cell} {
      if {![dict exists $copy_power $name]} {
        lappend failures "$name: no power in $power_dir"
        set power 0.0
      } else {
        set power [dict get $copy_power $name]
        dict for {sram cell} $sram_cells {
          if {[string first "$name/" $sram] == 0} {
            set power [expr {$power + [dict get $sram_mw $cell] * 1e-3}]
          }
        }
      }
    } elseif {[dict exists $cell_power $name]} {
      set power [dict get $cell_power $name]
    } else {
      incr missing
      set power 0.0
    }
    incr placed
    set total [expr {$total + $scale * $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
  }

  # Sources: the bump plan's feed points on M9, each a square as wide as
  # a mesh strap.
  source $::env(BUMPS)
  foreach net {VDD VSS} {
    set file [open $stage_dir/$net.vsrc w]
    foreach point $bump_sources($net) {
      lassign $point layer x y
      puts $file "$x, $y, [dict get $mesh_strap -width], [expr {$net eq "VDD" ? $supply : 0.0}]"
    }
    close $file
  }
  set feed "[llength $bump_sources(VDD)] VDD and [llength $bump_sources(VSS)] VSS points of $::env(BUMPS)"
} else {
  # the copy with the highest standard-cell power stands for the partition
  set copy ""
  dict for {name power} $copy_power {
    if {$copy eq "" || $power > [dict get $copy_power $copy]} { set copy $name }
  }
  if {$copy eq ""} {
    puts "FAIL static drop $design: no partition copy in $power_dir/instances.rpt"
    exit 1
  }
  foreach inst [$block getInsts] {
    set name "$copy/[unescape [$inst getName]]"
    set master [$inst getMaster]
    if {[dict exists $sram_cells $name]} {
      set power [expr {[dict get $sram_mw [$master getName]] * 1e-3}]
    } elseif {[dict exists $cell_power $name]} {
      set power [dict get $cell_power $name]
    } else {
      incr missing
      set power 0.0
    }
    incr placed
    set total [expr {$total + $scale * $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
  }
  set feed "every node of the $supply_pin_layer straps, which are the pins"
}

if {$missing > 0.01 * $placed} {
  lappend failures "$missing of $placed instances have no power figure"
}

# drop on each rail, worst at any node and at the cells' supply pins
set rows {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources [expr {$level eq "top" ? [list -vsrc $stage_dir/$net.vsrc] : [list -source_type FULL]}]
  with_output_to_variable log {
    analyze_power_grid -net $net {*}$sources -voltage_file $stage_dir/$net.voltage.csv
  }
  puts $log
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> worst]} {
    lappend failures "$net: no drop reported"
    continue
  }

  # worst pin of the standard cells, and of the partitions at the top
  set cell_worst 0.0
  set part_worst 0.0
  set file [open $stage_dir/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$level eq "top" && [regexp "^$partition_pattern\$" [unescape $name]]} {
      set part_worst [expr {max($part_worst, $drop)}]
    } else {
      set cell_worst [expr {max($cell_worst, $drop)}]
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $supply}]
  set part_column [expr {$level eq "top" ? [format %.2f [expr {1e3 * $part_worst}]] : "-"}]
  lappend rows [format "%-14s %-4s %9.1f %10.2f %10.3f %10.2f %14s %8.2f  %s" $design $net [expr {1e3 * $total}] \
    [expr {1e3 * $worst}] $percent [expr {1e3 * $cell_worst}] $part_column $limit \
    [expr {$percent <= $limit ? "ok" : "over"}]]
  if {$percent > $limit} {
    lappend failures [format "%s %s: %.3f%% drop, limit %s%%" $design $net $percent $limit]
  }
}

set report [open $::env(REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "static drop at $scale x $load power, supply $supply V, $design ($::env(INPUT_DB))"
say "cell power: $scale x each cell's figure in $power_dir (activity $activity)"
say "SRAMs: $scale x [join [lmap {cell value} $sram_mw { format {%s mW (%s)} $value $cell }] {, }], access on every cycle"
if {$level eq "top"} {
  say "partitions: $scale x each copy's standard cells plus its SRAMs, drawn at its M6 pins"
} else {
  say "cells from copy $copy, the one of highest standard-cell power"
}
say "fed at: $feed"
say "drop mV is the worst node of the rail, cells mV and partitions mV the worst at their supply pins"
say [format "%-14s %-4s %9s %10s %10s %10s %14s %8s" level net "power mW" "drop mV" "drop %" "cells mV" "partitions mV" "limit %"]
foreach row $rows {
  say $row
}
if {$missing} {
  say "$missing of $placed instances without a power figure, taken as 0"
}
foreach failure $failures {
  say "  $failure"
}
if {[llength $failures]} {
  say "FAIL static drop $design"
  close $report
  exit 1
}
say "PASS static drop $design"
close $report
