set failures {}

# every endpoint constrained, every name in the constraints found
if {![check_setup -unconstrained_endpoints -verbose]} {
  lappend failures "unconstrained endpoints"
}
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING STA-\d+\].* not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# macros placed, legal and apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [ord::microns_to_dbu 0.001]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

foreach failure $failures {
  puts "check: $failure"
}
if {[llength $failures]} {
  error "checks: [llength $failures] failures"
}
puts "checks: constraints, macros and supplies clean"
