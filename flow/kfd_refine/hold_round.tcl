# kfd_refine's own edits of the ECO stage, and of the hold round before its hold cells. Buffers among the packed
# survivor port registers stopped both routes of r21 (1,044 and 230 violations), so these edits size cells and add
# none. The second round starts from the first one's routed extraction.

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
