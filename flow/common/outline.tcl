# core sized from the target utilization, cells counted after the scan swap and before any repair
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
