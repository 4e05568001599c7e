read_db build/$design/3_pdn.odb
utl::teeStringBegin
read_sdc constraints/$design.func.sdc
set sdc_messages [utl::teeStringEnd]

# The flow leaves scan enable and test mode free, so that repair buffers the scan enable net and times the shift
# paths as well. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports [ports_matching {scan_en test_mode}]]

# Scan enable changes only in the shift mode's 10 ns cycle, so the flow keeps only its hold checks. At the top, its
# paths across the die took repair's whole effort at the functional period.
set_false_path -setup -from [get_ports [ports_matching {scan_en test_mode}]]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer
set_dont_use [get_lib_cells [concat $dont_use_place $dont_use_slvt]]

# room around the ECO stage, so that a later change there finds free sites
if {$eco_module ne ""} {
  set eco_cells {}
  foreach path [module_paths build/$design/1_synth.v $eco_module] {
    lappend eco_cells {*}[cells_under $path]
  }
  set_placement_padding -instances [get_cells $eco_cells] -left $eco_padding -right $eco_padding
}

# channels closed to the global placer, and opened again for repair buffers
set channel_blockages {}
if {[info procs placement_channels] ne ""} {
  foreach box [placement_channels] {
    lappend channel_blockages [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  }
}

# global placement, pins again and the scan enable tree from the first placement, then timing driven
global_placement -skip_io -density $place_density
source flow/$design/pins.tcl
source flow/common/scan_enable.tcl
global_placement -timing_driven -routability_driven -density $place_density
global_connect
write_db build/$design/4_1_global.odb

# constraint and supply checks
source flow/common/checks.tcl

# places before the moves below
set block [ord::get_db_block]
set placed_at {}
foreach inst [$block getInsts] {
  dict set placed_at $inst [$inst getLocation]
}

# The chains are stitched before the port registers move, so that the first and last flop of each chain go to
# their scan pins too. The scan enable tree is built again after the move, or the moved registers keep leaves up to
# 80 um away.
source flow/common/module_areas.tcl
source flow/common/scan_stitch.tcl
source flow/common/port_registers.tcl
source flow/common/scan_enable.tcl

# Logic fed by the cells that moved into their areas stayed where the first placement had put it, at the top as
# far off as the south strips. The moved cells are legalized and held while the rest is placed again around them.
# Held unlegalized, stacked at their pins, they made the global placer diverge.
if {[llength $module_areas] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_at $inst] &&
        [$inst getLocation] ne [dict get $placed_at $inst]} {
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {600 600}
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  puts "placement around moved cells: [llength $held] cells held"
  global_placement -timing_driven -density $place_density
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
if {[llength $split_around] > 0} {
  source flow/common/split_nets.tcl
}
if {$eco_module ne ""} {
  source flow/common/spares.tcl
}

# A buffer at every switching port, beside its pin, so that the port sees one known load and the input paths can
# take hold delay behind it. The outputs' buffers are LVT, since each link output has only about 80 ps after its
# register's clock-to-output for the inverter after QN, the buffer and the wire.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
if {[info procs constant_ties] ne ""} {
  constant_ties
}

# repair and legalization
estimate_parasitics -placement
repair_design {*}$repair_design_options
global_connect

# Repair buffers long wires over the partitions at the top, and those buffers must move up to a channel's width
# and half a partition to find a row.
detailed_placement -max_displacement {100 100}

# setup repair on the legal placement, then the few moved cells legalized again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10 {*}$setup_repair_options

# the corner buffers that this pass adds drive new wires down the channels, which are repaired in turn
if {[llength $split_around] > 0} {
  source flow/common/split_nets.tcl
  estimate_parasitics -placement
  repair_design {*}$repair_design_options
}
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

# reports in the functional mode, as sign-off times it
set_case_analysis 0 [get_ports [ports_matching {scan_en test_mode}]]
set reports build/$design/4_place
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_db build/$design/4_place.odb
