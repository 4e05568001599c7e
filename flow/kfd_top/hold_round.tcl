# Port registers clocked more than port_move_tolerance from the port registers' mean at SS, on the route's own
# extraction, move their clock pins to whichever tree net comes nearest the mean: a leaf net within reach whose
# registers are within the tolerance, a net above their own leaf buffer, or a new buffer on such a net. The tree stage
# balances port registers on placement estimates, and only clock gates that are late get a branch of their own: in
# r23 u_det_port's taken and taken_evicted, on a free-running leaf at the end of a split branch in the south strip,
# were clocked 71 ps after the mean at sign-off (limit 47 ps). Every candidate stays within reach: with a tolerance of
# 15 ps and no reach on the nets above, r25's round moved 143 of 302 port registers, one of them onto a new buffer on
# a trunk net 298 um away.
set port_move_tolerance 25.0
set port_move_reach [ord::microns_to_dbu 100.0]
set_case_analysis 0 [get_ports [ports_matching {scan_en test_mode}]]
set port_excluded [ports_matching {scan_en test_mode scan_in* scan_out*}]
foreach clock [all_clocks] {
  lappend port_excluded {*}[get_name [get_property $clock sources]]
}
set port_cells {}
foreach port [all_outputs] {
  if {[get_name $port] ni $port_excluded} {
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
      dict set port_cells [get_name $cell] $cell
    }
  }
}
foreach port [all_inputs] {
  if {[get_name $port] ni $port_excluded} {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      dict set port_cells [get_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
    }
  }
}
set port_registers {}
foreach cell [dict values $port_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  lappend port_registers [list $inst [get_property $pin arrival_max_rise]]
}
set port_mean [expr {[tcl::mathop::+ {*}[lmap item $port_registers {lindex $item 1}]] / [llength $port_registers]}]

# leaf nets driven by a tree buffer, with the registers on them that are clocked near the port registers' mean
set near_leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || $clock_pin eq "NULL" ||
      [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"] \
    arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && abs($arrival - $port_mean) <= $port_move_tolerance} {
    dict lappend near_leaves [$net getName] [list $inst $arrival]
  }
}
# The flow's estimate of a moved pin leaves out the new wire: in r23 the move to a net 50 um away read 24 ps after
# the mean in the flow and 47 ps at sign-off, so each candidate's wire counts at about 0.45 ps/um.
set port_wire_delay 0.45
proc nearest_pin_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
proc is_tree_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

set port_moves 0
set port_buffers {}
foreach item $port_registers {
  lassign $item inst arrival
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {abs($arrival - $port_mean) <= $port_move_tolerance || $driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    continue
  }
  lassign [$inst getLocation] x y

  # candidates as {offset from the mean, net, whether a new buffer goes on it, distance}
  set candidates {}
  set own_net [[[$inst findITerm CLK] getNet] getName]
  dict for {name members} $near_leaves {
    if {$name eq $own_net} {
      continue
    }
    set distance ""
    foreach member $members {
      lassign [[lindex $member 0] getLocation] member_x member_y
      set member_distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance eq "" || $member_distance < $distance} {
        set distance $member_distance
      }
    }
    if {$distance < $port_move_reach} {
      set leaf_mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set offset [expr {$leaf_mean - $port_mean + $port_wire_delay * [ord::dbu_to_microns $distance]}]
      lappend candidates [list $offset $name 0 $distance]
    }
  }

  # up to three tree buffers above the register; a new buffer is taken to be as slow as its own leaf buffer
  set leaf [$driver getInst]
  set leaf_delay [expr {[get_property [get_pins [$leaf getName]/Y] arrival_max_rise] -
    [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
  set buffer $leaf
  for {set level 0} {$level < 3} {incr level} {
    set above [[$buffer findITerm A] getNet]
    if {$above eq "NULL" || [$above getFirstOutput] eq "NULL" || ![is_tree_buffer [[$above getFirstOutput] getInst]]} {
      break
    }
    set above_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set distance [nearest_pin_distance $above $x $y]
    if {$distance >= $port_move_reach} {
      break
    }
    set wire [expr {$port_wire_delay * [ord::dbu_to_microns $distance]}]
    lappend candidates [list [expr {$above_arrival + $wire - $port_mean}] [$above getName] 0 $distance]
    lappend candidates [list [expr {$above_arrival + $wire + $leaf_delay - $port_mean}] [$above getName] 1 $distance]
    set buffer [[$above getFirstOutput] getInst]
  }

  set best ""
  foreach candidate $candidates {
    if {$best eq "" || abs([lindex $candidate 0]) < abs([lindex $best 0])} {
      set best $candidate
    }
  }
  if {$best eq "" || abs([lindex $best 0]) >= abs($arrival - $port_mean)} {
    puts [format "hold round: port register %s at %.1f ps (mean %.1f ps) left where it is" [$inst getName] \
      $arrival $port_mean]
    continue
  }
  lassign $best offset name new_buffer distance
  set target [$block findNet $name]

  # registers that take a new buffer on the same net share it
  if {$new_buffer} {
    if {![dict exists $port_buffers $name]} {
      set index [dict size $port_buffers]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_clock_buffer_$index]
      set net [odb::dbNet_create $block port_clock_net_$index]
      $net setSigType CLOCK
      [$cell findITerm A] connect $target
      [$cell findITerm Y] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      dict set port_buffers $name $net
    }
    set target [dict get $port_buffers $name]
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $target
  incr port_moves
  puts [format "hold round: port register %s at %.1f ps (mean %.1f ps) from %s to %s%s, %.1f um away, %.1f ps\
    from the mean expected" [$inst getName] $arrival $port_mean [$old_net getName] [$target getName] \
    [expr {$new_buffer ? " (new buffer on $name)" : ""}] [ord::dbu_to_microns $distance] $offset]
}
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
puts "hold round: $port_moves of [llength $port_registers] port registers moved nearer their mean,\
  [dict size $port_buffers] new tree buffers"

# The top's own edits of the hold round, sourced before its hold cells. The top's ECO stage repairs nothing (see
# eco.tcl), and in r20 the routed wires of three survivor links left u_refine's surv3_data inputs with up to 384 ps of
# slew at SS against the 320 ps limit. Design repair runs here on the routed extraction with no margin, so that only
# nets over a limit are buffered and the round's route stays small.
repair_design -slew_margin 0 -cap_margin 0

# setup by sizing alone, which in r22 left the eviction counters' carry chain 4.0 ps short after the route
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal

# The top's hold cells go in among the result port's packed entry registers, where the routed wires came out shorter
# than estimated: in r22 u_det_port/g_entry[2].entry[14] was mended to 5 ps on the estimate and read -8.4 ps after
# the route. The round therefore aims at 15 ps here.
set hold_round_target 15.0

# Paths into and out of the partitions aim higher, since flat timing of r23 found hold at FF 14 ps short at
# u_screen0's tile link and u_screen1's configuration inputs where the top with the partitions' timing models met it.
set hold_round_pin_target 20.0
