source flow/common/eco_setup.tcl
read_db $eco_name.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Setup and slew that the hold round's route leaves short are mended here by threshold swaps alone, on that route's own
# extraction. ASAP7's flavours of a cell share their footprint and pins, so the routed wires stay as they are and no
# net is routed again. In r28 kfd_refine's hold round routed the block again from new guides (its incremental route
# had stopped on a pin without access point), and the sizing that the round had made on the first route's wires left
# setup at -37.7 ps on the new ones.
foreach corner {ss ff} {
  read_spef -corner $corner $eco_name.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

proc worst_ps {corner check} {
  return [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] $check] 3]
}
# A swap marks its nets for the global router, which then needs an incremental route open (GRT crash otherwise).
# The route is never ended, since ending it destroyed the wires of 642 nets around the swapped cells.
set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer
global_route -start_incremental
set swapped 0

set vt_setup_margin 10.0
set setup [worst_ps ss max]
puts [format "eco vt: setup at ss %.1f ps, hold at ff %.1f ps" $setup [worst_ps ff min]]
if {$setup >= $vt_setup_margin} {
  puts "eco vt: setup within its margin, nothing swapped"
} else {
  # Each pass takes the paths under the margin and swaps every regular-threshold cell on them to its
  # low-threshold flavour, which has the same footprint and pins; the resizer's own threshold move also took delay
  # cells to buffers of another size.
  for {set pass 0} {$pass < 20} {incr pass} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $vt_setup_margin -group_path_count 500 \
                    -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_R $master] && ![$inst isDoNotTouch]} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
    set count 0
    foreach inst [dict values $candidates] {
      set before [$inst getMaster]
      set after [[ord::get_db] findMaster [regsub {_R$} [$before getName] _L]]
      if {$after eq "NULL" || [$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
        continue
      }
      $inst swapMaster $after
      incr count
    }
    puts [format "eco vt: pass %d, %d cells swapped, setup at ss %.1f ps" $pass $count [worst_ps ss max]]
    incr swapped $count
    if {$count == 0 || [worst_ps ss max] >= $vt_setup_margin} {
      break
    }
  }
  puts [format "eco vt: %d cells swapped to a faster flavour, setup at ss %.1f ps, hold at ff %.1f ps" $swapped \
    [worst_ps ss max] [worst_ps ff min]]
}

# Drivers of nets over the slew limit take their low-threshold flavour too, which drives harder. In r28 kfd_refine's
# new route left six pins at up to 345 ps at sign-off (limit 320 ps).
set slew_report ${eco_name}_vt_slew.txt
report_check_types -max_slew -violators > $slew_report
set report [open $slew_report]
set drivers {}
while {[gets $report line] >= 0} {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
                    -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
close $report
set slew_swapped 0
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set before [$inst getMaster]
  set after [[ord::get_db] findMaster [regsub {_R$} [$before getName] _L]]
  if {![string match *_R [$before getName]] || $after eq "NULL" || [$before getWidth] != [$after getWidth]} {
    continue
  }
  $inst swapMaster $after
  incr slew_swapped
}
puts [format "eco vt: %d drivers of nets over the slew limit, %d swapped to a faster flavour, hold at ff %.1f ps" \
  [dict size $drivers] $slew_swapped [worst_ps ff min]]
incr swapped $slew_swapped

if {$swapped > 0} {
  write_db $eco_name.odb
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout input_pin} \
    -digits 1 > ${eco_name}_vt.setup.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > ${eco_name}_vt.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${eco_name}_vt.electrical.txt
}
