source flow/common/eco_setup.tcl
read_db ${eco_name}_grt.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set started [clock seconds]

# The router keeps every wire that the edits left and routes the nets without one. A pin beside a moved cell can
# lose its access point on a net that no edit touched, and the router then stops with DRT-1231, so that net's wire
# is destroyed too and the route runs again.
set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer
set attempt 1

# With no change from the edits, such as with the repair off, there is nothing to route.
set changes [open $eco_name.changes.txt]
set changed [string length [string trim [read $changes]]]
close $changes
if {$changed == 0} {
  puts "eco route: no cell or net changed, nothing routed"
  set attempt 0
}

# A level may set eco_route_all in its eco.tcl, so that every signal wire is destroyed and the block is routed
# again, globally with the global route stage's layer adjustments and then in detail.
if {$changed && $eco_route_all} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco route: wires of all $destroyed routed nets destroyed"

  # Pin access sets up the detailed router with the routing layers of the moment, so it runs before the cover layer
  # is added for the global route. Run after it, in the top's hold round of r28, 40 nets came out on M8.
  pin_access
  if {[info exists grt_cover_layer]} {
    set_routing_layers -signal $min_layer-$grt_cover_layer -clock $min_clock_layer-$grt_cover_layer
  }
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  if {[info exists grt_cover_layer]} {
    set_global_routing_layer_adjustment $grt_cover_layer 1.0
  }
  global_route -congestion_report_file ${eco_name}_congestion_all.rpt -congestion_iterations 50
  set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer
}

# The violation report is also written every fifth pass, so that a route that stops converging can be read while
# it runs (kfd_refine's stayed at 2,884 violations for 60 passes in r18).
while {$changed && [catch {tee -variable route_log [list detailed_route -output_drc ${eco_name}_drc.rpt -drc_report_iter_step 5 \
                                          -verbose 1]} message]} {
  set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $route_log]
  if {[string first DRT-1231 $message] < 0 || [llength $pins] == 0 || $attempt == 8} {
    error $message
  }
  foreach {line pin} $pins {
    set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
    puts "eco route: $pin has no access point, wire of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr attempt
}
global_connect
check_placement -verbose

# A route that leaves violations stops the stage, with its database kept aside for reading; in r19 kfd_screen's
# third ECO run kept 225 and went on to finish. Violations whose nets and instances all appear in the level's
# detailed route report are that route's own and do not stop it: the top's detailed route leaves a few markers
# where its wires meet a partition's edge, which sign-off reports, and in r21 the top's hold round, which routed
# 139 nets, kept those markers on the same three nets and stopped on them.
source flow/common/route_check.tcl
if {$changed && $eco_route_all} {
  # a whole new route may leave as many violations as the level's detailed route did, and no more
  set violations [route_violations ${eco_name}_drc.rpt]
  set own 0
  if {[file exists build/$design/6_2_route_drc.rpt]} {
    set own [route_violations build/$design/6_2_route_drc.rpt]
  }
  puts "eco route: $violations violations left, against $own after the detailed route"
  if {$violations > $own} {
    write_db ${eco_name}_failed.odb
    error "eco route: $violations violations left, see ${eco_name}_drc.rpt and ${eco_name}_failed.odb"
  }
} elseif {$changed} {
  set violations [route_violations ${eco_name}_drc.rpt]
  set inherited {}
  if {[file exists build/$design/6_2_route_drc.rpt]} {
    foreach names [route_violation_sources build/$design/6_2_route_drc.rpt] {
      foreach name $names {
        dict set inherited $name 1
      }
    }
  }
  set new 0
  foreach names [route_violation_sources ${eco_name}_drc.rpt] {
    foreach name $names {
      if {![dict exists $inherited $name]} {
        incr new
        break
      }
    }
  }
  puts "eco route: $violations violations left, [expr {$violations - $new}] of them on nets and instances that\
    the detailed route's own report lists"
  if {$new > 0} {
    write_db ${eco_name}_failed.odb
    error "eco route: $new new violations left, see ${eco_name}_drc.rpt and ${eco_name}_failed.odb"
  }
}
write_db $eco_name.odb
puts "eco route: [expr {[clock seconds] - $started}] s in $attempt attempts"

# timing on the new wires, extracted after the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_name.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_name.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
report_design_area
set reports $eco_name
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
