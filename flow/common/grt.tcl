read_db build/$design/5_cts.odb
source $platform_dir/setRC.tcl

# The port delays refer to the register nearest the mean clock arrival, which the SDC picks when it is read, so the
# tree's wires are estimated first. Without them the pick was 40 ps early.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]
set_propagated_clock [all_clocks]

# Scan enable changes only in the shift mode's 10 ns cycle, so the flow keeps only its hold checks. Repair otherwise
# rebuilt its tree for the functional period.
set_false_path -setup -from [get_ports [ports_matching {scan_en test_mode}]]
set_dont_use [get_lib_cells [concat $dont_use_place $dont_use_slvt]]

# Hold repair may take the kit's delay cells, which the pattern for the thinnest cells bars elsewhere. With plain
# buffers alone, the scan paths between neighbouring flops took 13,755 buffers in kfd_refine.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

# Stronger scan flops for repair, whose clock-to-output at SS is 81 ps on SDFHx1 behind a link output.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_R */SDFHx3_ASAP7_75t_R */SDFHx4_ASAP7_75t_R */SDFHx2_ASAP7_75t_L */SDFHx3_ASAP7_75t_L */SDFHx4_ASAP7_75t_L}]

# global routing, stopping on overflow
set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer
if {[info exists grt_cover_layer]} {
  set_routing_layers -signal $min_layer-$grt_cover_layer -clock $min_clock_layer-$grt_cover_layer
}
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {[info exists grt_cover_layer]} {
  set_global_routing_layer_adjustment $grt_cover_layer 1.0
}
pin_access
global_route -congestion_report_file build/$design/6_1_congestion.rpt -congestion_iterations 50

# repair against the routed wires, then the moved cells routed again
estimate_parasitics -global_routing
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
repair_timing -setup -repair_tns 100 -max_passes 10 {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
source flow/common/input_hold.tcl

# Hold repair left the link outputs of kfd_screen 22 to 25 ps short of the setup that the repair before it had
# reached, so setup is repaired once more, keeping every buffer that hold repair and the input step put in.
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal {*}$setup_repair_options
global_route -start_incremental
if {[llength $split_around] > 0} {
  source flow/common/split_nets.tcl
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend clock_nets $net
    }
  }
  repair_design {*}$repair_design_options
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
}
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file build/$design/6_1_congestion_repair.rpt
global_connect

set_case_analysis 0 [get_ports [ports_matching {scan_en test_mode}]]
set reports build/$design/6_1_grt
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_db build/$design/6_1_grt.odb
