# plain flops become mux-D scan flops of the same drive and threshold. The
# scan input stays open until the chains are stitched after placement, and
# excluded flops (synchronizers) keep their cell.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
lassign $scan_flop_map flop_pattern twin_name

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub $flop_pattern [[$inst getMaster] getName] $twin_name twin]} continue
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # a new instance of the same name, since the twin has more pins
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm $scan_enable_pin] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops, $kept left out"
