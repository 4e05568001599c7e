read_db build/$design/4_place.odb
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer
set_dont_use [get_lib_cells [concat $dont_use_place $dont_use_slvt]]

# Hold repair may take the kit's delay cells, which the pattern for the thinnest cells bars elsewhere. With plain
# buffers alone, the scan paths between neighbouring flops took 13,755 buffers in kfd_refine.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

# Stronger scan flops for repair, whose clock-to-output at SS is 81 ps on SDFHx1 behind a link output.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_R */SDFHx3_ASAP7_75t_R */SDFHx4_ASAP7_75t_R */SDFHx2_ASAP7_75t_L */SDFHx3_ASAP7_75t_L */SDFHx4_ASAP7_75t_L}]

# The platform estimates clock wires at 51 ohm/um, but the tree is routed mostly on M5 with 19.
set_wire_rc -clock -layer M5

# The tree builder puts memories on a macro tree of their own, which clocked them about 150 ps before the registers
# that they talk to. Their clock pins are taken off the net here and given leaves of their own afterwards.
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

# Each clock gate is copied once for every group of its registers, and each copy stands in the middle of its group
# and drives it directly, so that a gated register is one gate delay below the tree, as a free-running register is
# one leaf buffer below it. Left as one gate for each enable, the tree builder gave every gate a subtree of its own
# and balanced the free-running registers against the deepest of them with about 66 delay buffers at the root, for a
# mean insertion delay of about 500 ps at SS.
proc clock_groups {items max_count max_span} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
  set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $max_count && max($span_x, $span_y) <= $max_span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [clock_groups [lrange $sorted $half end] $max_count $max_span]]
}

# the scan enable leaf net nearest to a point, which the copies' test enables join
set scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match {scan_en_leaf_*} [$inst getName]]} {
    lappend scan_leaves $inst
  }
}
proc nearest_leaf_net {leaves x y} {
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$leaf findITerm Y] getNet]
    }
  }
  return $best
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_span [ord::microns_to_dbu $gate_group_span]
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set items {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y]
    }
  }
  if {[llength $items] == 0} {
    continue
  }
  set index 0
  foreach group [clock_groups $items $gate_group_size $gate_span] {
    set x [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    set master ""
    foreach {count name} $gate_masters {
      if {[llength $group] <= $count} {
        set master [[ord::get_db] findMaster $name]
        break
      }
    }
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
      foreach pin {CLK ENA} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      incr copies
    }
    set test_net [[$gate findITerm SE] getNet]
    if {[llength $scan_leaves] > 0} {
      set test_net [nearest_leaf_net $scan_leaves $x $y]
    }
    [$copy findITerm SE] disconnect
    [$copy findITerm SE] connect $test_net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates] gates, $copies copies added"

# The enables now reach every copy, so their nets are repaired before the tree is built. Left as they were, the
# merge table's gate enables in kfd_refine started the tree's timing repair at -597 ps.
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement -max_displacement {100 100}

# Only the clocks' own nets get a tree: the gates' nets are short enough to go unbuffered, and the gates are sinks
# of the tree like the registers. A partition's clock pin is a sink with the insertion delay of its own tree, which
# its timing view gives, and the tree builder reaches it earlier than the registers by that delay.
set root_nets {}
foreach clock [all_clocks] {
  foreach port [get_name [get_property $clock sources]] {
    lappend root_nets [[[$block findBTerm $port] getNet] getName]
  }
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  -distance_between_buffers $cts_buffer_distance -clk_nets $root_nets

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

# A new leaf buffer at a point, fed from a clock net and driving the given clock pins.
proc new_clock_leaf {name master source_net x y iterms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the input net of a leaf's buffer, or "" where the leaf is not driven by a tree buffer
proc clock_parent_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Each memory gets a leaf buffer of its own, fed from the net that feeds the nearest register leaf of its clock, so
# that it is clocked with those registers. Joined to that leaf itself, a memory's long clock wire left the
# registers there with up to 118 ps of clock slew at the typical corner.
set leaf_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set memory_leaves 0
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
    if {[clock_parent_of $leaf] eq "" || [clock_root_of $leaf] ne $root_net} {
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
    continue
  }
  set inset [ord::microns_to_dbu 2.0]
  new_clock_leaf memory_clock_leaf_$memory_leaves $leaf_master [clock_parent_of $best] \
    [expr {$x - 4 * $inset}] [expr {$y - $inset}] [list $iterm]
  incr memory_leaves
}
puts "clock leaves: $memory_leaves memories on leaves of their own"

# mean arrival at the registers of a clock
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match {SDF*} [get_property $cell ref_name]] && ![string match {DFF*} [get_property $cell ref_name]]} {
      continue
    }
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock_name]] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

