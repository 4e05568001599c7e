source flow/common/eco_setup.tcl
read_db $eco_start

# A violation report left by an earlier run of this stage would be read as this run's by the next round.
file delete ${eco_name}_drc.rpt
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set started [clock seconds]

# worst and total slack, setup at SS and hold at FF, with the worst paths into files
proc report_corner_timing {stage reports} {
  foreach {corner check name} {ss max setup ff min hold} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s at %s, worst %s ps, total %s ps" $stage $name $corner \
      [sta::format_time [sta::worst_slack_scene $scene $check] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]]
  }
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} -digits 1 > $reports.setup.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
}

# The parasitics come from the SPEF, read once a corner and before the SDC, which picks the register nearest the
# mean clock arrival. Extracted in this session instead, every driver stayed unannotated in the timer.
foreach corner {ss ff} {
  read_spef -corner $corner $eco_name.start.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
report_corner_timing "eco before" ${eco_name}_before

# The global route stage's repair settings, stronger scan flops included. Resizing a register changes no clock net,
# only its clock pin's load; without them kfd_screen's survivor outputs kept SDFHx1 (120 ps clock-to-QN at SS) and
# missed setup by 15 ps after routing.
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
set_false_path -setup -from [get_ports [ports_matching {scan_en test_mode}]]
set_dont_use [get_lib_cells [concat $dont_use_place $dont_use_slvt]]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_R */SDFHx3_ASAP7_75t_R */SDFHx4_ASAP7_75t_R */SDFHx2_ASAP7_75t_L
  */SDFHx3_ASAP7_75t_L */SDFHx4_ASAP7_75t_L}]

# connections and places before the edits, fill aside
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
proc cell_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $pins
}
set cells_before {}
set cell_pins_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set cell_pins_before [$inst getName] [cell_pins $inst]
}

set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer

# The routed wires already hold their tracks, so the global route stage's layer adjustment is taken off. With both,
# the reroute found gcells full, tore up about 650 untouched nets and dropped a clock root's non-default rule.
set_global_routing_layer_adjustment $min_layer-$top_layer 0
if {[info exists grt_cover_layer]} {
  set_routing_layers -signal $min_layer-$grt_cover_layer -clock $min_clock_layer-$grt_cover_layer
  set_global_routing_layer_adjustment $grt_cover_layer 1.0
}
global_route -start_incremental

# Unchanged nets keep the SPEF, and a changed net is estimated from its placement. The global routes kept in the
# database no longer reach the pins from the router's access points (RSZ-0074).
est::set_parasitics_src placement

foreach script $eco_edits {
  source $script
}

if {$eco_repair} {
  # A changed net is estimated from its placement, which read the slew of a 20-load scan-enable net in kfd_screen
  # (87 um tall) under the limit that its route then broke by 30 ps, so design repair keeps twice the margin here.
  # At 20%, the scan-enable leaves of registers that the repair sized up still read 344 to 367 ps at sign-off (r19);
  # at 35% design repair added 192 buffers, and with them the route kept 225 violations beside the tile link pins.
  set eco_slew_margin [expr {2 * $routed_slew_margin}]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  # Removing buffers or swapping pins inside the incremental global route stopped kfd_refine's repair with GRT-0703
  # (no route segment reaches the pin), so setup is repaired by sizing and new buffers alone.
  repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_pin_swap \
    {*}$setup_repair_options
  # Stronger scan flops load the scan-enable leaves more: after the sizing, 26 SE pins of kfd_screen's survivor output
  # registers read 367 ps of slew at sign-off (limit 320 ps), so design repair runs again after each setup repair.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

  # Delay cells go beside the register that they serve. Left where insertion put them, legalization took them about
  # 6 um away and their last wire ran over 24 um, which cost up to 70 ps at SS.
  set cells_before_inputs [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before_inputs [$inst getName] 1
  }
  source flow/common/eco_input_hold.tcl
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before_inputs [$inst getName]]} {
      continue
    }
    set load [lindex [[[$inst findITerm Y] getNet] getITerms] 0]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    $inst setLocation {*}[[$load getInst] getLocation]
  }
}

# only new and resized cells are legalized
proc place_changed_cells {cells_before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {50 50}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_changed_cells $cells_before

# setup once more on the legal places, keeping the hold cells
# The input delay cells keep their masters: they were kept with 10 ps of setup, and this repair's 30 ps margin would
# size them up and give the hold back.
if {$eco_repair} {
  set input_cells [get_cells -quiet eco_input_hold_*]
  if {[llength $input_cells] > 0} {
    set_dont_touch $input_cells
  }
  repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10 -skip_buffer_removal {*}$setup_repair_options
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  # This setup repair sizes registers and swaps thresholds on paths that hold repair had already closed: in
  # kfd_screen (r20) it left out_data[29] to surv_data[29] 3.9 ps short of hold at FF after the route.
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  if {[llength $input_cells] > 0} {
    unset_dont_touch $input_cells
  }
  place_changed_cells $cells_before
}

# what the edits changed
set added {}
set resized {}
set moved {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells_before $name] location master orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  } elseif {[dict get $cell_pins_before $name] ne [cell_pins $inst]} {
    lappend rewired $name
  }
}
set removed {}
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $rewired] rewired, [llength $removed] removed"

# The router keeps a net's wire unless it is destroyed here. Nets that the edits made have none yet.
set touched {}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
                            || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
# Nets that the start database's own route left with violations are routed again with every other wire in place. The
# top's detailed route kept four markers where its wires meet a partition's east edge through all of its passes (r21).
# A level may turn this off in its eco.tcl (eco_reroute_marked 0).
set start_report "[file rootname $eco_start]_drc.rpt"
set marked 0
if {$eco_reroute_marked && [file exists $start_report]} {
  source flow/common/route_check.tcl
  foreach names [route_violation_sources $start_report] {
    foreach name $names {
      if {[string match net:* $name]} {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
        }
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr marked
        }
      }
    }
  }
}
puts "eco: $marked nets with violations in $start_report to route again"

set destroyed 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets to route again, $destroyed wires destroyed"

set changes [open $eco_name.changes.txt w]
foreach {kind names} [list added $added resized $resized moved $moved rewired $rewired removed $removed \
                           rerouted [dict keys $touched]] {
  foreach name [lsort -dictionary $names] {
    puts $changes "$kind $name"
  }
}
close $changes

global_route -end_incremental -verbose -congestion_report_file ${eco_name}_congestion.rpt
puts "eco: edits and global route took [expr {[clock seconds] - $started}] s"

set_case_analysis 0 [get_ports [ports_matching {scan_en test_mode}]]
report_corner_timing "eco estimated" ${eco_name}_estimated

# an edit script may report its own paths
if {[info procs eco_edit_report] ne ""} {
  eco_edit_report ${eco_name}_estimated
}
write_db ${eco_name}_grt.odb
