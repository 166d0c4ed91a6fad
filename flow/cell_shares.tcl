set level $::env(LEVEL)
source flow/common.tcl

set block [ord::get_db_block]
set clock_gate_cells $::env(CLOCK_GATES)
set left_out {fill FILLER* tap TAPCELL* decap DECAP*}

# What drives a clock net, looking back through the tree's buffers and
# inverters: a clock gate, a port, or some other cell.
set sources [dict create]
proc clock_source {net} {
  global sources clock_gate_cells
  if {[dict exists $sources $net]} {
    return [dict get $sources $net]
  }
  set source none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs [lmap term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set term
    }]
    if {[string match $clock_gate_cells [$master getName]]} {
      set source gate
    } elseif {![$master isBlock] && ![$master isSequential] && [llength $inputs] == 1} {
      set source [clock_source [[lindex $inputs 0] getNet]]
    } else {
      set source [list cell [$master getName]]
    }
  }
  dict set sources $net $source
  return $source
}

# cells by threshold flavor, flops by what clocks them, blocks apart
foreach name {blocks excluded flavors ports ungated} {
  set $name [dict create]
}
set flops 0
set gated 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr blocks $name
    continue
  }
  set kind ""
  foreach {label pattern} $left_out {
    if {[string match $pattern $name]} { set kind $label }
  }
  if {$kind ne ""} {
    dict incr excluded $kind
    continue
  }
  incr cells
  set flavor other
  regexp $::env(VT_OF_CELL) $name -> flavor
  dict incr flavors $flavor

  if {![$master isSequential] || [string match $clock_gate_cells $name]} continue
  incr flops
  set source none
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      set source [clock_source [$iterm getNet]]
    }
  }
  if {$source eq "gate"} {
    incr gated
  } elseif {[lindex $source 0] eq "port"} {
    dict incr ports [lindex $source 1]
  } else {
    dict incr ungated $source
  }
}
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set counts [dict create flops $flops gated $gated cells $cells slvt $slvt ports $ports blocks $blocks]

set file [open $::env(COUNTS) w]
puts $file $counts
close $file

proc percent {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 0.0}
}

# A partition's flops fed straight from one of its ports count as gated
# only where the top drives that port from a clock gate.
set rows {}
set failures {}
set gated_min $::env(GATED_MIN_PCT)
set slvt_max $::env(SLVT_MAX_PCT)
proc add_row {label copies flops gated from_ports cells slvt} {
  global rows failures gated_min slvt_max
  set gated_share [percent $gated $flops]
  set slvt_share [percent $slvt $cells]
  lappend rows [format "%-22s %6s %8d %8d %8d %8.1f %9d %8d %7.1f" $label $copies $flops $gated $from_ports \
    $gated_share $cells $slvt $slvt_share]
  if {$gated_share < $gated_min} {
    lappend failures [format "%s: %.1f%% of flops gated, below %s%%" $label $gated_share $gated_min]
  }
  if {$slvt_share > $slvt_max} {
    lappend failures [format "%s: %.1f%% SLVT cells, above %s%%" $label $slvt_share $slvt_max]
  }
}

set port_fed [tcl::mathop::+ 0 {*}[dict values $ports]]
if {$level eq "top"} {
  set file [open $::env(PART_COUNTS)]
  set part [read $file]
  close $file
  set part_ports [tcl::mathop::+ 0 {*}[dict values [dict get $part ports]]]
  add_row "top cells" 1 $flops $gated $port_fed $cells $slvt

  # each copy's flops fed from its ports, and whether the top gates those ports
  set count 0
  set copy_gated 0
  set ungated_copies {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $partition_cell} continue
    incr count
    dict for {port fed} [dict get $part ports] {
      set net [[$inst findITerm $port] getNet]
      if {$net ne "NULL" && [clock_source $net] eq "gate"} {
        incr copy_gated $fed
      } else {
        lappend ungated_copies "[plain_name $inst]/$port"
      }
    }
  }
  set part_gated [dict get $part gated]
  if {![llength $ungated_copies]} {
    incr part_gated $part_ports
  }
  add_row $partition_cell $count [dict get $part flops] $part_gated $part_ports \
    [dict get $part cells] [dict get $part slvt]
  add_row "whole design" "" \
    [expr {$flops + $count * [dict get $part flops]}] \
    [expr {$gated + $count * [dict get $part gated] + $copy_gated}] \
    [expr {$port_fed + $count * $part_ports}] \
    [expr {$cells + $count * [dict get $part cells]}] \
    [expr {$slvt + $count * [dict get $part slvt]}]
} else {
  add_row $design 1 $flops $gated $port_fed $cells $slvt
}

set report [open $::env(REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}
say "gated flops and SLVT cells, $design ($::env(INPUT_DB))"
say [format "%-22s %6s %8s %8s %8s %8s %9s %8s %7s" level copies flops gated "by port" "gated %" cells SLVT "SLVT %"]
foreach row $rows {
  say $row
}
say "flavors at this level: [join [lmap {flavor number} $flavors { format {%s %d} $flavor $number }] {, }]"
say "blocks apart: [join [lmap {name number} $blocks { format {%d %s} $number $name }] {, }]"
say "left out of the cells: [join [lmap {kind number} $excluded { format {%d %s} $number $kind }] {, }]"
dict for {port number} $ports {
  say "$number flops clocked straight from port $port"
}
dict for {source number} $ungated {
  say "$number flops clocked from $source, no clock gate"
}
if {$level eq "top"} {
  say "blocks in each $partition_cell: [join [lmap {name number} [dict get $part blocks] { format {%d %s} $number $name }] {, }]"
  foreach pin $ungated_copies {
    say "$pin: not driven from a clock gate"
  }
}
say "limits: at least $gated_min% of flops behind a clock gate ($clock_gate_cells), at most $slvt_max% SLVT"
foreach failure $failures {
  say "  $failure"
}
if {[llength $failures]} {
  say "FAIL cell shares $design"
  close $report
  exit 1
}
say "PASS cell shares $design"
close $report
