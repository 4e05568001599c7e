source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# low-threshold clock buffers and large clusters keep the insertion delay near 350 ps, where the 5% derate on the
# clock paths still leaves the link ports a workable hold and setup window
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40

# A buffer at least every 40 um along the tree's branches. Without one, a leaf buffer's input wire ran 90 um from its
# parent in kfd_screen, and the registers on that leaf were clocked 114 ps after their neighbours at FF.
set cts_buffer_distance 40

# clock gates copied for groups of at most 16 registers within 20 um, each copy sized so that its clock slew at SS
# stays near 65 ps
set gate_group_size 16
set gate_group_span 20.0
set gate_masters {4 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 16 ICGx5_ASAP7_75t_L}

# lite_clk's tree is balanced against clk's at the registers, which the partitions' insertion delay makes late
set balance_clocks {clk lite_clk}
set balance_delay_cell HB4xp67_ASAP7_75t_L
set balance_tolerance 10.0
set balance_limit 1200.0

# A register that stands far from the buffer that drives its clock gets a leaf buffer of its own beside it, fed from
# that buffer's net, so that the long wire ends at one buffer input instead of at the register. The tree builder left
# registers in the west channel and at the link corners on branch buffers up to 90 um away, with more than 200 ps of
# clock slew at the typical corner.
proc far_clock_sinks {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 30.0]
  set master [[ord::get_db] findMaster [lindex $::cts_buffers 0]]
  set inset [ord::microns_to_dbu 1.0]
  set added 0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$cell isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    set buffer [odb::dbInst_create $block $master clock_sink_leaf_$added]
    set leaf [odb::dbNet_create $block clock_sink_leaf_net_$added]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    $clock_pin disconnect
    $clock_pin connect $leaf
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {$x - $inset}] $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "clock leaves: $added registers far from their clock buffer on leaf buffers of their own"
  split_wide_clock_nets
  even_neighbour_leaves
  balance_port_registers
}

# A leaf buffer whose registers are clocked more than leaf_balance_tolerance after the mean of all of clk's registers
# moves onto the parent net of a leaf within leaf_balance_reach whose registers are within that tolerance of the mean.
# The tree builder reaches the south strip through buffers that legalization moved off the partitions into the
# channels, and in r22 the result port's entry registers were clocked from 487 to 625 ps at SS by neighbouring leaves
# there; the output registers, 100 ps earlier than the latest entries, then missed hold by 62 ps at FF into the
# entries' scan inputs. The registers behind a leaf count through one clock gate, so a leaf of gates and a leaf of
# registers compare at the registers. Moving every leaf that was late against its earliest neighbour, in three rounds,
# left more neighbours over 30 ps apart than before (338 pairs, was 324) and took 3,127 hold buffers in the tree
# stage, against 2,834 with only the late tail moved, so only that tail moves here.
set leaf_balance_reach 40.0
set leaf_balance_tolerance 60.0

proc leaf_register_arrival {net} {
  set arrivals {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[string match {ICG*} [$master getName]]} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal] && [[[$gated getInst] getMaster] isSequential]} {
          lappend arrivals [pin_arrival [get_pins [[$gated getInst] getName]/CLK]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock] && [[$load getMTerm] getName] eq "CLK"} {
      lappend arrivals [pin_arrival [get_pins [$inst getName]/CLK]]
    }
  }
  set arrivals [lsearch -all -inline -not -regexp $arrivals {^(INF|)$}]
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# leaf buffers of clk, tree buffers driving gates and registers only: {inst parent x y arrival}
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set parent [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $parent eq "NULL" || [$net getSigType] ne "CLOCK" || [$parent getFirstOutput] eq "NULL"} {
      continue
    }
    set leaf 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ([[[$load getInst] getMaster] isBlock] ||
          [string match {BUF*} [[[$load getInst] getMaster] getName]])} {
        set leaf 0
      }
    }
    set clocks [get_property [get_pins [$inst getName]/A] clocks]
    if {!$leaf || [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [leaf_register_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $parent $x $y $arrival]
  }
  return $leaves
}

