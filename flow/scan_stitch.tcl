# Chains are stitched by location once the cells have places. A level owns
# chains scan_first_chain to scan_last_chain (0 to scan_chains - 1 if it
# names no range), and chain N runs from bit N of the scan input bus to bit
# N of the scan output bus. The chains listed in scan_chain_clocks take the
# flops of that clock, and the rest share the core_clk flops in slices of
# equal length. Slices are cut along the edge that holds the scan ports,
# and a chain runs away from the edge in one half of its slice and back in
# the other, so that both of its ends lie near the ports. Chains that pass
# through a block stay as they are.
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

# chain numbers and their clocks
if {![info exists scan_first_chain]} {
  set scan_first_chain 0
  set scan_last_chain [expr {$scan_chains - 1}]
}
if {![info exists scan_chain_clocks]} {
  set scan_chain_clocks {}
}
set chains {}
for {set chain $scan_first_chain} {$chain <= $scan_last_chain} {incr chain} {
  if {[dict exists $scan_chain_clocks $chain]} {
    dict lappend chains [dict get $scan_chain_clocks $chain] $chain
  } else {
    dict lappend chains core_clk $chain
  }
}

# scan flops with an open scan input, by clock, each register once (it can be listed twice)
set domains {}
set seen {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_name [$pin instance]]]
    if {$inst eq "NULL" || [dict exists $seen $inst]} continue
    set scan_input [$inst findITerm $scan_input_pin]
    if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} continue
    dict set seen $inst 1
    lassign [$inst getLocation] x y
    dict lappend domains [get_name $clock] [list $inst $x $y]
  }
}

# slices side by side in x for ports on the south or north edge, one above
# the other in y for ports on the west or east edge
set die [$block getDieArea]
lassign [[lindex [[$block findBTerm "$scan_in_bus\[$scan_first_chain\]"] getBPins] 0] getBBox] port
if {[$port xMin] <= [$die xMin] || [$port xMax] >= [$die xMax]} {
  set across 2
  set along 1
} else {
  set across 1
  set along 2
}

set report [open $stage_dir/scan_chains.rpt w]
set stitched 0
dict for {clock flops} $domains {
  if {![dict exists $chains $clock]} {
    error "scan: no chain takes the [llength $flops] $clock flops"
  }
  set numbers [dict get $chains $clock]
  set count [llength $flops]
  if {$count > [llength $numbers] * $scan_max_length} {
    error "scan: $count $clock flops need more than [llength $numbers] chains"
  }
  set flops [lsort -integer -index $across $flops]

  foreach chain $numbers position [lsearch -all $numbers *] {
    set slice [lrange $flops [expr {$position * $count / [llength $numbers]}] \
                 [expr {($position + 1) * $count / [llength $numbers] - 1}]]
    set half [expr {[llength $slice] / 2}]
    set order [concat [lsort -integer -index $along [lrange $slice 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index $along [lrange $slice $half end]]]

    # scan_in, then each flop's output into the next flop's scan input
    set source [port_net "$scan_in_bus\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm $scan_input_pin] connect $source
      set source [output_net [$inst findITerm $scan_output_pin]]
    }

    # The port's driver now carries the last flop: a tie gives way to a new
    # buffer, and a buffer that synthesis put behind a tie is reused.
    set scan_out_net [port_net "$scan_out_bus\[$chain\]"]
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
      error "scan: $scan_out_bus\[$chain\] is driven by [$driver getName], which is no buffer"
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

# Trace each chain from its scan input to its scan output: every step must
# reach exactly one scan input, and the chains together every flop that
# was waiting for one.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "$::scan_in_bus\[$chain\]"] getNet]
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
  set end [[$block findBTerm "$::scan_out_bus\[$chain\]"] getNet]
  set drivers [llength [lmap iterm [$end getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
  if {$drivers != 1} { error "scan: $::scan_out_bus\[$chain\] has $drivers drivers" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] eq $end} { return $length }
    }
  }
  error "scan: chain $chain ends at [$net getName], away from $::scan_out_bus\[$chain\]"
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
