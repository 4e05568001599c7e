# A link port keeps only a quarter of the period inside the block, so the register behind an output is moved next
# to the pin with the buffers and inverters between them, and so are the few registers that an input reaches through
# at most three gates. Timing-driven placement left such registers with their other loads, up to 200 um away.
# Those other loads have the whole period.
set block [ord::get_db_block]
set inset [ord::microns_to_dbu 3.0]

# ports whose registers stay where placement put them
proc port_register_excluded {bterm} {
  foreach pattern $::port_register_exclude {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}
set die [$block getDieArea]
set moved 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || [port_register_excluded $bterm]} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [llength [$pin getBoxes]] == 0} {
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, $x))}]
  set y [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, $y))}]

  # back from the pin through buffers and inverters to a register
  set chain {}
  set register ""
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isFixed] || [$driver isBlock]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
      set register $driver
      break
    }
    if {![string match {INV*} $master] && ![string match {BUF*} $master]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$register eq ""} {
    continue
  }
  foreach inst [concat $chain [list $register]] {
    $inst setLocation $x $y
    incr moved
  }
}

# inputs: the registers within three gates of the pin, when there are at most four of them
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" ||
      [port_register_excluded $bterm]} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [llength [$pin getBoxes]] == 0} {
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, $x))}]
  set y [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, $y))}]

  set gates {}
  set registers {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst isFixed] || [$master isBlock] || [string match {ICG*} [$master getName]]} {
          continue
        }
        if {[$master isSequential]} {
          lappend registers $inst
        } elseif {$depth < 3} {
          lappend gates $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0 || [llength $registers] > 4 || [llength $gates] > 8} {
    continue
  }
  foreach inst [concat $gates $registers] {
    $inst setLocation $x $y
    incr moved
  }
}
puts "port registers: $moved cells moved to their pins"
