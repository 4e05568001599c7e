set level $::env(LEVEL)
set stage $::env(STAGE)
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# targets of each level
set partitions {kfd_screen kfd_refine}
set target_utilization 53.0
set utilization_tolerance 0.5
set max_channel 12.0
set keep_out 40.0
set orientations {R0 MY MX R180}
if {$level in $partitions} {
  set layer_limit M6
  set chains {clk 4}
} else {
  set layer_limit M7
  set chains {clk 3 lite_clk 1}
}
set pin_sides(kfd_screen) {* right}
set pin_sides(kfd_refine) {surv0_* left surv2_* left surv1_* right surv3_* right det_* right scan_* left * top}
set pin_sides(kfd_top) {m_axi_* top s_axil_* top irq top clk top lite_clk top det_* right * bottom}
set plain_flops(kfd_screen) {}
set plain_flops(kfd_refine) {}
set plain_flops(kfd_top) {u_core_reset.* u_lite_reset.* u_noc_reset.*}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check-floorplan: FAIL $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# the flow's own settings
source flow/common/platform.tcl
source flow/$level/setup.tcl
if {$top_layer ne $layer_limit} {
  fail "the flow routes $level up to $top_layer, not $layer_limit"
}
if {$level in $partitions && abs($utilization - $target_utilization / 100.0) > 1e-6} {
  fail "the flow sizes $level for [expr {100 * $utilization}]% utilization"
}
set chain_total 0
foreach {clock count} $chains {
  incr chain_total $count
}
if {$scan_chains != $chain_total} {
  fail "the flow stitches $scan_chains chains in $level, not $chain_total"
}

# utilization as the floorplan counts it: cells after the scan swap and macros, over the core
if {$stage eq "floorplan"} {
  if {$level ni $partitions} {
    puts "check-floorplan: $level takes its outline from the partitions, so it has no utilization target"
    exit [expr {[llength $failures] ? 1 : 0}]
  }
  read_db build/$level/2_floorplan.odb
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set measured [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  puts [format "check-floorplan: %s utilization %.2f%%" $level $measured]
  if {abs($measured - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is not %.1f%%" $measured $target_utilization]
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

# the placed database unless another stage's is named
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  read_db build/$level/4_place.odb
}
set block [ord::get_db_block]
set die [$block getDieArea]

# faults for the self-test: one of each kind that the check must find
if {$self_test} {
  set macro [lindex [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}] 0]
  $macro setPlacementStatus PLACED
  $macro setOrient R90
  $macro setPlacementStatus FIRM
  set flop ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
      set flop $inst
      break
    }
  }
  [$flop findITerm SI] disconnect
  set bterm [lindex [$block getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [expr {[$die yMin] + $height}]
  }
  if {$level eq "kfd_top"} {
    set cell [$block findInst [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? "" : [$inst getName]}}] end]]
    $cell setPlacementStatus PLACED
    $cell setLocation [ord::microns_to_dbu 10.0] [ord::microns_to_dbu 10.0]
  }
  puts "check-floorplan: self-test faults injected"
}

# macro orientations
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni $orientations} {
    fail "macro [$inst getName] has orientation [$inst getOrient]"
  }
}

# pin sides and pin layers
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side} $pin_sides($level) {
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $layer_limit]} {
        fail "pin $name is on $layer, above $layer_limit"
      }
      set found [expr {
        [$box xMin] == [$die xMin] ? "left" :
        [$box xMax] == [$die xMax] ? "right" :
        [$box yMin] == [$die yMin] ? "bottom" :
        [$box yMax] == [$die yMax] ? "top" : "inside"}]
      if {$found ne $side} {
        fail "pin $name is on the $found edge, not the $side"
      }
    }
  }
}

# signal wiring within the level's layers, where it exists yet
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set tech_layer [$decoder getLayer]
    if {$tech_layer eq "NULL"} {
      continue
    }
    set layer [$tech_layer getName]
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $layer_limit]} {
      fail "net [$net getName] is routed on $layer"
      break
    }
  }
}

