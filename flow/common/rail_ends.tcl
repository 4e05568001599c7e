# A clock buffer near the end of a row, where the rails stop at a memory's halo, draws its current from one M5 strap
# only and along up to 4 um of M1 and M2 rail. Two BUFx16f there gave kfd_screen a static drop of 1.23%, so a clock
# buffer that stands further than the given distance from its last strap moves under it. The tree builder's
# buffers need not be legal yet, so a buffer counts in the row that holds its lower edge. The names of the moved
# buffers are returned, and the caller legalizes them. With move 0, the buffers beyond reach, held ones included,
# are only listed.
#
# Run only once, before the tree stage's repair, the rule left kfd_screen's worst drop (1.09% / 1.22%) in place:
# that stage's last legalization pushed clkbuf_3_2_0_clk_regs 3.6 um back to the row end, and the tree builder's
# dummy load beside it (clkload164, a BUFx16f with its output open) was never a candidate. So dummy loads count,
# and hold_clock_buffers keeps the moved buffers where legalization put them.
proc clock_buffers_to_straps {reach_in_pitches {move 1}} {
  set block [ord::get_db_block]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set reach [expr {$reach_in_pitches * ([lindex $straps 2] - [lindex $straps 0])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }

  set moved {}
  foreach inst [$block getInsts] {
    # a tree buffer, or a dummy load of the tree builder, whose output is left open
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || ($move && [$inst isFixed]) || $input eq "NULL"
        || $output eq "NULL"
        || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"
        || ([$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK")} {
      continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set left {}
    set right {}
    foreach row $rows {
      lassign $row row_bottom row_top row_left row_right
      if {[$box yMin] < $row_bottom || [$box yMin] >= $row_top || $center < $row_left || $center > $row_right} {
        continue
      }
      foreach strap $straps {
        if {$strap > $row_left && $strap <= $center} {
          set left $strap
        }
        if {$strap < $row_right && $strap > $center && $right eq ""} {
          set right $strap
        }
      }
    }
    if {$left ne "" && $right ne ""} {
      continue
    }
    set nearest [expr {$left eq "" ? $right : $left}]
    if {$nearest ne "" && abs($nearest - $center) > $reach} {
      if {$move} {
        $inst setLocation [expr {[$box xMin] + $nearest - $center}] [$box yMin]
      }
      lappend moved [$inst getName]
    }
  }
  return $moved
}

# The moved buffers, once legal, are held (FIRM) against every later legalization, including the global route and
# ECO stages'; the sign-off views do not depend on the placement status.
proc hold_clock_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    [$block findInst $name] setPlacementStatus FIRM
  }
}
