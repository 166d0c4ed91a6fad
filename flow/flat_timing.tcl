set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set top $::env(TOP_DESIGN)
set part $::env(PART_DESIGN)
set started [clock seconds]

set_thread_count $::env(THREADS)

# inputs
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF MODE_SDC} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name ($::env($name)) is missing"
  }
}

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */$part]]} {
  error "flat timing: a Liberty view of $part is loaded, so its copies would not be read flat"
}

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design $top

# every copy linked to the netlist, and no logic cell left without a view
set copies [get_cells -quiet -filter "ref_name == $part"]
if {![llength $copies]} {
  error "flat timing: $top holds no instance of $part"
}
foreach copy $copies {
  if {![get_property $copy is_hierarchical]} {
    error "flat timing: [get_full_name $copy] is an empty box, $part was not found in $::env(PART_NETLIST)"
  }
}
set boxes {}
foreach cell [get_cells -hierarchical -quiet -filter "liberty_cell == NULL"] {
  if {![get_property $cell is_hierarchical]} {
    dict set boxes [get_property $cell ref_name] $cell
  }
}
dict for {ref cell} $boxes {
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    error "flat timing: $ref has no timing view ([get_full_name $cell])"
  }
}

# The BIST engine sets bist_select_q as a run starts, and only ctl_reset
# clears it, so it stays at 1 for the whole BIST run and the SRAM address,
# data and enables come from the engine alone. The top's bist SDC cannot
# reach it inside the copies, so it is held here in every copy as the
# partition's bist SDC holds it, on QN where the flop has no Q.
set select_registers 0
set select_pins {}
if {$mode eq "bist"} {
  set bits {}
  foreach copy $copies {
    set name [get_full_name $copy]
    set cells [get_cells -quiet $name/$::env(BIST_SELECT)]
    if {![llength $cells]} {
      error "flat timing: no BIST select register $::env(BIST_SELECT) in $name"
    }
    lappend bits [llength $cells]
    foreach cell $cells {
      set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {![llength $pins]} {
        error "flat timing: [get_full_name $cell] has no output to hold"
      }
      foreach pin $pins {
        set value [expr {[string match */QN [get_full_name $pin]] ? 0 : 1}]
        set_case_analysis $value $pin
        lappend select_pins $pin
      }
    }
  }
  if {[llength [lsort -unique $bits]] != 1} {
    error "flat timing: the copies hold different numbers of BIST select bits ($bits)"
  }
  set select_registers [::tcl::mathop::+ {*}$bits]
}

# wires of the top, then of each copy
proc read_wires {} {
  read_spef $::env(TOP_SPEF)
  foreach copy $::copies {
    read_spef -path [get_full_name $copy] $::env(PART_SPEF)
  }
}

# The budgets count from the mean arrival over both levels, so the SDC is
# read again once the tree is timed, and the wires after it, because a load
# set later is timed wrongly until then.
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_wires
set clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_wires

# Every driver with a load must carry parasitics. A listed driver is charged
# to the copy that holds it, or to the top, and one that cannot be found is
# taken as loaded.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loaded [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "input"} {
        set loaded 1
        break
      }
    }
    if {!$loaded} continue
  }
  set owner $top
  if {[string first / $name] > 0} {
    set owner [string map {\\ ""} [lindex [split $name /] 0]]
  }
  dict lappend bare $owner [string map {\\ ""} $name]
}
if {[regexp {Found (\d+) partially} $annotation -> partial] && $partial > 0} {
  error "flat timing: $partial drivers carry parasitics only in part"
}
if {[dict size $bare]} {
  set counts [lmap {owner pins} $bare { string cat "$owner [llength $pins] (e.g. [lindex $pins 0])" }]
  error "flat timing: loaded drivers without parasitics: [join $counts {, }]"
}

# Port budgets count from the mean clock arrival over the session's
# registers, here those of both levels, where sign-off counts the top's own.
# Paths between registers carry the verdict, and the worst over all paths,
# ports included, is kept beside it.
proc worst_between_registers {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -from [all_registers] -to [all_registers] \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "flat timing: no $delay path between registers"
  }
  get_property $path slack
}
set setup_wns [worst_between_registers max]
set hold_wns [worst_between_registers min]
set port_setup_wns [worst_slack -max]
set port_hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# worst paths across a partition edge
proc worst_path {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {none - -}
  }
  list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set boundary [get_pins -of_objects $copies]
