read_db build/$design/6_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# detailed routing on the global guides, which the database keeps
if {![grt::have_routes]} {
  error "no global routes in build/$design/6_1_grt.odb"
}
set_routing_layers -signal $min_layer-$top_layer -clock $min_clock_layer-$top_layer
if {[llength [info procs before_detailed_route]]} {
  before_detailed_route
}
detailed_route -output_drc build/$design/6_2_route_drc.rpt -verbose 1
if {[llength [info procs after_detailed_route]]} {
  after_detailed_route
}
write_db build/$design/6_2_route.odb
