set design $::env(LEVEL)
source flow/common/platform.tcl
source flow/$design/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# The stage repairs the routed database by default. The clamp ECO starts it on the signed-off one instead, under a
# name of its own, with its own edits first. With ECO_REPAIR=0 the edits alone change the database and no repair runs,
# since a signed-off database must keep every cell that the edits do not touch.
set eco_start build/$design/6_2_route.odb
set eco_name build/$design/6_3_eco
set eco_edits {}
# a level may turn its repair off in its eco.tcl (eco_repair 0), with the reason there
if {[file exists flow/$design/eco.tcl]} {
  source flow/$design/eco.tcl
}
if {![info exists eco_repair]} {
  set eco_repair 1
}
if {![info exists eco_reroute_marked]} {
  set eco_reroute_marked 1
}
if {![info exists eco_route_all]} {
  set eco_route_all 0
}
if {[info exists ::env(ECO_START)]} {
  set eco_start $::env(ECO_START)
  set eco_name $::env(ECO_NAME)
  set eco_edits $::env(ECO_EDITS)
}
if {[info exists ::env(ECO_REPAIR)]} {
  set eco_repair $::env(ECO_REPAIR)
}