foreach {check delay} {setup max hold min} {
  set crossing($check) [worst_path $delay -through $boundary]
}

# SRAM inputs, and those reached from registers outside the BIST engine,
# which the bist mode must leave without a path
set sram_inputs [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "is_memory"] \
  -filter "direction == input && !is_clock"]
if {![llength $sram_inputs]} {
  error "flat timing: no SRAM input pins found"
}
set datapath_registers {}
foreach cell [all_registers -cells] {
  if {![string match */u_mbist.* [string map {\\ ""} [get_full_name $cell]]]} {
    lappend datapath_registers $cell
  }
}
foreach {check delay} {setup max hold min} {
  set sram($check) [worst_path $delay -to $sram_inputs]
  set sram_datapath($check) [worst_path $delay -from $datapath_registers -to $sram_inputs]
}

# paths between core_clk and axi_clk, each way
set crossing_report $out/clock_crossing.rpt
file delete $crossing_report
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  foreach {check delay} {setup max hold min} {
    set clocks($launch,$capture,$check) [worst_path $delay -from [get_clocks $launch] -to [get_clocks $capture]]
    report_checks -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
      -format full_clock_expanded >> $crossing_report
  }
}

# Clock arrival at the rising core_clk edge, midway between early and late,
# so that the derates do not widen the spread. Clock gates are no sinks, and
# the SRAMs are reported apart from the registers.
set registers {}
set srams {}
set unclocked 0
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  set arrival [expr {($late + $early) / 2.0}]
  if {[get_property $cell is_memory]} {
    lappend srams [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
if {![llength $registers]} {
  error "flat timing: no core_clk register has a clock arrival"
}
set registers [lsort -real -index 0 $registers]
set earliest [lindex $registers 0]
set latest [lindex $registers end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set srams [lsort -real -index 0 $srams]

# reports
set report $out/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay max -through $boundary -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -path_delay min -through $boundary -format full_clock_expanded >> $report
report_clock_latency -clock core_clk >> $report

set file [open $out/clock_arrival.rpt w]
puts $file [format "core_clk registers %d, unclocked %d, spread %.1f ps" [llength $registers] $unclocked $skew]
foreach entry [concat [lrange $registers 0 9] [lrange $registers end-9 end]] {
  puts $file [format "%8.1f  %s" {*}$entry]
}
puts $file [format "\nSRAM clock pins %d" [llength $srams]]
foreach entry $srams {
  puts $file [format "%8.1f  %s" {*}$entry]
}
close $file

set file [open $out/flat.summary w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file [format "setup_wns %.1f\nsetup_tns %.1f\nhold_wns %.1f\nhold_tns %.1f" $setup_wns $setup_tns $hold_wns $hold_tns]
puts $file [format "all_setup_wns %.1f\nall_hold_wns %.1f" $port_setup_wns $port_hold_wns]
puts $file [format "skew %.1f\nregisters %d\nunclocked %d" $skew [llength $registers] $unclocked]
puts $file [format "earliest %s %.1f\nlatest %s %.1f" [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
if {[llength $srams]} {
  puts $file [format "srams %d %.1f %.1f" [llength $srams] [lindex $srams 0 0] [lindex $srams end 0]]
}
foreach check {setup hold} {
  puts $file "crossing_$check [join $crossing($check)]"
}
foreach check {setup hold} {
  puts $file "sram_$check [join $sram($check)]"
  puts $file "sram_datapath_$check [join $sram_datapath($check)]"
}
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  foreach check {setup hold} {
    puts $file "clocks_${launch}_${capture}_$check [join $clocks($launch,$capture,$check)]"
  }
}
puts $file "bist_select $select_registers [llength $select_pins]"
puts $file "copies [llength $copies]"
puts $file "seconds [expr {[clock seconds] - $started}]"
close $file
