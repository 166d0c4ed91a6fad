set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)

set_thread_count $::env(THREADS)
source flow/asap7.tcl
source flow/$design.cfg.tcl

# views, the partition's abstract and slow view among them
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

# Extraction reaches timing through a SPEF read at each corner. The
# constraints are read again on the extracted tree, for budgets against its
# mean arrival, and the SPEF after them.
proc read_wires {file} {
  foreach corner $::corners {
    read_spef -corner $corner $file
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

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# instance names as written in the RTL, without the netlist's escapes
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# partitions by index, from the instance names
proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$::partition_pattern\$" [plain_name $inst] -> index]} {
      dict set found $index $inst
    }
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

proc write_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}

# standard cells over the rows
proc cell_utilization {} {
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

proc report_stage {name} {
  set file $::stage_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 5 >> $file
  set summary [open $::stage_dir/$name.summary.rpt w]
  puts $summary [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $summary [format "hold worst %.1f ps" [worst_slack -min]]
  puts $summary [format "cells %.1f um2 in %.1f um2 of rows, %.1f%%" {*}[cell_utilization]]
  close $summary
}