# latest arrival at a timing pin at the slow corner, and at a tree buffer's input, in ps
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc buffer_arrival {inst} {
  return [pin_arrival [get_pins [$inst getName]/A]]
}

# From a clock net upwards, through nets driven by tree buffers only, the net with a buffer input within reach of a
# point whose arrival comes closest to the wanted one: {net arrival}, or nothing.
proc clock_tap {net x y reach wanted} {
  set best {}
  while {$net ne "" && [clock_parent_of $net] ne ""} {
    set nearest ""
    set nearest_distance $reach
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] ne "A"} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance <= $nearest_distance} {
        set nearest [$load getInst]
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      set arrival [buffer_arrival $nearest]
      if {[llength $best] == 0 || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
        set best [list $net $arrival]
      }
    }
    set net [clock_parent_of $net]
  }
  return $best
}

repair_clock_nets

# clock buffers at row ends go under their last strap before any repair estimates the tree
source flow/common/rail_ends.tcl
set moved [clock_buffers_to_straps 0.25]
puts "cts: [llength $moved] clock buffers moved under the straps at row ends"
detailed_placement -max_displacement {100 100}
hold_clock_buffers $moved
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Output delays count from the mean clock arrival of all registers, and with 5% derate on some 480 ps of tree, a
# link output's register at the mean left its path about 200 ps at SS, less than SDFHx1, an inverter and the port
# buffer take. The registers behind outputs are therefore fed by leaf buffers of their own, each from the tree level
# whose arrival puts them closest to port_clock_offset before that mean, and they stay balanced among themselves, as
# the port skew limit asks. Input registers stay on the tree: taps that far up come with long wires, so an input
# register 50 ps early at SS was at the mean at FF, which cost setup and gave its hold nothing.
if {$port_clock_offset > 0} {
  set excluded [ports_matching {scan_en test_mode scan_in* scan_out*}]
  foreach clock [all_clocks] {
    lappend excluded {*}[get_name [get_property $clock sources]]
  }
  set port_registers {}
  foreach port [all_outputs] {
    if {[get_name $port] in $excluded} {
      continue
    }
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
      dict set port_registers [get_name $cell] $cell
    }
  }

  # port registers grouped by the leaf that the tree builder gave them
  set by_leaf {}
  foreach cell [dict values $port_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict lappend by_leaf [$clock_pin getNet] [list $clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
  }

  # Free-running leaves get a leaf buffer of their own on a higher net. Leaves behind a clock gate are moved with
  # their gate, whose own clock pin goes onto a higher net, because a gate's weak output took 18 ps more for each
  # leaf hung on it. The reach is kept short, since a tap's new wire delays the whole tap net: gates on taps up
  # to 160 um away lost most of their advance.
  set target [expr {[mean_register_arrival clk] - $port_clock_offset}]
  set reach [ord::microns_to_dbu $port_clock_reach]
  set leaf_moves {}
  set gated {}
  set gated_count {}
  set kept 0
  foreach leaf [dict keys $by_leaf] {
    set iterms {}
    set arrival 0.0
    set sum_x 0
    set sum_y 0
    foreach pair [dict get $by_leaf $leaf] {
      lassign $pair iterm pin
      lappend iterms $iterm
      set arrival [expr {$arrival + [pin_arrival $pin]}]
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr sum_x $inst_x
      incr sum_y $inst_y
    }
    set count [llength $iterms]
    set arrival [expr {$arrival / $count}]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set driver [$leaf getFirstOutput]
    set root_driver [[clock_root_of $leaf] getFirstOutput]
    if {$root_driver ne "NULL" && [string match {ICG*} [[[$root_driver getInst] getMaster] getName]]} {
      set gate [$root_driver getInst]
      dict set gated $gate [expr {([dict exists $gated $gate] ? [dict get $gated $gate] : 0.0) + $arrival * $count}]
      dict incr gated_count $gate $count
      continue
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      incr kept $count
      continue
    }
    set leaf_delay [expr {$arrival - [buffer_arrival [$driver getInst]]}]
    set tap [clock_tap [clock_parent_of [clock_parent_of $leaf]] $x $y $reach [expr {$target - $leaf_delay}]]
    if {[llength $tap] == 0 || abs([lindex $tap 1] + $leaf_delay - $target) >= abs($arrival - $target)} {
      incr kept $count
      continue
    }
    lappend leaf_moves [list $leaf [lindex $tap 0] $x $y $iterms $arrival [expr {[lindex $tap 1] + $leaf_delay}]]
  }

  set gate_moves {}
  foreach gate [dict keys $gated] {
    set arrival [expr {[dict get $gated $gate] / [dict get $gated_count $gate]}]
    set clock_pin [$gate findITerm CLK]
    set gate_arrival [pin_arrival [get_pins [$gate getName]/CLK]]
    lassign [$gate getLocation] x y
    set tap [clock_tap [clock_parent_of [$clock_pin getNet]] $x $y $reach \
      [expr {$gate_arrival - ($arrival - $target)}]]
    if {[llength $tap] == 0 || [lindex $tap 1] >= $gate_arrival} {
      incr kept [dict get $gated_count $gate]
      continue
    }
    lappend gate_moves [list $gate [lindex $tap 0] $arrival [expr {$arrival - $gate_arrival + [lindex $tap 1]}]]
  }

  # the moves, after every choice is made on the tree as it was built
  set port_leaves 0
  set moved 0
  foreach move $leaf_moves {
    lassign $move leaf tap x y iterms arrival estimate
    set old_buffer [[$leaf getFirstOutput] getInst]
    new_clock_leaf port_clock_leaf_$port_leaves [$old_buffer getMaster] $tap $x $y $iterms
    puts [format "clock leaves: port_clock_leaf_%d, %d registers at %.1f ps, from %s, estimated %.1f ps" \
      $port_leaves [llength $iterms] $arrival [$tap getName] $estimate]
    incr port_leaves
    incr moved [llength $iterms]
    if {[llength [$leaf getITerms]] == 1} {
      odb::dbInst_destroy $old_buffer
      odb::dbNet_destroy $leaf
    }
  }
  foreach move $gate_moves {
    lassign $move gate tap arrival estimate
    set clock_pin [$gate findITerm CLK]
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $tap
    puts [format "clock leaves: gate %s, %d port registers at %.1f ps, from %s, estimated %.1f ps" \
      [$gate getName] [dict get $gated_count $gate] $arrival [$tap getName] $estimate]
    incr moved [dict get $gated_count $gate]
    if {[llength [$leaf getITerms]] == 1} {
      set old_buffer [[$leaf getFirstOutput] getInst]
      odb::dbInst_destroy $old_buffer
      odb::dbNet_destroy $leaf
    }
  }
  puts [format "clock leaves: %d port registers clocked earlier, on %d leaves and %d gates, %d left (target %.1f ps)" \
    $moved $port_leaves [llength $gate_moves] $kept $target]

  # repair_clock_nets stops with EST-0104 once parasitics are estimated, so the new leaves' input wires stay unbuffered
  estimate_parasitics -placement
}