proc even_neighbour_leaves {} {
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports [ports_matching {scan_en test_mode}]]
  set reach [ord::microns_to_dbu $::leaf_balance_reach]
  set target [mean_register_arrival clk]
  set leaves [clock_leaves]

  # choices on the tree as built
  set moves {}
  set joined {}
  set late_before 0
  foreach item $leaves {
    lassign $item inst parent x y arrival
    if {$arrival <= $target + $::leaf_balance_tolerance} {
      continue
    }
    incr late_before
    set best ""
    foreach other $leaves {
      lassign $other other_inst other_parent other_x other_y other_arrival
      if {abs($other_x - $x) + abs($other_y - $y) > $reach || $other_parent eq $parent ||
          abs($other_arrival - $target) > $::leaf_balance_tolerance} {
        continue
      }
      # at most four leaves join one net, whose slew would otherwise grow unrepaired
      if {[dict exists $joined $other_parent] && [dict get $joined $other_parent] >= 4} {
        continue
      }
      if {$best eq "" || abs($other_arrival - $target) < abs([lindex $best 4] - $target)} {
        set best $other
      }
    }
    if {$best eq ""} {
      continue
    }
    dict incr joined [lindex $best 1]
    lappend moves [list $inst [lindex $best 1] $arrival [lindex $best 4] [lindex $best 0]]
  }
  foreach move $moves {
    lassign $move inst parent arrival early early_inst
    set input [$inst findITerm A]
    $input disconnect
    $input connect $parent
    puts [format "leaf balance: %s (%.1f ps at its registers) onto %s beside %s (%.1f ps)" [$inst getName] $arrival \
      [$parent getName] [$early_inst getName] $early]
  }
  estimate_parasitics -placement
  set late_after 0
  set latest 0.0
  foreach item [clock_leaves] {
    set arrival [lindex $item 4]
    incr late_after [expr {$arrival > $target + $::leaf_balance_tolerance}]
    set latest [expr {max($latest, $arrival)}]
  }
  puts [format "leaf balance: mean of clk's registers %.1f ps; leaves later by %.0f ps or more: %d before, %d after\
    %d moves; latest leaf now %.1f ps" $target $::leaf_balance_tolerance $late_before $late_after [llength $moves] \
    $latest]
  unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
}

# The registers on clk's port paths are brought within port_balance_tolerance of the mean arrival of all of clk's
# registers at SS, to which the port delays refer, and so within the port skew limit (47 ps) of each other. In r20 the
# result port's output registers, behind eight clock gate copies at the end of a 220 um branch in the south-east
# strip, were clocked about 150 ps after the fetch's input registers, and the registers on port paths spread 135 ps at
# sign-off. In r21 they were balanced at their own mean, about 564 ps against 419 ps for the register that the port
# delays refer to, and each AXI4 read data input took three hold buffers (-47 ps of setup on the tree stage's
# estimate). Gates whose registers are late get a branch of their own from higher in the tree; then each group that
# is early, by the gate or leaf buffer that clocks it, gets buffers in front of that gate or buffer one at a time, of
# the tree's own kind so that they follow the corners as the tree does. Moving the gates themselves onto higher tree
# nets loaded those nets with their clock pins and long wires and made the whole branch later.
set port_balance_tolerance 15.0
set port_balance_cell BUFx4_ASAP7_75t_L

proc port_arrival_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set port_branch_step 80.0
proc port_branch {source end_x end_y index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  lassign [[[$source getFirstOutput] getInst] getLocation] start_x start_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $::port_branch_step]))))}]
  # no buffer over a partition, where legalization would take it far away: a point over one moves out to its
  # nearest edge, so that the branch runs along the channel with its buffers
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set insts {}
  set net $source
  # the first buffer stands beside the source net's driver, so that the branch loads that net with one input only
  for {set step 0} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set x [expr {int($start_x + ($end_x - $start_x) * $fraction)}]
    set y [expr {int($start_y + ($end_y - $start_y) * $fraction)}]
    foreach box $blocks {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
          [expr {[$box yMax] - $y}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set clear [ord::microns_to_dbu 2.0]
        switch $side {
          0 { set x [expr {[$box xMin] - $clear}] }
          1 { set x [expr {[$box xMax] + $clear}] }
          2 { set y [expr {[$box yMin] - $clear}] }
          3 { set y [expr {[$box yMax] + $clear}] }
        }
      }
    }
    set cell [odb::dbInst_create $block $master port_branch_${index}_$step]
    set out [odb::dbNet_create $block port_branch_net_${index}_$step]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend insts $cell
    set net $out
  }
  return [concat $insts [list $net]]
}

