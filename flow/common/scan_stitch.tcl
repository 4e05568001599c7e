# Chains follow a serpentine order over 10 um bands of the placed flops and are cut into equal parts.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 10.0]
set replaced {}

foreach {clock bits} $scan_groups {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ne $scan_flop} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set count [llength $order]
  set chains [llength $bits]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]

    set input [$block findBTerm "scan_in\[$bit\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $input connect $previous
    }
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $order $index 2]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }

    # the chain end drives the port in place of the constant that the RTL gave it
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      lappend replaced [$old getName]
    }
    puts "scan: chain $bit on $clock, [expr {$last - $first + 1}] flops"
  }
}

# drop the constants and buffers that no longer drive anything
lappend replaced scan_tie_low
while {[llength $replaced]} {
  set net [$block findNet [lindex $replaced 0]]
  set replaced [lrange $replaced 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    } elseif {[string match {TIE*} [[[$iterm getInst] getMaster] getName]] || [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend replaced [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
