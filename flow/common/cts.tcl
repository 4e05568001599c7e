read_db build/$design/4_place.odb
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer
set_dont_use [get_lib_cells [concat $dont_use_place $dont_use_slvt]]

# The platform estimates clock wires at 51 ohm/um, but the tree is routed mostly on M5 with 19.
set_wire_rc -clock -layer M5

# The tree builder puts memories on a macro tree of their own, which clocked them about 150 ps before the registers
# that they talk to. Their clock pins are taken off the net here and joined to the nearest register leaf afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# A partition's registers lie behind its own tree, so its clock pin must be reached well before the top's registers.
# Its pin is taken off the net and fed by a branch of its own from the clock port after the tree is built,
# so that it is reached earlier than the registers by about the partition's own insertion delay.
set partition_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $sram_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend partition_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  -balance_levels

# The tree builder puts its root buffers at the middle of the sinks, which left the wire from the clock pin on the
# port's own driver (74 ps in kfd_screen). They are moved next to the pin.
set die [$block getDieArea]
set inset [ord::microns_to_dbu 3.0]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$die xMin] + $inset, min([$die xMax] - 2 * $inset, [$pin_box xMin]))}]
    set y [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, [$pin_box yMin]))}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setLocation $x $y
      }
    }
  }
}

# the net above a clock net, through the tree's buffers only, so that a gated branch is never taken for a root one
proc clock_root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# each memory on the leaf net of the nearest register that the same clock net fed before the tree was built
foreach {iterm root_net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set leaf [$clock_pin getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[clock_root_of $leaf] ne $root_net} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    $iterm connect $root_net
    puts "memory [[$iterm getInst] getName]: no register leaf found, left on [$root_net getName]"
  } else {
    $iterm connect $best
  }
}

# partition branches: one buffer at the level's clock root and one beside each partition's clock pin
set branch_count 0
foreach {iterm port_net} $partition_clocks {
  if {$branch_count == 0} {
    set trunk_net [odb::dbNet_create $block partition_clock_trunk]
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] partition_clock_root]
    [$trunk findITerm A] connect $port_net
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation {*}[partition_clock_root]
    $trunk setPlacementStatus PLACED
  }
  incr branch_count
  set partition [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set branch_net [odb::dbNet_create $block partition_clock_$branch_count]
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] partition_clock_buffer_$branch_count]
  [$branch findITerm A] connect $trunk_net
  [$branch findITerm Y] connect $branch_net
  $iterm connect $branch_net
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  $trunk_net setSigType CLOCK
  $branch_net setSigType CLOCK
  puts "partition [$partition getName]: clock pin on its own branch"
}
repair_clock_nets

# the constraints again, now that port delays can refer to the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup first, then hold at the fast corner with a margin for the flat timing of the levels together
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose
global_connect

# reports in the functional mode
set_case_analysis 0 [get_ports [ports_matching {scan_en test_mode}]]
set reports build/$design/5_cts
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_db build/$design/5_cts.odb