proc balance_port_registers {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  # in the functional mode, where test_mode keeps the reset pins off the registers' reset logic
  set_case_analysis 0 [get_ports [ports_matching {scan_en test_mode}]]
  set excluded [ports_matching {scan_en test_mode scan_in* scan_out*}]
  foreach clock [all_clocks] {
    lappend excluded {*}[get_name [get_property $clock sources]]
  }
  set cells {}
  foreach port [all_outputs] {
    if {[get_name $port] ni $excluded} {
      foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
        dict set cells [get_name $cell] $cell
      }
    }
  }
  foreach port [all_inputs] {
    if {[get_name $port] ni $excluded} {
      foreach pin [get_fanout -from $port -flat -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_name $cell] $cell
      }
    }
  }

  # groups by the gate or leaf buffer whose output clocks them
  set groups {}
  set drivers {}
  foreach cell [dict values $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {![string match {ICG*} $master] && ![string match {BUF*} $master]} {
      continue
    }
    dict lappend groups [$driver_inst getName] $pin
    dict set drivers [$driver_inst getName] $driver_inst
  }
  set all_pins [concat {*}[dict values $groups]]
  if {[llength $all_pins] == 0} {
    error "port balance: no register on clk's port paths"
  }
  set target [mean_register_arrival clk]
  puts [format "port balance: %d registers in %d groups, mean %.1f ps at SS before; all of clk's registers %.1f ps" \
    [llength $all_pins] [dict size $groups] [port_arrival_mean $all_pins] $target]

  # Late gates, clustered by place, get a branch of their own: a chain of buffers from a net higher in the tree to the
  # cluster's middle, which then drives their clock pins. The net is taken one to seven levels above the gates' leaf,
  # whichever brings the cluster closest to the mean, and the chain has a buffer every port_branch_step um.
  set late {}
  dict for {name pins} $groups {
    set gate [dict get $drivers $name]
    if {[string match {ICG*} [[$gate getMaster] getName]] && [port_arrival_mean $pins] > $target + $::port_balance_tolerance} {
      lappend late $gate
    }
  }
  set reach [ord::microns_to_dbu 40.0]
  set clusters {}
  foreach gate $late {
    lassign [$gate getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [[lindex $clusters $index 0] getLocation] cluster_x cluster_y
      if {abs($x - $cluster_x) + abs($y - $cluster_y) <= $reach} {
        lset clusters $index [concat [lindex $clusters $index] [list $gate]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $gate]
    }
  }
  set branches 0
  foreach cluster $clusters {
    set pins {}
    set originals {}
    set sum_x 0
    set sum_y 0
    foreach gate $cluster {
      lappend pins {*}[dict get $groups [$gate getName]]
      lappend originals [list [$gate findITerm CLK] [[$gate findITerm CLK] getNet]]
      lassign [$gate getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set end_x [expr {$sum_x / [llength $cluster]}]
    set end_y [expr {$sum_y / [llength $cluster]}]
    set before [port_arrival_mean $pins]
    # the nets above the first gate's leaf
    set ancestors {}
    set net [lindex $originals 0 1]
    for {set level 0} {$level < 8} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      lappend ancestors $net
    }
    set best ""
    set best_arrival $before
    foreach source [lrange $ancestors 1 end] {
      set chain [port_branch $source $end_x $end_y $branches]
      foreach pair $originals {
        [lindex $pair 0] disconnect
        [lindex $pair 0] connect [lindex $chain end]
      }
      estimate_parasitics -placement
      set after [port_arrival_mean $pins]
      puts [format "port balance: %d gates from %s: %.1f ps (was %.1f)" [llength $cluster] [$source getName] $after $before]
      foreach pair $originals {
        [lindex $pair 0] disconnect
        [lindex $pair 0] connect [lindex $pair 1]
      }
      foreach item [lrange $chain 0 end-1] {
        set output [[$item findITerm Y] getNet]
        odb::dbInst_destroy $item
        odb::dbNet_destroy $output
      }
      if {abs($after - $target) < abs($best_arrival - $target)} {
        set best $source
        set best_arrival $after
      }
    }
    if {$best ne ""} {
      set chain [port_branch $best $end_x $end_y $branches]
      foreach pair $originals {
        [lindex $pair 0] disconnect
        [lindex $pair 0] connect [lindex $chain end]
      }
      incr branches
      puts [format "port balance: branch %d from %s for %d gates, %.1f ps (was %.1f)" [expr {$branches - 1}] \
        [$best getName] [llength $cluster] $best_arrival $before]
    }
  }
  # leaf buffers left without loads go
  set emptied 0
  foreach inst [$block getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [llength [$output getITerms]] == 1 &&
        [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr emptied
    }
  }
  estimate_parasitics -placement
  set moved [llength $late]
  puts "port balance: $branches branches for [llength $late] late gates, $emptied clock buffers left without loads removed"

  # the target: the mean of all registers, or the latest group's arrival less the tolerance where that is later
  set latest 0.0
  dict for {name pins} $groups {
    set latest [expr {max($latest, [port_arrival_mean $pins])}]
  }
  set target [expr {max($target, $latest - $::port_balance_tolerance)}]
  puts [format "port balance: target %.1f ps, latest group %.1f ps" $target $latest]

  # buffers in front of each early group's gate or leaf buffer
  set added 0
  dict for {name pins} $groups {
    set driver [dict get $drivers $name]
    set input [$driver findITerm [expr {[string match {ICG*} [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set before [port_arrival_mean $pins]
    set cells_here 0
    while {$before < $target - $::port_balance_tolerance && $cells_here < 8} {
      set old_net [$input getNet]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::port_balance_cell] port_clock_delay_$added]
      set net [odb::dbNet_create $block port_clock_delay_net_$added]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$cell findITerm A] connect $old_net
      [$cell findITerm Y] connect $net
      lassign [$driver getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      estimate_parasitics -placement
      set after [port_arrival_mean $pins]
      if {$after > $target + $::port_balance_tolerance && abs($after - $target) > abs($before - $target)} {
        $input disconnect
        $input connect $old_net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        break
      }
      incr added
      incr cells_here
      set before $after
    }
    if {$cells_here > 0} {
      puts [format "port balance: %d buffers before %s, %d registers now at %.1f ps" $cells_here $name \
        [llength $pins] $before]
    }
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $all_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "port balance: %d late gates on branches, %d buffers added; mean %.1f ps, from %.1f to %.1f ps at SS" \
    $moved $added $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
}

# A tree net whose leaf buffers stand far from its driver gets a buffer of its own at the middle of those far leaves,
# which then drives them; the branches toward a partition's clock pin keep the tree builder's balance against the top's
# registers. In r20 one BUFx16f at (299, 298) um drove 17 leaf buffers, ten of them in a cluster about
# 110 um away along the north edge, and their inputs read up to 338 ps of slew at FF against the limit of 320 ps.
proc clock_reaches_block {buffer} {
  set buffers [list $buffer]
  while {[llength $buffers] > 0} {
    set inst [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isBlock]} {
        return 1
      }
      if {[$sink isInputSignal] && [string match {BUF*} [$master getName]]} {
        lappend buffers [$sink getInst]
      }
    }
  }
  return 0
}
proc split_wide_clock_nets {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 60.0]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      # the partitions' clock branches keep the tree builder's balance against the top's registers
      if {[clock_reaches_block [$iterm getInst]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] < 2} {
      continue
    }
    set buffer [odb::dbInst_create $block $master clock_split_$added]
    set split [odb::dbNet_create $block clock_split_net_$added]
    $split setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts [format "clock leaves: clock_split_%d drives %d leaf buffers of %s, %d um or more from its driver" \
      $added [llength $far] [$net getName] [expr {int([ord::dbu_to_microns $reach])}]]
    incr added
  }
  puts "clock leaves: $added wide tree nets split"
}

source flow/common/cts.tcl
