set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)

set_thread_count $::env(THREADS)
source flow/asap7.tcl
source flow/$design.cfg.tcl
source flow/macros.tcl

# views, at the top with the partition's abstract and slow view among them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# the slow corner alone, or slow and fast where a stage sets corners
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# design: the netlist for the first stage, else the previous checkpoint
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $::env(INPUT_NETLIST)
  link_design $design
}

read_sdc $::env(SDC)
source $::env(WIRE_RC)

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE)

# options that only the tool of the step takes, from its hook file
proc step_options {step} {
  return {}
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Extraction reaches timing through a SPEF, which is kept beside the
# stage's database and read at each corner. The constraints are read again
# on the extracted tree, for budgets against its mean arrival, and the SPEF
# after them, since a load set later is timed wrongly until then.
proc read_wires {file} {
  if {[info exists ::corners]} {
    foreach corner $::corners {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}

proc extract_wires {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::stage_dir/$name.spef
  read_wires $::stage_dir/$name.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_wires $::stage_dir/$name.spef
}

# Setup, then hold with hold_margin in hand, and setup again, since hold
# buffers on the input ports take a few ps from their setup paths. A level
# whose hold repair needs more buffers than the default share of the cells
# sets hold_buffer_percent.
proc repair_setup_and_hold {} {
  set hold_options [list -hold_margin $::hold_margin]
  if {[info exists ::hold_buffer_percent]} {
    lappend hold_options -max_buffer_percent $::hold_buffer_percent
  }
  repair_timing -setup
  repair_timing -hold {*}$hold_options
  repair_timing -setup
  detailed_placement
  check_placement -verbose
}

proc write_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# instance names as written in the RTL, without the netlist's escapes
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# the top's partitions by index, from the instance names
proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$::partition_pattern\$" [plain_name $inst] -> index]} {
      dict set found $index $inst
    }
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

# standard cells, taps included, over the core less the macros and their halos
proc free_area_utilization {} {
  set block [ord::get_db_block]
  set core [lmap value [[$block getCoreArea] ll] { microns $value }]
  lappend core {*}[lmap value [[$block getCoreArea] ur] { microns $value }]
  set plan {}
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend plan [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
    } else {
      set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  lassign $core x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area [halo_boxes $plan $core]]}]
  list $cells $free [expr {100.0 * $cells / $free}]
}

# standard cells over the rows
proc row_area_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
  }
  list $cells $rows [expr {100.0 * $cells / $rows}]
}

# first cell ahead of a clock net that is not a buffer or inverter of the tree
proc clock_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set inputs [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set master [[$driver getMaster] getName]
    if {[llength $inputs] != 1} { return $master }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { return $master }
  }
  return ""
}

# flops behind a clock gate, and cells by threshold flavor (taps aside)
proc cell_mix {} {
  set flops 0
  set gated 0
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_cell} continue
    if {[regexp $::env(VT_OF_CELL) [$master getName] -> flavor]} { dict incr flavors $flavor }
    if {![$master isSequential] || [string match $::clock_gate_pattern [$master getName]]} continue
    incr flops
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
      if {[string match $::clock_gate_pattern [clock_driver [$iterm getNet]]]} { incr gated }
    }
  }
  list $flops $gated $flavors
}

# worst setup and hold at each corner of the session, added to the stage's summary
proc report_corners {name {extra ""}} {
  set summary [open $::stage_dir/$name.summary.rpt a]
  foreach corner $::corners {
    puts $summary [format "%-5s setup wns %.1f ps, hold wns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  if {$extra ne ""} { puts $summary $extra }
  close $summary
}

proc report_stage {name} {
  set file $::stage_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 5 >> $file
  set summary [open $::stage_dir/$name.summary.rpt w]
  puts $summary [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $summary [format "hold worst %.1f ps" [worst_slack -min]]
  puts $summary [format "cells %.1f um2 in %.1f um2 free, %.1f%%" {*}[free_area_utilization]]
  puts $summary [format "cells %.1f um2 in %.1f um2 of rows, %.1f%%" {*}[row_area_utilization]]
  lassign [cell_mix] flops gated flavors
  puts $summary [format "flops %d, behind clock gates %d (%.1f%%)" $flops $gated [expr {100.0 * $gated / max(1, $flops)}]]
  set total [tcl::mathop::+ {*}[dict values $flavors]]
  dict for {flavor count} $flavors {
    puts $summary [format "%-4s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  close $summary
}
