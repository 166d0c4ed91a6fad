set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)

set_thread_count $::env(THREADS)
source flow/asap7.tcl
source flow/$design.cfg.tcl
source flow/macros.tcl

# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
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
set_dont_use $::env(DONT_USE)

proc write_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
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
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match $::clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
          incr gated
        }
      }
    }
  }
  list $flops $gated $flavors
}

proc report_stage {name} {
  set file $::stage_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 5 >> $file
  set summary [open $::stage_dir/$name.summary.rpt w]
  puts $summary [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $summary [format "hold worst %.1f ps" [worst_slack -min]]
  puts $summary [format "cells %.1f um2 in %.1f um2 free, %.1f%%" {*}[free_area_utilization]]
  lassign [cell_mix] flops gated flavors
  puts $summary [format "flops %d, behind clock gates %d (%.1f%%)" $flops $gated [expr {100.0 * $gated / max(1, $flops)}]]
  set total [tcl::mathop::+ {*}[dict values $flavors]]
  dict for {flavor count} $flavors {
    puts $summary [format "%-4s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  close $summary
}
