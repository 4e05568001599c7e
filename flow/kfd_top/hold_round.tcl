# Port registers clocked more than port_move_tolerance from the port registers' mean at SS, on the route's own
# extraction, move their clock pins to the nearest leaf net whose registers are within that tolerance of the mean,
# where a tree buffer drives both. The tree stage balances port registers on placement estimates, and only
# clock gates that are late get a branch of their own: in r23 u_det_port's taken and taken_evicted, on a free-running
# leaf at the end of a split branch in the south strip, were clocked 71 ps after the mean at sign-off (limit 47 ps).
set port_move_tolerance 25.0
set port_move_reach [ord::microns_to_dbu 60.0]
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
    dict lappend near_leaves [$net getName] $inst
  }
}
set port_moves 0
foreach item $port_registers {
  lassign $item inst arrival
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {abs($arrival - $port_mean) <= $port_move_tolerance || $driver eq "NULL" ||
      ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance $port_move_reach
  dict for {name members} $near_leaves {
    foreach member $members {
      lassign [$member getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  # with no such leaf within reach, a late register goes onto its own leaf buffer's input net, where that comes
  # closer to the mean by the buffer's delay
  if {$best eq ""} {
    set leaf [$driver getInst]
    set parent [[$leaf findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    set leaf_delay [expr {[get_property [get_pins [$leaf getName]/Y] arrival_max_rise] -
      [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
    if {$parent_driver eq "NULL" || ![string match {BUF*} [[[$parent_driver getInst] getMaster] getName]] ||
        abs($arrival - $leaf_delay - $port_mean) >= abs($arrival - $port_mean)} {
      puts [format "hold round: port register %s at %.1f ps (mean %.1f ps) left where it is" [$inst getName] \
        $arrival $port_mean]
      continue
    }
    set best [$parent getName]
    lassign [[$parent_driver getInst] getLocation] parent_x parent_y
    set best_distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  incr port_moves
  puts [format "hold round: port register %s at %.1f ps (mean %.1f ps) from %s to %s, %.1f um away" [$inst getName] \
    $arrival $port_mean [$old_net getName] $best [ord::dbu_to_microns $best_distance]]
}
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
puts "hold round: $port_moves of [llength $port_registers] port registers moved to a leaf near their mean"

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
