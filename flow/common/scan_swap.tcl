set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set tie_master [$db findMaster [lindex $tie_low 0]]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan inputs wait on one tie net until the chains are stitched after global placement
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
    $iterm disconnect
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop, $kept kept as plain flops"
