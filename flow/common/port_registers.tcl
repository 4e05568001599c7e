# An output port keeps only a quarter of the period inside the block, so the register behind it and the inverter
# that its QN needs are moved next to the pin. Timing-driven placement left them with their fan-in, up to 100 um away.
# A register whose output also feeds logic inside stays where it is, because the move would stretch that wire instead.
set block [ord::get_db_block]
set inset [ord::microns_to_dbu 3.0]
set die [$block getDieArea]
set moved 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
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

  # the driver, and the flop behind it when the driver is an inverter or a buffer, each with no other load
  set chain {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isFixed] || [llength [$net getITerms]] > $depth + 1} {
      set chain {}
      break
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {![string match {INV*} $master] && ![string match {BUF*} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach inst $chain {
    $inst setLocation $x $y
    incr moved
  }
}
puts "port registers: $moved cells moved to their output pins"
