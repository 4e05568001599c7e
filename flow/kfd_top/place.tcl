source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

set place_density 0.60
set scan_groups {clk {0 1 2} lite_clk {3}}
set eco_module {}

# the result port stands in the south-east strip, under the south-east engine and beside the det_ pins
proc south_east_strip {} {
  set block [ord::get_db_block]
  set engine [[$block findInst u_screen3] getBBox]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu 1.08]
  return [list [$engine xMin] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$engine yMin] - $margin}]]
}

# The south engines' tile and hit link registers stand at the corners of the top region above u_refine, so that the
# dealer's wide beat bus and its hit maps stay inside the top region and only the registered links run down the
# channels.
proc link_corner {side} {
  set block [ord::get_db_block]
  set refine [[$block findInst u_refine] getBBox]
  set width [ord::microns_to_dbu 30.0]
  set height [ord::microns_to_dbu 20.0]
  set bottom [expr {[$refine yMax] + [ord::microns_to_dbu 13.0]}]
  if {$side eq "west"} {
    return [list [$refine xMin] $bottom [expr {[$refine xMin] + $width}] [expr {$bottom + $height}]]
  }
  return [list [expr {[$refine xMax] - $width}] $bottom [$refine xMax] [expr {$bottom + $height}]]
}
proc south_west_link {} {
  return [link_corner west]
}
proc south_east_link {} {
  return [link_corner east]
}

# The channels beside u_refine and between the engine rows carry wires and repair buffers only, so the global
# placer keeps out of them. Logic placed there filled the west and east channels with 4,000 cells each, and global
# routing then overflowed where the survivor links cross them.
proc placement_channels {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set refine [[$block findInst u_refine] getBBox]
  set north_west [[$block findInst u_screen0] getBBox]
  set south_west [[$block findInst u_screen2] getBBox]
  set north_east [[$block findInst u_screen1] getBBox]
  set south_east [[$block findInst u_screen3] getBBox]
  return [list \
    [list [$south_west xMax] [$die yMin] [$refine xMin] [$refine yMax]] \
    [list [$refine xMax] [$die yMin] [$south_east xMin] [$refine yMax]] \
    [list [$die xMin] [$south_west yMax] [$south_west xMax] [$north_west yMin]] \
    [list [$south_east xMin] [$south_east yMax] [$die xMax] [$north_east yMin]]]
}

# Each constant output and each constant input of a partition gets a tie cell of its own beside its pin, in place of
# the tie cells that synthesis shares across the level and of the buffers after them. The shared tie-low net ran to
# the north and east edges and to every partition, and 22 of its pins missed the slew limit after routing. A constant
# port does not switch, so it needs no buffer.
proc constant_ties {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set inset [ord::microns_to_dbu 3.0]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match {TIE*} [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  set tied 0
  set unused {}
  foreach tie $ties {
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }

    # ports and partition pins that the tie reaches through buffers
    set loads {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      lappend loads {*}[$net getBTerms]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[$master isBlock]} {
          lappend loads $iterm
        } elseif {[string match {BUF*} [$master getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }

    foreach load $loads {
      set cell [odb::dbInst_create $block [$tie getMaster] constant_tie_$tied]
      set cell_output [$cell findITerm [[$output getMTerm] getName]]
      if {[string match {*dbBTerm*} $load]} {
        set net [$load getNet]
        set driver [$net getFirstOutput]
        lappend unused [[$driver getInst] getName]
        $driver disconnect
        set box [lindex [[lindex [$load getBPins] 0] getBoxes] 0]
      } else {
        set driver [[$load getNet] getFirstOutput]
        lappend unused [[$driver getInst] getName]
        $load disconnect
        set net [odb::dbNet_create $block constant_tie_net_$tied]
        $load connect $net
        set box [$load getBBox]
      }
      $cell_output connect $net
      set x [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
      set y [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr tied
    }
  }

  # the buffers and tie cells left without loads
  while {[llength $unused]} {
    set inst [$block findInst [lindex $unused 0]]
    set unused [lrange $unused 1 end]
    if {$inst eq "NULL"} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      $output disconnect
      odb::dbNet_destroy $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        $iterm disconnect
        if {$driver ne "NULL"} {
          lappend unused [[$driver getInst] getName]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "constants: $tied ports and partition pins on tie cells of their own"
}

# The core reset's copy for the result port (RESET_DET_PORT, copy 14) stands at the middle of the result port's
# registers, which are in the south-east strip by then. Left to the placer, it stood in the west channel beside
# u_refine (r20), and its path to u_det_port ran up that channel, over u_refine and down the east one: 235 ps of
# setup missed at SS. The wire from the copy before it takes the whole cycle with no logic on it.
proc det_port_reset_area {} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match {u_det_port/*} [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "det_port_reset_area: no register of u_det_port"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set size [ord::microns_to_dbu 2.0]
  return [list $x $y [expr {$x + $size}] [expr {$y + $size}]]
}

# the database keeps the backslashes of escaped names, which the patterns match literally
set module_areas {
  u_det_port/* south_east_strip
  {u_core_reset.reset_copy\\\[14\\\]*} det_port_reset_area
  {g_engine\\\[2\\\].u_tile_tx.*} south_west_link
  {g_engine\\\[3\\\].u_tile_tx.*} south_east_link
  {g_engine\\\[2\\\].u_hit_rx.*} south_west_link
  {g_engine\\\[3\\\].u_hit_rx.*} south_east_link
}

# The top's scan pins stand in the south-west strip, and the first and last flops of its chains belong to logic in
# the top region, so they are not pulled to those pins.
set port_register_exclude {scan_*}

source flow/common/place.tcl
