set level $::env(LEVEL)
set database $::env(DB)
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]
set limit 32.0

read_db $database
set block [ord::get_db_block]

# macros, partitions, fill, taps and decaps are not counted
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  lappend cells $inst
}
if {![llength $cells]} {
  puts "slvt-share: FAIL $level has no standard cells in $database"
  exit 1
}

# The self-test swaps a third of the cells to their SLVT twins, which share the footprint, and must see the check fail.
if {$self_test} {
  set swapped 0
  set wanted [expr {int(ceil([llength $cells] / 3.0))}]
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regsub {_(R|L)$} $name _SL twin]} {
      continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
    if {$swapped >= $wanted} {
      break
    }
  }
  puts "slvt-share: self-test swapped $swapped cells to SLVT"
}

set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst $cells {
  if {[regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [llength $cells]
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt-share: %s cells %d, RVT %d, LVT %d, SLVT %d, other %d" $level $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other]]
if {$share > $limit} {
  puts [format "slvt-share: FAIL %s SLVT share %.2f%% is above %.0f%%" $level $share $limit]
  exit 1
}
puts [format "slvt-share: %s SLVT share %.2f%%, limit %.0f%%" $level $share $limit]
