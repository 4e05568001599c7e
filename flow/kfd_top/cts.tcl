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
}

source flow/common/cts.tcl
