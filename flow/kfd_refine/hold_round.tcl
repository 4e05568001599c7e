# kfd_refine's own edits of the ECO stage, and of the hold round before its hold cells. Buffers among the packed
# survivor port registers stopped both routes of r21 (1,044 and 230 violations), so these edits size cells and add
# only a buffer on each gate-driven net over the slew limit. The second round starts from the first one's routed
# extraction.

# Registers whose output nets miss the slew limit go one size up. At sign-off in r21 all 57 pins over 320 ps at SS
# were SDFHx1 outputs or their loads, on nets of three or four loads.
set stronger_registers {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set slew_report ${eco_name}_slew.txt
report_check_types -max_slew -violators > $slew_report
set report [open $slew_report]
set drivers {}
while {[gets $report line] >= 0} {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
close $report
set sized 0
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  if {[dict exists $stronger_registers $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger_registers $master]]
    incr sized
  }
}
puts "hold round: [dict size $drivers] drivers of nets over the slew limit, $sized registers one size up"

# Every other driver over the limit gets a buffer: halfway to the loads beyond that point on a long net, which it
# then drives alone, or beside the driver for all loads on a short one. In r27 u_late_lane/_10983_ (AO221x2, the
# strongest of its kind) drove a load 165 um away, read 358 ps at global routing and 418.6 ps at sign-off (limit
# 320 ps); in r28 a hold delay cell (HB4xp67) drove a scan input and a gate 48 um apart at 351 ps. Design repair here
# would also buffer the packed port registers' nets, whose buffers stopped both routes of r21.
set slew_buffer BUFx4f_ASAP7_75t_R
set long_net_length [ord::microns_to_dbu 60.0]
set slew_buffers 0
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $output]
  lassign [[sta::sta_to_db_pin $output] getAvgXY] found driver_x driver_y
  set loads {}
  set span 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $pin $x $y $distance]
    set span [expr {max($span, $distance)}]
  }
  set far {}
  set far_x 0
  set far_y 0
  foreach load $loads {
    lassign $load pin x y distance
    if {$span < $long_net_length || $distance > $span / 2} {
      lappend far $pin
      set far_x [expr {$far_x + $x}]
      set far_y [expr {$far_y + $y}]
    }
  }
  set middle_x $driver_x
  set middle_y $driver_y
  if {$span >= $long_net_length} {
    set middle_x [expr {($driver_x + $far_x / [llength $far]) / 2}]
    set middle_y [expr {($driver_y + $far_y / [llength $far]) / 2}]
  }
  insert_buffer -load_pins $far -buffer_cell $slew_buffer -buffer_name hold_round_slew_$slew_buffers \
    -net_name hold_round_slew_${slew_buffers}_net \
    -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]]
  puts [format "hold round: %s drives %s over %.1f um, %d loads behind a buffer at (%.1f, %.1f) um" $name \
    [get_full_name $net] [ord::dbu_to_microns $span] [llength $far] [ord::dbu_to_microns $middle_x] \
    [ord::dbu_to_microns $middle_y]]
  incr slew_buffers
}
puts "hold round: $slew_buffers gate-driven nets buffered"

# setup by sizing alone
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal

# Output registers that sizing left under the setup margin take the strongest scan flop, in the hold round only,
# which reads the first route's extraction. repair_timing sizes the cells behind a register but not the register: in
# r22 it left det_data[58]'s SDFHx1 at +0.4 ps on the estimate, with the scan input of det_data[34] 20 um away on its
# output, and the route gave -23.7 ps. SDFHx4 read +21.8 ps on the same extraction.
if {[file tail $eco_name] eq "6_4_hold"} {
  set strongest_registers {SDFHx1_ASAP7_75t_R SDFHx4_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx4_ASAP7_75t_R
    SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx4_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx4_ASAP7_75t_L
    SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
  set sized 0
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -slack_max 10 -group_path_count 1000 \
      -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    set master [[$inst getMaster] getName]
    if {[dict exists $strongest_registers $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $strongest_registers $master]]
      incr sized
    }
  }
  puts "hold round: $sized output registers under the setup margin to the strongest scan flop"
}

# Clock gate copies whose registers read over 75 ps of clock slew at SS go one size up. In r27 five clock pins of
# u_merge.current read 65.6 ps at TT against the 60 ps limit, behind one copy sized by its register count alone.
set stronger_gates {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set gate_slew_limit 75.0
set sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $stronger_gates $master]} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst > $gate_slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger_gates $master]]
    puts [format "hold round: clock gate %s at %.1f ps of clock slew, %s to %s" [$inst getName] $worst $master \
      [dict get $stronger_gates $master]]
    incr sized
  }
}
puts "hold round: $sized clock gates one size up"

