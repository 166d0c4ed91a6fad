set load $::env(LOAD)
set out_dir $::env(OUT_DIR)
set activity_dir $::env(ACTIVITY_DIR)

set_thread_count $::env(THREADS)
file mkdir $out_dir

set inputs [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(PART_SPEF)]
if {$::env(TOP_SPEF) ne ""} {
  lappend inputs $::env(TOP_SPEF)
}
foreach input $inputs {
  if {![file isfile $input]} {
    puts "FAIL power $load: no file $input"
    exit 1
  }
}

# activity of the load, SAIF ahead of VCD
set activity ""
foreach extension {saif vcd} {
  if {[file exists $activity_dir/$load.$extension]} {
    set activity $activity_dir/$load.$extension
    break
  }
}
if {$activity eq ""} {
  puts "FAIL power $load: no $activity_dir/$load.saif or $load.vcd"
  exit 1
}

# typical views, both levels' netlists in one hierarchy
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design -hier $::env(TOP_DESIGN)
read_sdc $::env(TOP_SDC)

# Each partition copy takes the partition's own extraction. The top's
# file may be left out while the top has none, and the table says so.
set partitions [get_cells -filter "ref_name == $::env(PART_DESIGN)" *]
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PART_SPEF)
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}

if {[file extension $activity] eq ".saif"} {
  read_saif -scope $::env(ACTIVITY_SCOPE) $activity
} else {
  read_vcd -scope $::env(ACTIVITY_SCOPE) $activity
}

# reports for the table
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
report_activity_annotation > $out_dir/annotation.rpt
report_power > $out_dir/power.rpt
report_power -instances $leaves -digits 6 > $out_dir/instances.rpt

# SRAM instances with the share of cycles that their enable is high
set sram_enable_pin ce_in
set file [open $out_dir/srams.tsv w]
foreach cell $::env(SRAM_CELLS) {
  foreach sram [get_cells -hierarchical -filter "ref_name == $cell" *] {
    lassign [get_property [get_pins [get_full_name $sram]/$sram_enable_pin] activity] rate duty origin
    puts $file [join [list [get_full_name $sram] $cell $duty $origin] \t]
  }
}
close $file

set file [open $out_dir/inputs.txt w]
puts $file "activity $activity"
puts $file "scope $::env(ACTIVITY_SCOPE)"
puts $file "top_netlist $::env(TOP_NETLIST)"
puts $file "top_spef $::env(TOP_SPEF)"
puts $file "part_netlist $::env(PART_NETLIST)"
puts $file "part_spef $::env(PART_SPEF)"
puts $file "partitions [llength $partitions]"
close $file
puts "power $load: [llength $leaves] cells, activity $activity"
