# Edits of the hold round: the ECO stage's second round, started on the ECO stage's routed database with that
# route's own extraction read back, so that only the wires which this round adds are estimated. The first round's
# hold repair worked on placement estimates of the nets it had changed: in kfd_screen (r20) it estimated
# out_data[29] to surv_data[29] at +10.0 ps of hold at FF and the route then left it at -3.9 ps. Here each endpoint
# that still misses hold, in either loaded corner and with the scan enable free, gets delay cells at its own pin,
# one at a time and placed beside its register, until its hold slack reaches hold_round_target; a cell that takes
# the endpoint's setup slack at SS under hold_round_setup_margin is taken out again and the endpoint is listed as
# left. No other cell is touched, so the round routes only the nets of the endpoints it mends.
# a level's hold_round.tcl may ask for more
if {![info exists hold_round_target]} {
  set hold_round_target 5.0
}
set hold_round_setup_margin 10.0
set hold_round_cell BUFx2_ASAP7_75t_R
set hold_round_max_cells 4

set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  dict set ends [get_full_name $pin] $pin
}
puts "hold round: [dict size $ends] endpoints miss hold"

# A level with partitions may hold the paths into and out of them to a target of their own
# (hold_round_pin_target), because a partition's timing model gives less hold there than the flat timing of both
# netlists finds.
proc at_partition {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}
set pin_targets {}
if {[info exists hold_round_pin_target]} {
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_round_pin_target -group_path_count 10000 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[at_partition $pin] || [at_partition [get_property $path_end startpoint]]} {
      dict set pin_targets [get_full_name $pin] 1
      dict set ends [get_full_name $pin] $pin
    }
  }
}
puts "hold round: [dict size $pin_targets] endpoints of paths at a partition under their own target"

set added_cells 0
set mended 0
set left {}
foreach {name pin} $ends {
  # an output port is mended at its own pin, the cell placed at the port
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    # a partition's pin: the cell goes at the pin, not at the partition's origin
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  set target $hold_round_target
  if {[dict exists $pin_targets $name]} {
    set target [expr {max($hold_round_target, $hold_round_pin_target)}]
  }
  set cells 0
  while {1} {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold >= $target} {
      incr mended
      break
    }
    if {$cells == $hold_round_max_cells} {
      lappend left [format "%s (hold %.1f ps after %d cells)" $name $hold $cells]
      break
    }
    if {[llength $port] > 0} {
      set net_before [$bterm getNet]
    } else {
      set net_before [$iterm getNet]
    }
    set cell_name eco_hold_round_$added_cells
    insert_buffer -load_pins $pin -buffer_cell $hold_round_cell -buffer_name $cell_name -net_name ${cell_name}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup >= $hold_round_setup_margin} {
      incr added_cells
      incr cells
      continue
    }
    # undone by hand: remove_buffers, given one instance, removed every buffer of the block. The new cell is found
    # through the endpoint's new net, since inside a kept module it takes the module's name as a prefix.
    if {[llength $port] > 0} {
      set new_net [$bterm getNet]
    } else {
      set new_net [$iterm getNet]
    }
    set cell [[$new_net getFirstOutput] getInst]
    if {[llength $port] > 0} {
      $bterm disconnect
      $bterm connect $net_before
    } else {
      $iterm disconnect
      $iterm connect $net_before
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $new_net
    lappend left [format "%s (hold %.1f ps; a further cell would leave %.1f ps of setup)" $name $hold $setup]
    break
  }
}
puts "hold round: $added_cells delay cells added, $mended endpoints at their target or more,\
  [llength $left] left"
foreach line $left {
  puts "hold round: left $line"
}