# A level's own edits of the tree come before the constraints are read again, so that the port delays refer to the
# edited tree, and before any repair. In r21 the top's port balance ran after the hold repair, which had put 3,721
# hold buffers on paths timed against the tree as built; the AXI4 read data inputs kept three each and missed setup.
if {[info procs far_clock_sinks] ne ""} {
  far_clock_sinks
  detailed_placement -max_displacement {100 100}
  estimate_parasitics -placement
}

# the constraints again, now that port delays can refer to the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
set_propagated_clock [all_clocks]

# Scan enable changes only in the shift mode's 10 ns cycle, so the flow keeps only its hold checks. Repair otherwise
# rebuilt its tree for the functional period.
set_false_path -setup -from [get_ports [ports_matching {scan_en test_mode}]]
estimate_parasitics -placement

# gated against free-running registers, for the tree's record
set arrivals {gated {} free {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match {ICG*} [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  set kind [expr {$driver ne "NULL" && [string match {ICG*} [[[$driver getInst] getMaster] getName]] ? "gated" : "free"}]
  dict lappend arrivals $kind $arrival
}
foreach kind {gated free} {
  set values [lsort -real [dict get $arrivals $kind]]
  if {[llength $values] > 0} {
    puts [format "clock arrivals: %d %s registers, mean %.1f ps, from %.1f to %.1f ps at SS" [llength $values] $kind \
      [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
  }
}


# where the port registers stand against the mean of all registers
if {$port_clock_offset > 0} {
  set mean [mean_register_arrival clk]
  set offsets {}
  foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend offsets [expr {$arrival - $mean}]
    }
  }
  if {[llength $offsets] > 0} {
    set offsets [lsort -real $offsets]
    puts [format "clock leaves: %d port registers from %.1f to %.1f ps of the mean of all registers (%.1f ps)" \
      [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $mean]
  }
}

# Related clocks from separate ports get separate trees. The earlier one is delayed at its port, one delay cell at
# a time, until the mean arrivals at their registers are within balance_tolerance.
if {[llength $balance_clocks] == 2} {
  set delay_master [[ord::get_db] findMaster $balance_delay_cell]
  lassign $balance_clocks first second
  set early [expr {[mean_register_arrival $first] - [mean_register_arrival $second]}]
  set port [expr {$early < 0 ? $first : $second}]
  set gap [expr {abs($early)}]
  puts [format "clock balance: %s registers %.1f ps after %s" $first $early $second]
  if {$gap > $balance_limit} {
    puts [format "clock balance: %.1f ps apart, more than delay cells at the port should make up; left as it is" $gap]
    set gap 0
  }

  # only the early clock is delayed, and the last cell stays only if it brings the two closer
  for {set cells 0} {$cells < 40 && $gap > $balance_tolerance} {incr cells} {
    set port_net [[$block findBTerm $port] getNet]
    set cell [odb::dbInst_create $block $delay_master clock_balance_$cells]
    set net [odb::dbNet_create $block clock_balance_net_$cells]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$cell findITerm A] connect $port_net
    [$cell findITerm Y] connect $net
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set die [$block getDieArea]
    set inset [ord::microns_to_dbu 3.0]
    $cell setLocation [expr {max([$die xMin] + $inset, min([$die xMax] - 2 * $inset, [$pin_box xMin]))}] \
      [expr {max([$die yMin] + $inset, min([$die yMax] - 2 * $inset, [$pin_box yMin]))}]
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set early [expr {[mean_register_arrival $first] - [mean_register_arrival $second]}]
    set remaining [expr {$port eq $first ? -$early : $early}]
    puts [format "clock balance: %s registers %.1f ps after %s" $first $early $second]
    if {$remaining < 0} {
      if {-$remaining > $gap} {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $cell} {
            $iterm disconnect
            $iterm connect $port_net
          }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        estimate_parasitics -placement
      }
      break
    }
    set gap $remaining
  }
}

# setup first, then hold at the fast corner with a margin for the flat timing of the levels together
repair_timing -setup -repair_tns 100 -max_passes 10 {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# Repair buffers can join the two sides of a centre partition again, and the corner buffers' new wires are repaired
# in turn. The clock nets are held out of that repair, which otherwise buffered the built tree.
if {[llength $split_around] > 0} {
  source flow/common/split_nets.tcl
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend clock_nets $net
    }
  }
  estimate_parasitics -placement
  repair_design {*}$repair_design_options
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
}
detailed_placement -max_displacement {100 100}
# the rule once more for the leaves and tree buffers that the port leaves and repair placed since
set moved [clock_buffers_to_straps 0.25]
puts "cts: [llength $moved] more clock buffers moved under the straps at row ends: $moved"
detailed_placement -max_displacement {100 100}
hold_clock_buffers $moved
set far [clock_buffers_to_straps 0.25 0]
if {[llength $far] > 0} {
  error "cts: clock buffers still beyond the reach of their last strap after legalization: $far"
}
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
