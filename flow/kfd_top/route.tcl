source flow/common/platform.tcl
source flow/kfd_top/setup.tcl
source flow/common/open.tcl
source flow/common/macros.tcl

# The router left M6 wire ends 5 to 11 nm outside a partition's east or west edge, where the partition's
# blockage begins, each from a via on the first vertical track beside the edge (r20 to r23). Strips 0.1 um wide on
# M3 and M5 outside those edges keep vias off that track for the detailed route, while the horizontal layers stay
# open to the pins. In r22 strips on M2, M4 and M6 instead drew wires through them into the partitions.
proc before_detailed_route {} {
  global edge_strips
  set edge_strip [ord::microns_to_dbu 0.1]
  set edge_strips {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach layer_name {M3 M5} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      foreach x [list [expr {[$box xMin] - $edge_strip}] [$box xMax]] {
        lappend edge_strips [odb::dbObstruction_create [ord::get_db_block] $layer $x [$box yMin] \
          [expr {$x + $edge_strip}] [$box yMax]]
      }
    }
  }
  puts "route: [llength $edge_strips] edge strips on M3 and M5"
}

# The strips are taken out again after the route, so that no later stage or view holds them.
proc after_detailed_route {} {
  global edge_strips
  foreach strip $edge_strips {
    odb::dbObstruction_destroy $strip
  }
}

source flow/common/route.tcl
