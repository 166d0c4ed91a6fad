# chains are stitched by location once the cells have places. Each clock
# gets chains in proportion to its flops, none longer than scan_max_length.
# A chain takes a strip of flops, ordered west to east: up its west half
# and back down its east half, so that it starts and ends near the scan
# ports on the south edge.
set block [ord::get_db_block]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# open scan inputs by clock, each register once (it can be listed twice)
set domains {}
set seen {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_name [$pin instance]]]
    if {$inst eq "NULL" || [dict exists $seen $inst]} continue
    set scan_input [$inst findITerm $scan_input_pin]
    if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} continue
    dict set seen $inst 1
    dict lappend domains [get_name $clock] [list $inst {*}[place_of $inst]]
  }
}
set total [dict size $seen]

# chain ends, west to east
set ends {}
foreach bterm [$block getBTerms] {
  if {[regexp "^${scan_in_bus}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} {
    lassign [[lindex [$bterm getBPins] 0] getBBox] x
    lappend ends [list $bit [$bterm getNet] [[$block findBTerm "$scan_out_bus\[$bit\]"] getNet] [$x xMin]]
  }
}
set ends [lsort -real -index 3 $ends]

set report [open $stage_dir/scan_chains.rpt w]
set next_end 0
dict for {clock flops} $domains {
  set count [llength $flops]
  set chains [expr {max(int(ceil(double($count) / $scan_max_length)),
                        int(round(double($scan_chains) * $count / $total)))}]
  set flops [lsort -integer -index 1 $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    lassign [lindex $ends $next_end] bit scan_in_net scan_out_net
    incr next_end

    # scan_in, then each flop's output into the next flop's scan input
    set source $scan_in_net
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm $scan_input_pin] connect $source
      set source [net_of [$inst findITerm $scan_output_pin]]
    }

    # the port's tie, or the buffer behind it, now carries the last flop
    set driver NULL
    foreach iterm [$scan_out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [string match $tie_pattern [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      set driver NULL
    }
    if {$driver eq "NULL"} {
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$bit"]
      foreach mterm [[$driver getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          [$driver findITerm [$mterm getName]] connect $scan_out_net
        } else {
          set buffer_input [$driver findITerm [$mterm getName]]
        }
      }
      $driver setLocation {*}[lrange [lindex $order end] 1 2]
      $driver setPlacementStatus PLACED
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set buffer_input $iterm }
      }
    }
    $buffer_input connect $source

    puts $report "chain $bit clock $clock length [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
  }
}
close $report

# ties that fed the scan outputs and serve nothing now
foreach inst [$block getInsts] {
  if {![string match $tie_pattern [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {!$loads} { odb::dbInst_destroy $inst }
}
# trace every chain from its scan input to its scan output: each step
# must reach one scan input pin, and the chains together every scan flop.
proc trace_chain {scan_in_net scan_out_net} {
  set net $scan_in_net
  set length 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $::scan_input_pin} { lappend next [$iterm getInst] }
    }
    if {[llength $next] > 1} { error "scan: [$net getName] feeds [llength $next] scan inputs" }
    if {![llength $next]} break
    incr length
    set net [[lindex $next 0] findITerm $::scan_output_pin]
    set net [$net getNet]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] eq $scan_out_net} { return $length }
    }
  }
  error "scan: the chain from [$scan_in_net getName] ends at [$net getName], away from [$scan_out_net getName]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_input_pin] ne "NULL"} { incr scan_flops }
}
set traced 0
foreach end $ends {
  lassign $end bit scan_in_net scan_out_net
  incr traced [trace_chain $scan_in_net $scan_out_net]
}
if {$traced != $scan_flops} { error "scan: chains hold $traced flops of $scan_flops" }
puts "scan stitch: [llength $ends] chains, $traced flops"
