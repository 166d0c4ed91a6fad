# The top's chains are stitched by location once the cells have places.
# Chains 0 to 127 pass through the partitions and stay as they are. Each
# clock gets its own chains: the axi_clk and tck flops one each, and the
# core_clk flops the rest, cut into slices south to north of equal length.
# All scan ports stand on the west edge, so a chain runs east along the
# south half of its slice and back west along the north half, and both of
# its ends lie near the ports.
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# scan flops with an open scan input, by clock
set domains {}
set seen {}
foreach clock {core_clk axi_clk tck} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$block findInst [get_name [$pin instance]]]
    if {$inst eq "NULL" || [dict exists $seen $inst]} continue
    set scan_input [$inst findITerm $scan_input_pin]
    if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} continue
    dict set seen $inst 1
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
  }
}

# chains of each clock, from the configuration's list
set chains {}
for {set chain $scan_first_chain} {$chain <= $scan_last_chain} {incr chain} {
  if {[dict exists $scan_chain_clocks $chain]} {
    dict lappend chains [dict get $scan_chain_clocks $chain] $chain
  } else {
    dict lappend chains core_clk $chain
  }
}

set report [open $stage_dir/scan_chains.rpt w]
set stitched 0
dict for {clock flops} $domains {
  set numbers [dict get $chains $clock]
  set count [llength $flops]
  if {$count > [llength $numbers] * $scan_max_length} {
    error "scan: $count $clock flops need more than [llength $numbers] chains"
  }
  set flops [lsort -integer -index 2 $flops]

  foreach chain $numbers position [lsearch -all $numbers *] {
    set slice [lrange $flops [expr {$position * $count / [llength $numbers]}] \
                 [expr {($position + 1) * $count / [llength $numbers] - 1}]]
    set half [expr {[llength $slice] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]

    # scan_in, then each flop's output into the next flop's scan input
    set source [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm $scan_input_pin] connect $source
      set source [output_net [$inst findITerm $scan_output_pin]]
    }

    # The port's driver now carries the last flop: a tie gives way to a new
    # buffer, and a buffer that synthesis put behind a tie is reused.
    set scan_out_net [port_net "scan_out\[$chain\]"]
    set driver NULL
    foreach iterm [$scan_out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [string match $tie_pattern [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      set driver NULL
    }
    if {$driver eq "NULL"} {
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
      foreach mterm [[$driver getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          [$driver findITerm [$mterm getName]] connect $scan_out_net
        }
      }
      $driver setLocation {*}[lrange [lindex $order end] 1 2]
      $driver setPlacementStatus PLACED
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      error "scan: scan_out\[$chain\] is driven by [$driver getName], which is no buffer"
    }
    [lindex $inputs 0] connect $source

    incr stitched [llength $order]
    puts $report "chain $chain clock $clock length [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
  }
}
close $report

# ties that fed the scan outputs and serve nothing now
foreach inst [$block getInsts] {
  if {![string match $tie_pattern [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {!$loads} { odb::dbInst_destroy $inst }
}

# Trace each top chain from its scan input to its scan output: every step
# must reach exactly one scan input, and the chains together every flop
# that was waiting for one.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $::scan_input_pin} { lappend next [$iterm getInst] }
    }
    if {[llength $next] > 1} { error "scan: [$net getName] feeds [llength $next] scan inputs" }
    if {![llength $next]} break
    incr length
    set net [[[lindex $next 0] findITerm $::scan_output_pin] getNet]
  }
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers [llength [lmap iterm [$end getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
  if {$drivers != 1} { error "scan: scan_out\[$chain\] has $drivers drivers" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] eq $end} { return $length }
    }
  }
  error "scan: chain $chain ends at [$net getName], away from scan_out\[$chain\]"
}

set traced 0
for {set chain $scan_first_chain} {$chain <= $scan_last_chain} {incr chain} {
  incr traced [trace_chain $chain]
}
set open 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm $scan_input_pin]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} { incr open }
}
if {$traced != $stitched || $stitched != [dict size $seen] || $open} {
  error "scan: chains hold $traced flops, $stitched stitched, [dict size $seen] waiting, $open still open"
}
puts "scan stitch: [expr {$scan_last_chain - $scan_first_chain + 1}] chains, $traced flops"
