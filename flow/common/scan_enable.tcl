# The scan enable reaches every flop and clock gate. The resizer strings such a net into one chain of buffers (over
# 2 ns on kfd_screen), so it is built here as a three-level tree over bins of the placed loads: a buffer for each
# 10 um bin of pins, one for each 30 um bin of those, and one for each 90 um bin of the second level. With two
# levels, a 50 um bin's buffer drove leaves spread over 60 x 70 um once placed, at 369 ps of slew.
set block [ord::get_db_block]

# orders pins by row, then along it
proc compare_by_row {first second} {
  lassign [[$first getInst] getLocation] first_x first_y
  lassign [[$second getInst] getLocation] second_x second_y
  if {$first_y != $second_y} {
    return [expr {$first_y < $second_y ? -1 : 1}]
  }
  return [expr {$first_x < $second_x ? -1 : ($first_x > $second_x ? 1 : 0)}]
}

# Moves the loads into one new net and buffer per bin, and returns the new buffers' inputs. A bin with more than
# max_count loads is cut into rows of at most that many, since a BUFx6f leaf over the 78 flops of a 10 um bin in
# kfd_refine's merge table read 323 ps of slew at placement.
proc buffer_by_bins {iterms size max_count prefix master} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu $size]
  set bins {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
  }
  set groups {}
  dict for {key members} $bins {
    set sorted [lsort -command compare_by_row $members]
    set count [expr {([llength $sorted] + $max_count - 1) / $max_count}]
    for {set part 0} {$part < $count} {incr part} {
      set low [expr {$part * [llength $sorted] / $count}]
      set high [expr {($part + 1) * [llength $sorted] / $count - 1}]
      lappend groups [lrange $sorted $low $high]
    }
  }
  set inputs {}
  set index 0
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

foreach port [ports_matching {scan_en}] {
  set root [[$block findBTerm $port] getNet]

  # A tree from an earlier placement is taken down first, with every buffer below it, since the port registers have
  # moved since then and placement's repair has buffered some of its nets.
  set old_tree {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
        lappend old_tree $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach inst $old_tree {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [lsearch -exact $old_tree [$iterm getInst]] < 0} {
        $iterm disconnect
        $iterm connect $root
      }
    }
  }
  foreach inst $old_tree {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set leaves [buffer_by_bins $loads 10.0 32 ${port}_leaf [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]]
  set trunks [buffer_by_bins $leaves 30.0 16 ${port}_trunk [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]]
  set roots [buffer_by_bins $trunks 90.0 16 ${port}_root [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]]
  foreach iterm $roots {
    $iterm connect $root
  }
  puts "scan enable: [llength $loads] pins under [llength $leaves] leaf, [llength $trunks] trunk and [llength $roots] root buffers"
}
global_connect