# top: keep-out, channels, partition orientations and pin positions
if {$level eq "kfd_top"} {
  set limit [ord::microns_to_dbu $keep_out]
  foreach inst [$block getInsts] {
    if {[box_overlaps [$inst getBBox] 0 0 $limit $limit]} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[box_overlaps $shape 0 0 $limit $limit]} {
          fail "supply wire of [$net getName] on [[$shape getTechLayer] getName] enters the keep-out"
          break
        }
      }
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $limit && [$box yMax] >= $limit} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer $layer_order {
    if {$layer ni $blocked && $layer ne "Pad"} {
      fail "the keep-out has no routing obstruction on $layer"
    }
  }
  set found_blockage 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $limit && [$box yMax] >= $limit && ![$blockage isSoft]} {
      set found_blockage 1
    }
  }
  if {!$found_blockage} {
    fail "the keep-out has no placement blockage"
  }

  foreach {name orientation} {u_screen0 R0 u_screen2 R0 u_screen1 MY u_screen3 MY u_refine R0} {
    if {[[$block findInst $name] getOrient] ne $orientation} {
      fail "$name is not $orientation"
    }
  }
  set partition_boxes {}
  foreach name {u_screen0 u_screen1 u_screen2 u_screen3 u_refine} {
    lappend partition_boxes $name [[$block findInst $name] getBBox]
  }
  # a channel is the gap to the nearest partition east or north that faces the same span
  foreach {name box} $partition_boxes {
    set nearest_x {}
    set nearest_y {}
    foreach {other other_box} $partition_boxes {
      set gap_x [expr {[$other_box xMin] - [$box xMax]}]
      set gap_y [expr {[$other_box yMin] - [$box yMax]}]
      if {$gap_x >= 0 && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend nearest_x [list $gap_x $other]
      }
      if {$gap_y >= 0 && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
        lappend nearest_y [list $gap_y $other]
      }
    }
    foreach candidates [list $nearest_x $nearest_y] {
      if {[llength $candidates]} {
        lassign [lindex [lsort -integer -index 0 $candidates] 0] gap other
        if {[microns $gap] > $max_channel} {
          fail [format "channel from %s to %s is %.2f um wide" $name $other [microns $gap]]
        } else {
          puts [format "check-floorplan: channel from %s to %s, %.2f um" $name $other [microns $gap]]
        }
      }
    }
  }

  set refine_box [[$block findInst u_refine] getBBox]
  set screen_box [[$block findInst u_screen2] getBBox]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[string match {m_axi_*} $name] || [string match {s_axil_*} $name] || $name eq "irq"} {
          if {[$box xMin] < [$refine_box xMin] || [$box xMax] > [$refine_box xMax]} {
            fail "pin $name lies outside the top region's span of the north edge"
          }
        }
        if {[string match {det_*} $name] && [$box yMax] > [$screen_box yMin]} {
          fail "pin $name lies above the south-east strip"
        }
        if {[string match {*rst_n} $name] || [string match {scan_*} $name] || $name eq "test_mode"} {
          if {[$box xMin] < $limit || [$box xMax] > [$screen_box xMax]} {
            fail "pin $name lies outside the south edge under the south-west engine"
          }
        }
      }
    }
  }
}

# scan: every flop but the synchronizers is a scan flop on one of the chains
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDFH*} $master]} {
    incr scan_flops
  } elseif {[string match {DFF*} $master]} {
    set plain 0
    foreach pattern $plain_flops($level) {
      if {[string match $pattern [$inst getName]]} {
        set plain 1
      }
    }
    if {!$plain} {
      fail "flop [$inst getName] is not a scan flop"
    }
  }
}
# The next scan input or the chain's output port after a net, through any buffers and hold cells that repair put
# on the chain:
# returns {flop instance} or {port bterm}, or nothing.
proc chain_step {net port depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$port in [$net getBTerms]} {
    return [list port $port]
  }
  if {$depth > 24} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match {BUF*} $master] || [string match {HB*} $master])} {
      set found [chain_step [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set on_chains 0
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [chain_step $net $port 0] kind object
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      set ended [expr {$kind eq "port" && $length > 0}]
      break
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] ($length flops followed)"
  }
  incr on_chains $length
  puts "check-floorplan: chain $chain, $length flops"
}
if {$on_chains != $scan_flops} {
  fail "$on_chains of $scan_flops scan flops are on the chains"
}

if {[llength $failures]} {
  puts "check-floorplan: $level FAILED, [llength $failures] faults"
  exit 1
}
puts "check-floorplan: $level passed"
